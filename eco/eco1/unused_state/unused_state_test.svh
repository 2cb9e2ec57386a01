  // Unused phase codes of the scaler and the gradient

  // The run script includes this file into a copy of the top-level bench, so the tasks below use the bench's own
  // drivers, model records and frame checks. The force file is generated for each netlist or RTL.
`include "unused_state_force.svh"

  localparam int UNUSED_SETTLE = 8;
  localparam real UNUSED_OBSERVE_NS = 50.0e3;
  localparam real UNUSED_WATCHDOG_NS = 400.0e3;

  string unused_unit = "";
  string unused_code = "";
  string unused_moment = "";
  bit unused_counting = 1'b0;
  int unused_cycle = 0;
  int unused_ready_high = 0;
  int unused_beats_late = 0;
  int unused_records_late = 0;

  // Count what the ports do after the force
  always @(posedge clk) begin
    if (unused_counting) begin
      unused_cycle++;
      if (unused_cycle > UNUSED_SETTLE) begin
        if (pix_tready) unused_ready_high++;
        if (pix_tvalid && pix_tready) unused_beats_late++;
        if (box_tvalid && box_tready) unused_records_late++;
      end
    end
  end

  function automatic logic [8:0] unused_phase(input string unit);
    logic [8:0] value;
    value = '0;
    if (unit == "scaler") value = unused_scaler_phase();
    else if (unit == "gradient") value[2:0] = unused_gradient_phase();
    else value[UNUSED_PROBE_WIDTH-1:0] = unused_probe_phase();
    return value;
  endfunction

  function automatic logic [8:0] unused_present(input string unit);
    logic [8:0] value;
    value = '0;
    if (unit == "scaler") value = UNUSED_SCALER_PRESENT;
    else if (unit == "gradient") value[2:0] = UNUSED_GRADIENT_PRESENT;
    else value[UNUSED_PROBE_WIDTH-1:0] = UNUSED_PROBE_PRESENT;
    return value;
  endfunction

  function automatic int unused_width(input string unit);
    if (unit == "scaler") return 9;
    if (unit == "gradient") return 3;
    return UNUSED_PROBE_WIDTH;
  endfunction

  function automatic string unused_bits(input string unit, input logic [8:0] pattern);
    string text;
    logic [8:0] present;
    text = "";
    present = unused_present(unit);
    for (int bit_index = unused_width(unit) - 1; bit_index >= 0; bit_index--) begin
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

  // Print every change of both phase registers on falling clk edges until told to stop
  bit unused_watching = 1'b0;

  task automatic unused_watch_phases();
    logic [8:0] scaler_before;
    logic [8:0] gradient_before;
    bit released;
    int cycle;
    cycle = 0;
    scaler_before = unused_phase("scaler");
    gradient_before = unused_phase("gradient");
    unused_say($sformatf("watch scaler cycle=0 phase=%s", unused_bits("scaler", scaler_before)));
    unused_say($sformatf("watch gradient cycle=0 phase=%s", unused_bits("gradient", gradient_before)));
    released = 1'b0;
    while (unused_watching) begin
      @(negedge clk);
      cycle++;
      if (!released && rst_n) begin
        released = 1'b1;
        unused_say($sformatf("watch released cycle=%0d", cycle));
      end
      if (unused_phase("scaler") !== scaler_before) begin
        scaler_before = unused_phase("scaler");
        unused_say($sformatf("watch scaler cycle=%0d phase=%s", cycle, unused_bits("scaler", scaler_before)));
      end
      if (unused_phase("gradient") !== gradient_before) begin
        gradient_before = unused_phase("gradient");
        unused_say($sformatf("watch gradient cycle=%0d phase=%s", cycle, unused_bits("gradient", gradient_before)));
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
    unused_say($sformatf("watch done records=%0d expected=%0d errors=%0d", boxes_seen, case_boxes, errors));
  endtask

  // Choose the pattern of a case
  // Two bits set is the state that the unit is in plus one more: BEATS and LINE or COLUMNS and DRAIN in mid-frame,
  // DONE and LEVEL or COLUMNS and SETUP between frames.
  function automatic logic [8:0] unused_pattern(input string unit, input string code, input string moment);
    if (code == "none") return 9'd0;
    if (unit == "scaler") return (moment == "mid") ? 9'b1_0001_0000 : 9'b0_0010_0010;
    return (moment == "mid") ? 9'b110 : 9'b101;
  endfunction

  // Wait on a falling edge until the unit is in its working state
  task automatic unused_wait_state(input string unit, input logic [8:0] wanted, output bit reached);
    int cycles;
    cycles = 0;
    reached = 1'b0;
    while (cycles < 100000) begin
      @(negedge clk);
      if (unused_phase(unit) === wanted) begin
        reached = 1'b1;
        return;
      end
      cycles++;
    end
  endtask

  // Force the stored value of the phase flops from a falling edge across one rising edge, then release it
  task automatic unused_force(input string unit, input logic [8:0] pattern, output logic [8:0] seen);
    if (unit == "scaler") begin
      unused_scaler_value = pattern;
      unused_scaler_force();
    end else if (unit == "gradient") begin
      unused_gradient_value = pattern[2:0];
      unused_gradient_force();
    end else begin
      unused_probe_value = pattern[UNUSED_PROBE_WIDTH-1:0];
      unused_probe_force();
    end
    unused_cycle = 0;
    unused_ready_high = 0;
    unused_beats_late = 0;
    unused_records_late = 0;
    unused_counting = 1'b1;
    #1.0;
    seen = unused_phase(unit);
    @(negedge clk);
    if (unit == "scaler") unused_scaler_release();
    else if (unit == "gradient") unused_gradient_release();
    else unused_probe_release();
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
        unused_say($sformatf("watchdog frame=%s after_us=%0.1f since_force_us=%0.1f status=%08h beats=%0d of %0d records=%0d pix_tready=%0d phase=%s",
                             what, UNUSED_WATCHDOG_NS / 1000.0, ($realtime - forced_time) / 1000.0, status_now, pix_sent,
                             case_beats, boxes_seen, pix_tready, unused_bits(unused_unit, unused_phase(unused_unit))));
        fail($sformatf("unused_state: busy with no beat or record for %0.0f us in the %s frame", UNUSED_WATCHDOG_NS / 1000.0,
                       what));
        finish_bench();
      end
    end
  endtask

  task automatic test_unused_state();
    logic [8:0] wanted;
    logic [8:0] pattern;
    logic [8:0] previous;
    logic [8:0] seen;
    logic [31:0] status;
    logic [31:0] first_status;
    logic [31:0] cleared;
    logic [31:0] started;
    bit irq_on;
    bit unused_legal;
    bit reached;
    bit irq_seen;
    bit irq_expected;
    int busy_low_cycles;
    int forced_beat;
    int forced_record;
    int errors_before;
    logic [8:0] probe_value;
    int mismatches;
    real observe_start;
    real forced_time;
    string problems;

    if (!$value$plusargs("unused_unit=%s", unused_unit)) unused_unit = "";
    if (!$value$plusargs("unused_code=%s", unused_code)) unused_code = "";
    if (!$value$plusargs("unused_moment=%s", unused_moment)) unused_moment = "";
    if (unused_unit == "watch") begin
      unused_watch();
      return;
    end
    // A probe forces another register to the value given, for the inventory of state registers
    if (unused_unit == "probe" && !$value$plusargs("unused_value=%b", probe_value)) unused_unit = "";
    if (!(unused_unit == "scaler" || unused_unit == "gradient" || unused_unit == "probe")
        || !(unused_code == "none" || unused_code == "two" || unused_unit == "probe")
        || !(unused_moment == "mid" || unused_moment == "between")) begin
      unused_say($sformatf("cannot-run unknown case unit=%s code=%s moment=%s", unused_unit, unused_code, unused_moment));
      fail("unused_state: unknown case");
      finish_bench();
    end

    // Take the scaler's idle code between frames as legal
    // Idle is no bit set, so between frames the force changes nothing and no fault may follow.
    unused_legal = (unused_unit == "scaler") && (unused_code == "none") && (unused_moment == "between");

    // Enable irq in half of the cases
    irq_on = (unused_code == "none") == (unused_moment == "mid");
    pattern = unused_pattern(unused_unit, unused_code, unused_moment) & unused_present(unused_unit);
    if (unused_unit == "probe") pattern = probe_value & unused_present(unused_unit);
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

    // Program the workload frame
    load_case("workload");
    program_case(1'b1);
    case_ctrl = irq_on ? (case_ctrl | IRQ_ENABLE) : (case_ctrl & ~IRQ_ENABLE);
    reg_write(CTRL, case_ctrl);
    pix_gap_percent = 0;
    box_ready_percent = 100;
    box_long_stalls = 1'b0;

    // Bring the unit to the moment of the force
    if (unused_moment == "mid") begin
      start_frame(2);
      wait_beats(case_beats * 2 / 5, 100000, "unused_state: before the force");
      wanted = (unused_unit == "scaler") ? 9'b1_0000_0000 : 9'b100;
      reached = 1'b1;
      if (unused_unit != "probe") unused_wait_state(unused_unit, wanted, reached);
      if (!reached) begin
        unused_say($sformatf("cannot-run the %s never reached phase %s", unused_unit, unused_bits(unused_unit, wanted)));
        fail("unused_state: working state not reached");
        finish_bench();
      end
    end else begin
      @(negedge clk);
      pix_sent = 0;
      boxes_seen = 0;
      box_mode = 0;
      pix_mode = 1;
      repeat (24) @(negedge clk);
    end

    // Force the pattern for one clock
    previous = unused_phase(unused_unit);
    forced_beat = pix_sent;
    forced_record = boxes_seen;
    forced_time = $realtime;
    unused_force(unused_unit, pattern, seen);
    unused_say($sformatf("forced unit=%s from=%s to=%s seen=%s beat=%0d of %0d record=%0d time_ns=%0.1f irq_enable=%0d",
                         unused_unit, unused_bits(unused_unit, previous), unused_bits(unused_unit, pattern),
                         unused_bits(unused_unit, seen), forced_beat, case_beats, forced_record, forced_time, irq_on));
    if ((seen & unused_present(unused_unit)) !== pattern) begin
      unused_say("cannot-run the force did not reach the phase flops");
      fail("unused_state: the force did not take");
      finish_bench();
    end
    unused_say($sformatf("after release=%s", unused_bits(unused_unit, unused_phase(unused_unit))));
    @(negedge clk);
    unused_say($sformatf("after cycle=1 phase=%s", unused_bits(unused_unit, unused_phase(unused_unit))));
    repeat (UNUSED_SETTLE - 2) @(negedge clk);
    unused_say($sformatf("after cycle=%0d phase=%s", unused_cycle, unused_bits(unused_unit, unused_phase(unused_unit))));

    // Poll STATUS until busy is low or the observation time has passed
    busy_low_cycles = -1;
    observe_start = $realtime;
    reg_read(STATUS, first_status);
    status = first_status;
    if (!status[0]) busy_low_cycles = unused_cycle;
    while (status[0] && $realtime - observe_start < UNUSED_OBSERVE_NS) begin
      reg_read(STATUS, status);
      if (!status[0]) busy_low_cycles = unused_cycle;
    end
    repeat (8) @(posedge pclk);
    @(negedge pclk);
    irq_seen = irq;
    irq_expected = irq_on && !unused_legal;
    unused_say($sformatf("contract first_status=%08h busy_low_cycles=%0d observed_us=%0.1f status=%08h fault=%0d frame_done=%0d busy=%0d irq=%0d irq_expected=%0d ready_high=%0d beats_late=%0d records_late=%0d phase=%s",
                         first_status, busy_low_cycles, ($realtime - forced_time) / 1000.0, status, status[5], status[1],
                         status[0], irq_seen, irq_expected, unused_ready_high, unused_beats_late, unused_records_late,
                         unused_bits(unused_unit, unused_phase(unused_unit))));
    problems = "";
    if (first_status[0]) problems = unused_join(problems, "busy set at the first read");
    if (!unused_legal && !first_status[5]) problems = unused_join(problems, "fault clear at the first read");
    if (unused_legal && first_status[5]) problems = unused_join(problems, "fault set for the legal idle code");
    if (status[1] || first_status[1]) problems = unused_join(problems, "frame_done set");
    if (irq_seen !== irq_expected) problems = unused_join(problems, $sformatf("irq %0d", irq_seen));
    if (unused_ready_high != 0) problems = unused_join(problems, $sformatf("pix_tready high in %0d cycles", unused_ready_high));
    if (unused_beats_late != 0) problems = unused_join(problems, $sformatf("%0d beats taken", unused_beats_late));
    if (unused_records_late != 0) problems = unused_join(problems, $sformatf("%0d records taken", unused_records_late));
    if (problems != "") fail($sformatf("unused_state %s %s %s: the fault contract is not met, %s", unused_unit, unused_code,
                                       unused_moment, problems));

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
      fail("unused_state: busy still high after the recovery steps, so the start of the next frame is refused");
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

    // Start the next frame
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

