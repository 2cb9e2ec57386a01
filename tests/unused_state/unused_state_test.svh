  // Unused codes of the state registers and counts

  // The run script includes this file into a copy of the top-level bench, so the tasks below use the bench's own
  // drivers, model records and frame checks. The force file is generated for each netlist or RTL.
`include "unused_state_force.svh"

  localparam int UNUSED_SETTLE = 8;
  localparam int UNUSED_LIVE_LIMIT = 200000;
  localparam real UNUSED_OBSERVE_NS = 50.0e3;
  localparam real UNUSED_WATCHDOG_NS = 400.0e3;

  string unused_target = "";
  string unused_moment = "";
  string unused_expect = "";
  string unused_frame = "";
  bit unused_counting = 1'b0;
  int unused_cycle = 0;
  int unused_ready_high = 0;
  int unused_beats_late = 0;
  int unused_records_late = 0;
  int unused_abort_cycle = -1;
  int unused_decisions_late = 0;
  int unused_offers_late = 0;
  bit unused_offered_before = 1'b0;
  bit unused_taken_before = 1'b0;

  // Count what the ports do after the force
  // Each cycle is sampled at its closing edge. A decision toward suppression after the abort cycle, or a record
  // offered anew after it, breaks the contract however early it comes.
  always @(posedge clk) begin
    if (unused_counting) begin
      unused_cycle++;
      if (unused_cycle > UNUSED_SETTLE) begin
        if (pix_tready) unused_ready_high++;
        if (pix_tvalid && pix_tready) unused_beats_late++;
        if (box_tvalid && box_tready) unused_records_late++;
      end
      if (unused_abort_cycle >= 0) begin
        if (unused_read("cascade.decision_pulse") === 9'd1) unused_decisions_late++;
        if (box_tvalid && (!unused_offered_before || unused_taken_before)) unused_offers_late++;
      end else if (unused_read("regs.frame_abort_pulse") === 9'd1) begin
        unused_abort_cycle = unused_cycle;
      end
      unused_offered_before = box_tvalid;
      unused_taken_before = box_tvalid && box_tready;
    end
  end

  function automatic string unused_bits(input string target, input logic [8:0] pattern);
    string text;
    logic [8:0] present;
    text = "";
    present = unused_present(target);
    for (int bit_index = unused_width(target) - 1; bit_index >= 0; bit_index--) begin
      if (!present[bit_index]) text = {text, "-"};
      else text = {text, pattern[bit_index] ? "1" : "0"};
    end
    return text;
  endfunction

  function automatic string unused_join(input string list, input string item);
    if (list == "") return item;
    return {list, ", ", item};
  endfunction

  function automatic void unused_say(input string text);
    $display("UNUSED_STATE %s", text);
  endfunction

  function automatic void unused_cannot(input string text);
    unused_say({"cannot-run ", text});
    fail({"unused_state: ", text});
    finish_bench();
  endfunction

  // Tell whether the unit checks the target now
  // A phase is forced in its working state, a count checked only while running in a state that checks it.
  function automatic bit unused_live(input string target);
    logic [8:0] state;
    if (target == "scaler.phase" || target == "scaler.line" || target == "scaler.beat" || target == "scaler.level") begin
      return unused_read("scaler.phase") === 9'b1_0000_0000;
    end
    if (target == "gradient.phase") return unused_read("gradient.phase") === 9'b0_0000_0100;
    // Wait for a level to run for the offset and the read-ahead count, which each level start sets again
    if (target == "cascade.offset" || target == "columns.ahead_received") begin
      state = unused_read("cascade.state");
      return state === 9'd3 || state === 9'd4 || state === 9'd5;
    end
    if (target.len() > 8 && target.substr(0, 7) == "cascade.") begin
      state = unused_read("cascade.state");
      return state !== 9'd0 && state !== 9'd6 && state !== 9'd7;
    end
    return 1'b1;
  endfunction

  // Print every change of both phase registers on falling clk edges until told to stop
  // The same loop finds the frame's last cycle: the edge at which busy falls, counted from the last record.
  bit unused_watching = 1'b0;

  task automatic unused_watch_phases();
    bit tag2[$];
    bit tag3[$];
    bit level_last[$];
    bit decided[$];
    int beat[$];
    int index;
    logic [8:0] scaler_before;
    logic [8:0] gradient_before;
    logic [8:0] busy_before;
    bit released;
    int cycle;
    int last_record;
    int busy_fall;
    cycle = 0;
    last_record = -1;
    busy_fall = -1;
    scaler_before = unused_read("scaler.phase");
    gradient_before = unused_read("gradient.phase");
    busy_before = unused_read("regs.busy_state");
    unused_say($sformatf("watch scaler cycle=0 phase=%s", unused_bits("scaler.phase", scaler_before)));
    unused_say($sformatf("watch gradient cycle=0 phase=%s", unused_bits("gradient.phase", gradient_before)));
    released = 1'b0;
    while (unused_watching) begin
      @(negedge clk);
      cycle++;
      if (!released && rst_n) begin
        released = 1'b1;
        unused_say($sformatf("watch released cycle=%0d", cycle));
      end
      if (unused_read("scaler.phase") !== scaler_before) begin
        scaler_before = unused_read("scaler.phase");
        unused_say($sformatf("watch scaler cycle=%0d phase=%s", cycle, unused_bits("scaler.phase", scaler_before)));
      end
      if (unused_read("gradient.phase") !== gradient_before) begin
        gradient_before = unused_read("gradient.phase");
        unused_say($sformatf("watch gradient cycle=%0d phase=%s", cycle, unused_bits("gradient.phase", gradient_before)));
      end
      if (last_record < 0 && box_mode == 1 && case_boxes > 0 && boxes_seen >= case_boxes) last_record = cycle;
      if (last_record >= 0 && busy_fall < 0 && busy_before === 9'd1 && unused_read("regs.busy_state") === 9'd0) busy_fall = cycle;
      busy_before = unused_read("regs.busy_state");
      tag2.push_back(unused_read("cascade.tag_valid") & unused_read("cascade.tag_last") & 9'b0_0000_0100 ? 1'b1 : 1'b0);
      tag3.push_back(unused_read("cascade.tag_valid") & unused_read("cascade.tag_last") & 9'b0_0000_1000 ? 1'b1 : 1'b0);
      level_last.push_back(unused_read("cascade.pending_level_last") === 9'd1);
      decided.push_back(unused_read("cascade.decision_pulse") === 9'd1);
      beat.push_back(pix_sent);
    end
    unused_say($sformatf("watch frame_end last_record_cycle=%0d busy_fall_cycle=%0d", last_record, busy_fall));

    // List the units that lead a window's decision by one or two cycles, and those decisions that reached suppression
    for (int lead = 1; lead <= 2; lead++) begin
      index = 0;
      for (int c = 0; c + lead + 1 < decided.size(); c++) begin
        if (lead == 1 ? tag3[c] : tag2[c]) begin
          index++;
          if (decided[c + lead + 1]) begin
            unused_say($sformatf("watch decide lead=%0d index=%0d beat=%0d level_last=%0d", lead, index, beat[c],
                                 level_last[c]));
          end
        end
      end
    end
  endtask

  // Run a normal workload frame and print the phase sequence, for the bit mapping
  task automatic unused_watch();
    unused_watching = 1'b1;
    fork
      unused_watch_phases();
    join_none
    power_on();
    load_case("workload");
    program_case(1'b1);
    pix_gap_percent = 0;
    box_ready_percent = 100;
    box_long_stalls = 1'b0;
    start_frame(1);
    wait_frame_end("watch");
    check_frame_end(32'h0, 1'b1, 1'b0);
    repeat (4) @(negedge clk);
    unused_watching = 1'b0;
    @(negedge clk);
    @(negedge clk);
    unused_say($sformatf("watch done records=%0d expected=%0d errors=%0d", boxes_seen, case_boxes, errors));
  endtask

  // Force the stored value of the target's flops from a falling edge across one rising edge, then release it
  task automatic unused_force(input string target, input logic [8:0] pattern, output logic [8:0] seen);
    unused_force_value = pattern;
    unused_target_force(target);
    unused_cycle = 0;
    unused_ready_high = 0;
    unused_beats_late = 0;
    unused_records_late = 0;
    unused_abort_cycle = -1;
    unused_decisions_late = 0;
    unused_offers_late = 0;
    unused_offered_before = box_tvalid;
    unused_taken_before = 1'b0;
    unused_counting = 1'b1;
    #1.0;
    seen = unused_read(target);
    @(negedge clk);
    unused_target_release(target);
  endtask

  // Poll STATUS until busy falls, with a watchdog on beats and records
  logic [31:0] status_now = 32'h0;

  task automatic unused_wait_idle(input string what, input real forced_time);
    real last_change;
    int beats_before;
    int boxes_before;
    last_change = $realtime;
    beats_before = pix_sent;
    boxes_before = boxes_seen;
    status_now = BUSY;
    while (status_now[0]) begin
      repeat (16) @(posedge pclk);
      reg_read(STATUS, status_now);
      if (pix_sent != beats_before || boxes_seen != boxes_before) begin
        last_change = $realtime;
        beats_before = pix_sent;
        boxes_before = boxes_seen;
      end else if (status_now[0] && $realtime - last_change > UNUSED_WATCHDOG_NS) begin
        unused_say($sformatf("watchdog frame=%s after_us=%0.1f since_force_us=%0.1f status=%08h beats=%0d of %0d records=%0d pix_tready=%0d value=%s",
                             what, UNUSED_WATCHDOG_NS / 1000.0, ($realtime - forced_time) / 1000.0, status_now, pix_sent,
                             case_beats, boxes_seen, pix_tready, unused_bits(unused_target, unused_read(unused_target))));
        fail($sformatf("unused_state: busy with no beat or record for %0.0f us in the %s frame", UNUSED_WATCHDOG_NS / 1000.0,
                       what));
        finish_bench();
      end
    end
  endtask

  // Stop at a unit that leads a window's decision by one or two cycles
  // The run script finds the unit's number in the normal frame, in which that decision reached suppression. The
  // beat count and the window's level flag must match, or the frame has run differently.
  int unused_decide_lead = 0;
  int unused_decide_index = 0;
  int unused_decide_beat = -1;
  int unused_decide_level_last = -1;

  task automatic unused_reach_decision();
    logic [8:0] mask;
    int index;
    int cycles;
    if (!$value$plusargs("unused_decide_lead=%d", unused_decide_lead)) unused_decide_lead = 0;
    if (!$value$plusargs("unused_decide_index=%d", unused_decide_index)) unused_decide_index = 0;
    if (!$value$plusargs("unused_decide_beat=%d", unused_decide_beat)) unused_decide_beat = -1;
    if (!$value$plusargs("unused_decide_level_last=%d", unused_decide_level_last)) unused_decide_level_last = -1;
    if (unused_decide_lead < 1 || unused_decide_lead > 2 || unused_decide_index < 1 || unused_decide_beat < 0
        || unused_decide_level_last < 0) begin
      unused_cannot($sformatf("decide moment without lead, index, beat and level flag (%0d, %0d, %0d, %0d)", unused_decide_lead,
                              unused_decide_index, unused_decide_beat, unused_decide_level_last));
    end
    mask = (unused_decide_lead == 1) ? 9'b0_0000_1000 : 9'b0_0000_0100;
    index = 0;
    cycles = 0;
    while (index < unused_decide_index && cycles < 4000000) begin
      @(negedge clk);
      cycles++;
      if ((unused_read("cascade.tag_valid") & unused_read("cascade.tag_last") & mask) != 0) index++;
    end
    if (index < unused_decide_index) unused_cannot($sformatf("unit %0d of lead %0d never seen", unused_decide_index, unused_decide_lead));
    unused_say($sformatf("decide lead=%0d index=%0d beat=%0d level_last=%0d expected_beat=%0d expected_level_last=%0d",
                         unused_decide_lead, index, pix_sent, unused_read("cascade.pending_level_last"), unused_decide_beat,
                         unused_decide_level_last));
    if (pix_sent != unused_decide_beat || unused_read("cascade.pending_level_last") !== 9'(unused_decide_level_last))
      unused_cannot("the forced frame reached this unit at another beat or window than the normal frame");
  endtask

  // Bring the forced frame to its moment
  // beat:N waits for the Nth beat, lastbeat for the frame's last beat and level:K for the first beat of level K, each
  // then for a cycle in which the unit checks the target. last waits for the last record and then the cycles that
  // the watch run measured to the frame's last cycle.
  task automatic unused_reach(input int end_offset);
    int count;
    int cycles;
    if (unused_moment.len() > 5 && unused_moment.substr(0, 4) == "beat:") count = unused_moment.substr(5, unused_moment.len() - 1).atoi();
    else if (unused_moment == "lastbeat") count = case_beats;
    else if (unused_moment.len() > 6 && unused_moment.substr(0, 5) == "level:") begin
      count = unused_moment.substr(6, unused_moment.len() - 1).atoi() * case_width / 2 * case_height + 1;
    end else if (unused_moment == "last") begin
      wait_boxes(case_boxes, 2000000, "unused_state: before the frame's last record");
      repeat (end_offset) @(negedge clk);
      return;
    end else if (unused_moment == "decide") begin
      unused_reach_decision();
      return;
    end else count = -1;
    if (count < 1 || count > case_beats) unused_cannot($sformatf("moment %s lies outside the %0d beats of case %s", unused_moment,
                                                              case_beats, case_name));
    wait_beats(count, 400000, "unused_state: before the force");
    if (pix_sent < count) unused_cannot($sformatf("beat %0d of %0d never taken", count, case_beats));
    cycles = 0;
    while (!unused_live(unused_target) && cycles < UNUSED_LIVE_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (!unused_live(unused_target)) unused_cannot($sformatf("%s is not checked within %0d cycles of beat %0d", unused_target,
                                                            UNUSED_LIVE_LIMIT, count));
  endtask

  task automatic test_unused_state();
    logic [8:0] pattern;
    logic [8:0] previous;
    logic [8:0] seen;
    logic [8:0] after;
    logic [8:0] busy_before;
    logic [8:0] busy_after;
    logic [31:0] status;
    logic [31:0] first_status;
    logic [31:0] cleared;
    logic [31:0] started;
    logic [31:0] held_status;
    string value_text;
    bit irq_on;
    bit hold;
    bit held_done;
    bit started_frame;
    bit irq_seen;
    bit irq_expected;
    bit expect_fault;
    bit expect_done;
    bit describe;
    int held_outcome;
    int first_outcome;
    int irq_number;
    int hold_number;
    int end_offset;
    int busy_low_cycles;
    int forced_beat;
    int forced_record;
    int errors_before;
    int mismatches;
    real observe_start;
    real forced_time;
    string problems;

    // Read the case
    if (!$value$plusargs("unused_target=%s", unused_target)) unused_target = "";
    if (unused_target == "watch") begin
      unused_watch();
      return;
    end
    if (!$value$plusargs("unused_moment=%s", unused_moment)) unused_moment = "";
    if (!$value$plusargs("unused_expect=%s", unused_expect)) unused_expect = "";
    if (!$value$plusargs("unused_frame=%s", unused_frame)) unused_frame = "workload";
    if (!$value$plusargs("unused_value=%s", value_text)) value_text = "";
    if (!$value$plusargs("unused_irq=%d", irq_number)) irq_number = 0;
    if (!$value$plusargs("unused_hold=%d", hold_number)) hold_number = 0;
    irq_on = irq_number != 0;
    hold = hold_number != 0;
    if (!$value$plusargs("unused_end_offset=%d", end_offset)) end_offset = -1;
    if (!unused_forcible(unused_target) || value_text == ""
        || !(unused_expect == "fault" || unused_expect == "none" || unused_expect == "done" || unused_expect == "describe")
        || (unused_moment == "last" && end_offset < 0)) begin
      unused_cannot($sformatf("unknown case target=%s value=%s moment=%s expect=%s end_offset=%0d", unused_target, value_text,
                              unused_moment, unused_expect, end_offset));
    end
    expect_fault = unused_expect == "fault";
    expect_done = unused_expect == "done";
    describe = unused_expect == "describe";
    pattern = value_text.atoi();
    power_on();

    // Run a small frame to its end first, so that the force meets the units as a finished frame leaves them
    if (unused_moment == "between") begin
      load_case("regfile");
      program_case(1'b1);
      pix_gap_percent = 0;
      box_ready_percent = 100;
      box_long_stalls = 1'b0;
      start_frame(1);
      wait_frame_end("unused_state: frame before");
      check_frame_end(32'h0, 1'b0, 1'b0);
      @(negedge clk);
      pix_mode = 0;
    end

    // Program the forced frame
    load_case(unused_frame);
    program_case(1'b1);
    case_ctrl = irq_on ? (case_ctrl | IRQ_ENABLE) : (case_ctrl & ~IRQ_ENABLE);
    reg_write(CTRL, case_ctrl);
    pix_gap_percent = 0;
    box_ready_percent = 100;
    box_long_stalls = 1'b0;

    // Bring the unit to the moment of the force
    // The frame that ends at the force checks its records on the way, the others keep them. The start runs on beside
    // the wait, because the port takes the first beats before the start's acknowledge is back.
    started_frame = 1'b1;
    if (unused_moment != "between") begin
      started_frame = 1'b0;
      fork
        begin
          start_frame((unused_moment == "last") ? 1 : 2);
          started_frame = 1'b1;
        end
      join_none
      @(negedge clk);
      unused_reach(end_offset);
    end else begin
      @(negedge clk);
      pix_sent = 0;
      boxes_seen = 0;
      box_mode = 0;
      pix_mode = 1;
      repeat (24) @(negedge clk);
    end
    busy_before = unused_read("regs.busy_state");
    if (unused_moment == "last" && busy_before !== 9'd1) unused_cannot("the frame had ended before the cycle measured as its last");
    if (value_text == "same") pattern = unused_read(unused_target);
    pattern = pattern & unused_present(unused_target);

    // Hold a STATUS read at the port while the flag is forced
    held_done = 1'b0;
    if (hold) begin
      wait (started_frame);
      @(negedge clk);
      fork
        begin
          reg_access(1'b0, STATUS, 32'h0, held_status, held_outcome);
          held_done = 1'b1;
        end
      join_none
      wait (reg_req === 1'b1);
      @(negedge clk);
    end

    // Force the pattern for one clock
    previous = unused_read(unused_target);
    forced_beat = pix_sent;
    forced_record = boxes_seen;
    forced_time = $realtime;
    unused_force(unused_target, pattern, seen);
    busy_after = unused_read("regs.busy_state");
    unused_say($sformatf("forced target=%s from=%s to=%s seen=%s value=%0d moment=%s beat=%0d beats=%0d record=%0d records=%0d time_ns=%0.1f irq_enable=%0d",
                         unused_target, unused_bits(unused_target, previous), unused_bits(unused_target, pattern),
                         unused_bits(unused_target, seen), pattern, unused_moment, forced_beat, case_beats, forced_record,
                         case_boxes, forced_time, irq_on));
    if ((seen & unused_present(unused_target)) !== pattern) unused_cannot("the force did not reach the flip-flops");
    if (unused_moment == "decide") begin
      unused_say($sformatf("decide_next unit=%0d",
                           (unused_read("cascade.tag_valid") & unused_read("cascade.tag_last")
                            & (unused_decide_lead == 1 ? 9'b0_0001_0000 : 9'b0_0000_1000)) != 0));
    end
    if (unused_moment == "last") begin
      unused_say($sformatf("edge busy_before=%0d busy_after=%0d", busy_before[0], busy_after[0]));
      if (busy_after !== 9'd0) fail("unused_state: busy did not fall at the frame's last cycle");
    end
    unused_say($sformatf("after release=%s", unused_bits(unused_target, unused_read(unused_target))));
    if (hold) begin
      wait (held_done);
      unused_say($sformatf("held outcome=%0d acknowledged=%0d status=%08h", held_outcome, held_outcome == ACKED, held_status));
      if (held_outcome != ACKED) fail("unused_state: the held register access was never acknowledged");
    end
    while (unused_cycle < UNUSED_SETTLE || !started_frame) @(negedge clk);
    after = unused_read(unused_target);
    unused_say($sformatf("after cycle=%0d value=%s number=%0d", unused_cycle, unused_bits(unused_target, after), after));

    // Poll STATUS until busy is low or the observation time has passed
    busy_low_cycles = -1;
    observe_start = $realtime;
    reg_access(1'b0, STATUS, 32'h0, first_status, first_outcome);
    status = first_status;
    if (!status[0]) busy_low_cycles = unused_cycle;
    while (status[0] && $realtime - observe_start < UNUSED_OBSERVE_NS) begin
      reg_read(STATUS, status);
      if (!status[0]) busy_low_cycles = unused_cycle;
    end
    repeat (8) @(posedge pclk);
    @(negedge pclk);
    irq_seen = irq;
    irq_expected = irq_on && (expect_fault || expect_done);
    unused_say($sformatf("contract answered=%0d first_status=%08h busy_low_cycles=%0d observed_us=%0.1f status=%08h fault=%0d frame_done=%0d busy=%0d irq=%0d irq_expected=%0d ready_high=%0d beats_late=%0d records_late=%0d abort_cycle=%0d decisions_late=%0d offers_late=%0d value=%s",
                         first_outcome == ACKED, first_status, busy_low_cycles, ($realtime - forced_time) / 1000.0, status, status[5], status[1],
                         status[0], irq_seen, irq_expected, unused_ready_high, unused_beats_late, unused_records_late,
                         unused_abort_cycle, unused_decisions_late, unused_offers_late,
                         unused_bits(unused_target, unused_read(unused_target))));
    problems = "";
    if (first_outcome != ACKED) problems = unused_join(problems, "the first STATUS read was not answered");
    if (first_status[0]) problems = unused_join(problems, "busy set at the first read");
    if (expect_fault && !first_status[5]) problems = unused_join(problems, "fault clear at the first read");
    if (!expect_fault && first_status[5]) problems = unused_join(problems, "fault set for a code that is not checked here");
    if (!expect_done && (status[1] || first_status[1])) problems = unused_join(problems, "frame_done set");
    if (expect_done && !first_status[1]) problems = unused_join(problems, "frame_done clear after the frame's end");
    if (irq_seen !== irq_expected) problems = unused_join(problems, $sformatf("irq %0d", irq_seen));
    if (unused_ready_high != 0) problems = unused_join(problems, $sformatf("pix_tready high in %0d cycles", unused_ready_high));
    if (unused_beats_late != 0) problems = unused_join(problems, $sformatf("%0d beats taken", unused_beats_late));
    if (unused_records_late != 0) problems = unused_join(problems, $sformatf("%0d records taken", unused_records_late));
    if (unused_decisions_late != 0) problems = unused_join(problems, $sformatf("%0d decisions after the abort", unused_decisions_late));
    if (unused_offers_late != 0) problems = unused_join(problems, $sformatf("%0d records offered after the abort", unused_offers_late));
    if (problems != "" && !describe) begin
      fail($sformatf("unused_state %s %s %s: the fault contract is not met, %s", unused_target, value_text, unused_moment,
                     problems));
    end

    // Recover as documented: stop the source, take an offered record, clear the flag and start a new frame
    @(negedge clk);
    pix_mode = 0;
    box_hold = 1'b0;
    box_ready_percent = 100;
    repeat (64) @(negedge clk);
    reg_write(STATUS, FAULT);
    reg_read(STATUS, cleared);
    unused_counting = 1'b0;
    unused_say($sformatf("cleared status=%08h fault=%0d busy=%0d record_offered=%0d", cleared, cleared[5], cleared[0], box_tvalid));
    if (cleared[5]) fail("unused_state: fault still set after writing 1 to it");

    // Try the start while busy stays high, then let the forced frame run on with its own beats
    if (cleared[0]) begin
      reg_write(CTRL, case_ctrl | START);
      reg_read(STATUS, started);
      unused_say($sformatf("start status=%08h busy=%0d access_error=%0d config_error=%0d refused=%0d", started, started[0],
                           started[2], started[3], started[2] || started[3]));
      if (!describe) fail("unused_state: busy still high after the recovery steps, so the start of the next frame is refused");
      @(negedge clk);
      pix_mode = 1;
      unused_wait_idle("forced", forced_time);
      mismatches = 0;
      for (int i = 0; i < boxes_seen && i < case_boxes; i++) begin
        if (found[i] !== boxes[i]) mismatches++;
      end
      unused_say($sformatf("damaged frame_ended_us=%0.1f status=%08h beats=%0d of %0d records=%0d expected=%0d mismatches=%0d",
                           ($realtime - forced_time) / 1000.0, status_now, pix_sent, case_beats, boxes_seen, case_boxes,
                           mismatches));
      @(negedge clk);
      pix_mode = 0;
      repeat (64) @(negedge clk);
      reg_write(STATUS, FLAGS);
      unused_say("restart after the forced frame ended");
    end

    // Start the next frame, always the workload
    if (case_name != "workload") begin
      load_case("workload");
      program_case(1'b1);
    end
    errors_before = errors;
    start_frame(1);
    reg_read(STATUS, started);
    unused_say($sformatf("next_start status=%08h busy=%0d access_error=%0d config_error=%0d refused=%0d", started, started[0],
                         started[2], started[3], started[2] || started[3]));
    if (started[2] || started[3] || !started[0]) fail("unused_state: the start of the next frame was refused");
    unused_wait_idle("next", forced_time);
    check_frame_end(32'h0, 1'b1, 1'b0);
    unused_say($sformatf("next records=%0d expected=%0d beats=%0d of %0d errors=%0d", boxes_seen, case_boxes, pix_sent, case_beats,
                         errors - errors_before));
    @(negedge clk);
    pix_mode = 0;
  endtask
