// QVGA frame-rate testbench
`timescale 1ns/1ps

module frame_rate_tb;

  localparam real CLK_PERIOD = 8.474;
  localparam real PCLK_PERIOD = 20.0;
  localparam int LEVELS = 13;
  localparam int MAX_BEATS = LEVELS * 240 * 160;
  localparam int MAX_BOXES = 65536;
  localparam int MAX_REGS = 512;
  localparam int MAX_MISMATCHES = 10;

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] SCORE_CYCLES = 10'h010;
  localparam logic [9:0] STAGE_EVALS = 10'h011;
  localparam logic [9:0] STAGE_PASSES = 10'h012;
  localparam logic [9:0] ROW_ENDS = 10'h013;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic prst_n = 1'b0;
  logic [15:0] pix_tdata = 16'h0;
  logic pix_tvalid = 1'b0;
  wire pix_tready;
  logic pix_tuser = 1'b0;
  logic pix_tlast = 1'b0;
  wire [63:0] box_tdata;
  wire box_tvalid;
  logic box_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = 10'h0;
  logic [31:0] reg_wdata = 32'h0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire irq;
  wire [15:0] scan_out;

  fde dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .prst_n(prst_n),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .box_tdata(box_tdata),
    .box_tvalid(box_tvalid),
    .box_tready(box_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // Clocks, asynchronous to each other
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(3.3);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Verdict
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.1f us: %s", $realtime / 1000.0, text);
  endfunction

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Case files
  string case_dir = "build/frame_rate/case";
  logic [17:0] beats [0:MAX_BEATS-1];
  logic [63:0] boxes [0:MAX_BOXES-1];
  logic [31:0] expect_words [0:31];
  logic [47:0] reg_list [0:MAX_REGS-1];
  int case_beats = 0;
  int case_boxes = 0;
  int case_regs = 0;
  int beats_per_level = 1;

  task automatic load_case();
    for (int i = 0; i < 32; i++) expect_words[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < MAX_BOXES; i++) boxes[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < MAX_REGS; i++) reg_list[i] = 48'hFFFF_FFFF_FFFF;
    $readmemh({case_dir, "/frame_expect.hex"}, expect_words);
    $readmemh({case_dir, "/frame_beats.hex"}, beats);
    $readmemh({case_dir, "/frame_boxes.hex"}, boxes);
    $readmemh({case_dir, "/frame_regs.hex"}, reg_list);
    case_beats = int'(expect_words[0]);
    case_boxes = int'(expect_words[1]);
    case_regs = -1;
    for (int i = 0; i < MAX_REGS; i++) begin
      if (reg_list[i] == 48'hFFFF_0000_0000) begin
        case_regs = i;
        break;
      end
    end

    // Refuse a case that does not fit the bench
    if (expect_words[16] == 32'hFFFF_FFFF || case_regs < 2 || case_beats <= 0 || case_beats > MAX_BEATS
        || case_boxes >= MAX_BOXES || expect_words[8] != LEVELS) begin
      fail($sformatf("case in %s is missing, short or out of range", case_dir));
      finish_bench();
    end
    if (boxes[case_boxes] !== 64'hFFFF_FFFF_FFFF_FFFF || (case_boxes > 0 && boxes[case_boxes - 1] === 64'hFFFF_FFFF_FFFF_FFFF)) begin
      fail($sformatf("frame_boxes.hex does not hold the %0d records of frame_expect.hex", case_boxes));
      finish_bench();
    end
    beats_per_level = case_beats / LEVELS;
    $display("frame_rate_tb: case %s: %0dx%0d, %0d levels, %0d stages, %0d beats, %0d records, %0d register writes",
             case_dir, expect_words[6], expect_words[7], expect_words[8], expect_words[9], case_beats, case_boxes,
             case_regs);
  endtask

  // Core cycle count and port events
  longint cycle = 0;
  bit frame_running = 1'b0;
  longint start_cycle = 0;
  real start_time = 0.0;
  longint done_cycle = 0;
  real done_time = 0.0;
  bit frame_done_seen = 1'b0;
  longint busy_rise = 0;
  longint busy_fall = 0;
  bit busy_before = 1'b0;
  real last_progress = 0.0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge irq) begin
    if (frame_running && !frame_done_seen) begin
      done_cycle = cycle;
      done_time = $realtime;
      frame_done_seen = 1'b1;
    end
  end

  // Per-level figures
  longint stream_first [LEVELS];
  longint stream_last [LEVELS];
  longint level_take [LEVELS];
  longint first_score [LEVELS];
  longint last_decision [LEVELS];
  longint score_cycles [LEVELS];
  longint evaluations [LEVELS];
  longint passes [LEVELS];
  longint row_ends [LEVELS];
  int level_records [LEVELS];
  int takes = 0;
  int scoring_level = 0;

  initial begin
    for (int level = 0; level < LEVELS; level++) begin
      level_take[level] = -1;
      first_score[level] = -1;
      last_decision[level] = -1;
      stream_first[level] = -1;
      stream_last[level] = -1;
      score_cycles[level] = 0;
      evaluations[level] = 0;
      passes[level] = 0;
      row_ends[level] = 0;
      level_records[level] = 0;
    end
  end

  // Pixel stream with no gaps
  int beats_sent = 0;
  bit stream_on = 1'b0;
  int stream_level = 0;

  always @(posedge clk) begin
    if (pix_tvalid && pix_tready) begin
      stream_level = beats_sent / beats_per_level;
      if (frame_running && stream_level < LEVELS) begin
        if (stream_first[stream_level] < 0) stream_first[stream_level] = cycle;
        stream_last[stream_level] = cycle;
      end
      beats_sent++;
      last_progress = $realtime;
    end
    if (!pix_tvalid || pix_tready) begin
      if (stream_on && beats_sent < case_beats) begin
        pix_tvalid <= 1'b1;
        pix_tdata <= beats[beats_sent][15:0];
        pix_tlast <= beats[beats_sent][16];
        pix_tuser <= beats[beats_sent][17];
      end else begin
        pix_tvalid <= 1'b0;
      end
    end
  end

  // Records against the model
  int records = 0;
  int mismatches = 0;

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("%016h (level %0d, x %0d, y %0d, score %0d)", record, record[63:60], record[56:48], record[40:32],
                     $signed(record[23:0]));
  endfunction

  // Sample the scorer's pulses and check each record as it leaves
  always @(posedge clk) begin
    if (frame_running) begin
      if (dut.busy && !busy_before) busy_rise = cycle;
      if (!dut.busy && busy_before) busy_fall = cycle;
      busy_before = dut.busy;

      if (dut.level_start && takes < LEVELS) begin
        level_take[takes] = cycle;
        takes++;
      end

      if (scoring_level < LEVELS) begin
        if (dut.count_cycle) begin
          if (first_score[scoring_level] < 0) first_score[scoring_level] = cycle;
          score_cycles[scoring_level]++;
        end
        if (dut.count_eval) evaluations[scoring_level]++;
        if (dut.count_pass) passes[scoring_level]++;
        if (dut.count_row_end) row_ends[scoring_level]++;
        if (dut.decision_valid) last_progress = $realtime;
        if (dut.decision_valid && dut.decision_level_last) begin
          if (int'(dut.decision_level) != scoring_level) begin
            fail($sformatf("last decision of level %0d while level %0d was expected", dut.decision_level, scoring_level));
          end
          last_decision[scoring_level] = cycle;
          $display("frame_rate_tb: level %0d scored at cycle %0d, %0d of %0d beats in, %0d records out", scoring_level,
                   cycle - start_cycle, beats_sent, case_beats, records);
          scoring_level++;
        end
      end

      if (box_tvalid && box_tready) begin
        last_progress = $realtime;
        if (int'(box_tdata[63:60]) < LEVELS) level_records[box_tdata[63:60]]++;
        if (records >= case_boxes) begin
          mismatches++;
          if (mismatches <= MAX_MISMATCHES) fail($sformatf("record %0d %s beyond the %0d expected", records,
                                                           record_text(box_tdata), case_boxes));
        end else if (box_tdata !== boxes[records]) begin
          mismatches++;
          if (mismatches <= MAX_MISMATCHES) fail($sformatf("record %0d mismatch: got %s, expected %s", records,
                                                           record_text(box_tdata), record_text(boxes[records])));
        end
        records++;
      end
    end
  end

  // Register port master
  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge pclk);
    #1.0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (!reg_ack && waited < 400);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for address %03h within 400 pclk cycles", address));
      finish_bench();
    end
    read_data = reg_rdata;
    @(posedge pclk);
    #1.0;
    reg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_access(1'b0, address, 32'h0, data);
    if (address == STATUS) $display("frame_rate_tb: %s %08h", name, data);
    else $display("frame_rate_tb: %s %0d", name, data);
    if (data !== expected) fail($sformatf("%s reads %08h, the model gives %08h", name, data, expected));
  endtask

  // Watchdog on a stopped or overlong frame
  initial begin
    forever begin
      #(100000.0);
      if (frame_running && !frame_done_seen && $realtime - last_progress > 2.0e6) begin
        fail($sformatf("no beat, decision or record for 2 ms, at %0d of %0d beats and %0d of %0d records", beats_sent,
                       case_beats, records, case_boxes));
        finish_bench();
      end
      if ($realtime > 150.0e6) begin
        fail("frame still running after 150 ms");
        finish_bench();
      end
    end
  end

  // Frame
  initial begin
    logic [47:0] start_write;
    longint total;
    void'($value$plusargs("case=%s", case_dir));
    load_case();

    // Reset both domains
    repeat (6) @(negedge pclk);
    prst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge pclk);

    // Program thresholds, weights and geometry, keeping the start for last
    $display("frame_rate_tb: programming %0d registers", case_regs - 1);
    for (int i = 0; i < case_regs - 1; i++) reg_write(reg_list[i][41:32], reg_list[i][31:0]);
    start_write = reg_list[case_regs - 1];

    // Offer the stream before the start, so the first beat waits only for pix_tready
    stream_on = 1'b1;
    repeat (8) @(negedge clk);
    if (beats_sent != 0) fail("beat taken while the engine is idle");

    // Start and take the acknowledge time at the port
    frame_running = 1'b1;
    @(posedge pclk);
    #1.0;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = start_write[41:32];
    reg_wdata = start_write[31:0];
    @(posedge reg_ack);
    start_cycle = cycle;
    start_time = $realtime;
    last_progress = $realtime;
    @(posedge pclk);
    #1.0;
    reg_req = 1'b0;
    $display("frame_rate_tb: started at %0.3f us (CTRL %08h)", start_time / 1000.0, start_write[31:0]);

    // Wait for the interrupt
    wait (frame_done_seen);
    total = done_cycle - start_cycle;
    $display("frame_rate_tb: irq at %0.3f us", done_time / 1000.0);

    // Counters and status through the port
    expect_read(STATUS, expect_words[5], "STATUS");
    expect_read(STAGE_EVALS, expect_words[2], "STAGE_EVALS");
    expect_read(STAGE_PASSES, expect_words[3], "STAGE_PASSES");
    expect_read(ROW_ENDS, expect_words[4], "ROW_ENDS");
    begin
      logic [31:0] cycles;
      reg_access(1'b0, SCORE_CYCLES, 32'h0, cycles);
      $display("frame_rate_tb: SCORE_CYCLES %0d", cycles);
      if (cycles < expect_words[15]) fail($sformatf("SCORE_CYCLES %0d below the model's %0d", cycles, expect_words[15]));
      $display("RESULT score_cycles %0d", cycles);
    end
    if (beats_sent != case_beats) fail($sformatf("%0d of %0d beats taken", beats_sent, case_beats));
    if (records != case_boxes) fail($sformatf("%0d records, the model gives %0d", records, case_boxes));
    if (mismatches > 0) fail($sformatf("%0d of %0d records differ from the model", mismatches, records));
    if (takes != LEVELS || scoring_level != LEVELS) begin
      fail($sformatf("%0d level starts and %0d levels scored, expected %0d", takes, scoring_level, LEVELS));
    end

    // Figures for the report
    for (int level = 0; level < LEVELS; level++) begin
      $display("RESULT level %0d take %0d first_score %0d last_decision %0d stream_first %0d stream_last %0d score_cycles %0d evaluations %0d passes %0d row_ends %0d records %0d",
               level, level_take[level] - start_cycle, first_score[level] - start_cycle, last_decision[level] - start_cycle,
               stream_first[level] - start_cycle, stream_last[level] - start_cycle, score_cycles[level],
               evaluations[level], passes[level], row_ends[level], level_records[level]);
    end
    $display("RESULT frame start_ns %0.3f done_ns %0.3f cycles %0d busy_cycles %0d clk_ns %0.3f", start_time, done_time,
             total, busy_fall - busy_rise, CLK_PERIOD);
    $display("RESULT records received %0d expected %0d mismatches %0d", records, case_boxes, mismatches);
    finish_bench();
  end

endmodule
