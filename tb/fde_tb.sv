// Violet-FDE top-level testbench
`timescale 1ns/1ps

module fde_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_BOXES = 8192;
  localparam int MAX_REGS = 512;
  localparam int WEIGHT_WORDS = 224;

  // Register addresses
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] WIDTH = 10'h002;
  localparam logic [9:0] HEIGHT = 10'h003;
  localparam logic [9:0] SHIFT = 10'h004;
  localparam logic [9:0] THRESHOLD0 = 10'h008;
  localparam logic [9:0] SCORE_CYCLES = 10'h010;
  localparam logic [9:0] STAGE_EVALS = 10'h011;
  localparam logic [9:0] STAGE_PASSES = 10'h012;
  localparam logic [9:0] ROW_ENDS = 10'h013;
  localparam logic [9:0] WEIGHT0 = 10'h100;

  // Register fields
  localparam logic [31:0] BUSY = 32'h0000_0001;
  localparam logic [31:0] FRAME_DONE = 32'h0000_0002;
  localparam logic [31:0] ACCESS_ERROR = 32'h0000_0004;
  localparam logic [31:0] CONFIG_ERROR = 32'h0000_0008;
  localparam logic [31:0] STREAM_ERROR = 32'h0000_0010;
  localparam logic [31:0] FAULT = 32'h0000_0020;
  localparam logic [31:0] FLAGS = 32'h0000_003E;
  localparam logic [31:0] IRQ_ENABLE = 32'h0000_0100;
  localparam logic [31:0] START = 32'h8000_0000;

  // Register access outcomes
  localparam int ACKED = 0;
  localparam int ABANDONED = 1;
  localparam int TIMED_OUT = 2;

  // Reset kinds
  localparam int CORE = 0;
  localparam int PERIPH = 1;
  localparam int BOTH = 2;

  localparam real PCLK_PERIOD = 20.0;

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
  logic box_tready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = 10'h0;
  logic [31:0] reg_wdata = 32'h0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  int seed = 1;
  string cases_dir = "tests/cases";
  real clk_period = 8.474;
  real pclk_phase = 0.0;

  function automatic int unsigned text_hash(input string text);
    int unsigned hash;
    hash = 17;
    for (int i = 0; i < text.len(); i++) hash = hash * 31 + text[i];
    return hash;
  endfunction

  // Generate the core clock
  initial begin
    real half_period;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.474;
    half_period = clk_period / 2.0;
    forever begin
      #(half_period);
      clk = ~clk;
    end
  end

  // Generate the register port clock at a phase that each test and seed moves
  initial begin
    string name;
    int number;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("seed=%d", number)) number = 1;
    pclk_phase = 1.0 + real'((text_hash(name) + 104729 * number) % 17000) / 1000.0;
    #(pclk_phase);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Verdict
  int errors = 0;
  bit finished = 1'b0;

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string text);
    if (finished) return;
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= 10) begin
      $display("fde_tb: stopping after %0d errors", errors);
      finish_bench();
    end
  endfunction

  function automatic void note(input string text);
    if (!finished) $display("fde_tb: %s", text);
  endfunction

  // Random sequences, one per driver so that they stay independent
  logic [63:0] main_state = 64'h0;
  logic [63:0] pix_state = 64'h0;
  logic [63:0] box_state = 64'h0;

  function automatic logic [31:0] scramble(input logic [63:0] state);
    logic [63:0] value;
    value = state ^ (state >> 30);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    value = value ^ (value >> 27);
    value = value * 64'h94D0_49BB_1331_11EB;
    value = value ^ (value >> 31);
    return value[31:0];
  endfunction

  function automatic int unsigned main_pick(input int unsigned range);
    logic [31:0] value;
    main_state = main_state + 64'h9E37_79B9_7F4A_7C15;
    value = scramble(main_state);
    return (range == 0) ? value : value % range;
  endfunction

  function automatic int unsigned pix_pick(input int unsigned range);
    logic [31:0] value;
    pix_state = pix_state + 64'h9E37_79B9_7F4A_7C15;
    value = scramble(pix_state);
    return value % range;
  endfunction

  function automatic int unsigned box_pick(input int unsigned range);
    logic [31:0] value;
    box_state = box_state + 64'h9E37_79B9_7F4A_7C15;
    value = scramble(box_state);
    return value % range;
  endfunction

  // Names and masks of the register map
  function automatic string register_name(input logic [9:0] address);
    case (address)
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      WIDTH: return "WIDTH";
      HEIGHT: return "HEIGHT";
      SHIFT: return "SHIFT";
      SCORE_CYCLES: return "SCORE_CYCLES";
      STAGE_EVALS: return "STAGE_EVALS";
      STAGE_PASSES: return "STAGE_PASSES";
      ROW_ENDS: return "ROW_ENDS";
      default: begin
        if (address >= THRESHOLD0 && address <= THRESHOLD0 + 3) return $sformatf("THRESHOLD%0d", address - THRESHOLD0);
        if (address >= WEIGHT0 && address < WEIGHT0 + WEIGHT_WORDS) return $sformatf("WEIGHT[%0d]", address - WEIGHT0);
        return $sformatf("unmapped %03h", address);
      end
    endcase
  endfunction

  function automatic logic [31:0] weight_mask(input int index);
    return (index % 4 == 3) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] register_mask(input logic [9:0] address);
    case (address)
      CTRL: return 32'h0000_017F;
      WIDTH: return 32'h0000_01FF;
      HEIGHT: return 32'h0000_00FF;
      SHIFT: return 32'h0000_000F;
      default: begin
        if (address >= THRESHOLD0 && address <= THRESHOLD0 + 3) return 32'h00FF_FFFF;
        if (address >= WEIGHT0 && address < WEIGHT0 + WEIGHT_WORDS) return weight_mask(address - WEIGHT0);
        return 32'h0;
      end
    endcase
  endfunction

  // A choice between string literals comes out padded in Verilator, so these functions choose instead
  function automatic string access_text(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string reset_text(input int kind);
    if (kind == CORE) return "core";
    if (kind == PERIPH) return "register port";
    return "both";
  endfunction

  function automatic string outcome_text(input int outcome);
    if (outcome == ACKED) return "acknowledged before the reset acted";
    if (outcome == ABANDONED) return "abandoned";
    return "not acknowledged";
  endfunction

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("%08h (busy %0d, frame_done %0d, access_error %0d, config_error %0d, stream_error %0d, fault %0d, box_count %0d)",
                     status, status[0], status[1], status[2], status[3], status[4], status[5], status[31:16]);
  endfunction

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("%016h (level %0d, x %0d, y %0d, score %0d)", record, record[63:60], record[56:48], record[40:32],
                     $signed(record[23:0]));
  endfunction

  // Case files written by the reference model
  logic [17:0] beats [0:MAX_BEATS-1];
  logic [63:0] boxes [0:MAX_BOXES-1];
  logic [31:0] expect_words [0:31];
  logic [47:0] reg_list [0:MAX_REGS-1];
  logic [31:0] case_weights [0:WEIGHT_WORDS-1];
  logic [31:0] case_config [0:31];
  logic [31:0] case_ctrl = 32'h0;
  string case_name = "";
  int case_beats = 0;
  int case_boxes = 0;
  int case_regs = 0;
  int case_width = 0;
  int case_height = 0;
  int case_levels = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string base;
    string kinds [5];
    kinds = '{"expect", "beats", "boxes", "regs", "weights"};
    base = {cases_dir, "/", name};
    foreach (kinds[i]) begin
      if (!file_exists({base, "_", kinds[i], ".hex"})) begin
        fail($sformatf("case file %s_%s.hex is missing", base, kinds[i]));
        finish_bench();
      end
    end

    // Fill with markers, then read
    for (int i = 0; i < 32; i++) expect_words[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < MAX_REGS; i++) reg_list[i] = 48'hFFFF_FFFF_FFFF;
    $readmemh({base, "_expect.hex"}, expect_words);
    $readmemh({base, "_beats.hex"}, beats);
    $readmemh({base, "_boxes.hex"}, boxes);
    $readmemh({base, "_regs.hex"}, reg_list);
    $readmemh({base, "_weights.hex"}, case_weights);
    case_name = name;
    case_beats = int'(expect_words[0]);
    case_boxes = int'(expect_words[1]);
    case_width = int'(expect_words[6]);
    case_height = int'(expect_words[7]);
    case_levels = int'(expect_words[8]);

    // Find the end of the register list
    case_regs = -1;
    for (int i = 0; i < MAX_REGS; i++) begin
      if (reg_list[i] == 48'hFFFF_0000_0000) begin
        case_regs = i;
        break;
      end
    end
    for (int i = 0; i < 32; i++) case_config[i] = 32'h0;
    for (int i = 0; i < case_regs; i++) begin
      if (reg_list[i][47:32] < 16'h0020) case_config[reg_list[i][36:32]] = reg_list[i][31:0];
    end
    case_ctrl = case_config[CTRL] & ~START;
    case_config[CTRL] = case_ctrl;

    // Check that the files agree with each other
    if (case_regs < 2) begin
      fail($sformatf("case %s: the register list has no end marker", name));
      finish_bench();
    end
    if (reg_list[case_regs - 1][47:32] != 16'h0000 || !reg_list[case_regs - 1][31]) begin
      fail($sformatf("case %s: the register list does not end with a start", name));
    end
    if (expect_words[16] == 32'hFFFF_FFFF || case_beats <= 0 || case_beats > MAX_BEATS || case_boxes > MAX_BOXES) begin
      fail($sformatf("case %s: the expected-values file is short or out of range", name));
      finish_bench();
    end
    if (case_beats != case_levels * case_height * case_width / 2) begin
      fail($sformatf("case %s: %0d beats do not fit %0d levels of %0dx%0d", name, case_beats, case_levels, case_width,
                     case_height));
    end
    if (case_config[WIDTH] != case_width || case_config[HEIGHT] != case_height || case_ctrl[3:0] != case_levels) begin
      fail($sformatf("case %s: the register list disagrees with the expected values", name));
    end
    note($sformatf("case %s: %0dx%0d, %0d levels, %0d stages, %0d beats, %0d records", name, case_width, case_height,
                   case_levels, case_ctrl[6:4], case_beats, case_boxes));
  endtask

  // Level sizes from the step table
  function automatic int level_step(input int level);
    case (level)
      0: return 4096;
      1: return 5120;
      2: return 6400;
      3: return 8000;
      4: return 10000;
      5: return 12500;
      6: return 15625;
      7: return 19531;
      8: return 24414;
      9: return 30518;
      10: return 38147;
      11: return 47684;
      default: return 59605;
    endcase
  endfunction

  function automatic int level_size(input int size, input int level);
    return (size - 1) * 4096 / level_step(level) + 1;
  endfunction

  // Count the windows of a frame, its levels with windows and its row ends
  task automatic count_windows(input int width, input int height, input int levels, output int windows,
                               output int scored_levels, output int row_ends);
    int columns;
    int rows;
    windows = 0;
    scored_levels = 0;
    row_ends = 0;
    for (int level = 0; level < levels; level++) begin
      columns = level_size(width, level) - 13;
      rows = level_size(height, level) - 13;
      if (columns < 1 || rows < 1) continue;
      windows += columns * rows;
      scored_levels++;
      row_ends += rows - 1;
    end
  endtask

  // Reset synchronizers as the specification places them, for the checks
  logic [1:0] core_sync = 2'b11;
  logic [1:0] periph_sync = 2'b11;
  bit core_armed = 1'b0;
  bit periph_armed = 1'b0;
  int core_falls = 0;
  int core_rises = 0;
  int periph_falls = 0;
  real core_reset_time = 0.0;
  real last_pclk_rise = 0.0;
  real last_progress = 0.0;

  always @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n};
    if (core_sync[1] && !core_sync[0]) begin
      core_falls++;
      core_reset_time = $realtime;
    end
    if (!core_sync[1] && core_sync[0]) core_rises++;
    if (!core_sync[1]) core_armed = 1'b1;
  end

  always @(posedge pclk) begin
    periph_sync <= {periph_sync[0], prst_n};
    if (periph_sync[1] && !periph_sync[0]) periph_falls++;
    if (!periph_sync[1]) periph_armed = 1'b1;
    last_pclk_rise = $realtime;
  end

  // Pixel stream driver
  int pix_mode = 0;
  int pix_sent = 0;
  int pix_gap_percent = 0;
  int pix_gap_left = 0;
  bit pix_pause = 1'b0;
  int pix_flip = -1;
  int pix_stalled = 0;

  function automatic bit pixel_gap();
    if (pix_gap_left > 0) begin
      pix_gap_left--;
      return 1'b1;
    end
    if (pix_gap_percent == 0 || pix_pick(100) >= pix_gap_percent) return 1'b0;
    pix_gap_left = (pix_pick(50) == 0) ? 20 + pix_pick(200) : pix_pick(6);
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (pix_tvalid && pix_tready && core_armed) begin
      pix_sent++;
      last_progress = $realtime;
    end
    pix_stalled = (pix_tvalid && !pix_tready) ? pix_stalled + 1 : 0;
    if (pix_mode == 0) begin
      pix_tvalid <= 1'b0;
    end else if (!pix_tvalid || pix_tready) begin
      if (pix_sent < case_beats && !pix_pause && !pixel_gap()) begin
        pix_tvalid <= 1'b1;
        pix_tdata <= beats[pix_sent][15:0];
        pix_tlast <= beats[pix_sent][16];
        pix_tuser <= beats[pix_sent][17] ^ (pix_sent == pix_flip);
      end else begin
        pix_tvalid <= 1'b0;
      end
    end
  end

  // Box stream sink and record checker; mode 1 compares with the case, mode 2 collects into found
  logic [63:0] found [0:MAX_BOXES-1];
  int box_mode = 0;
  int boxes_seen = 0;
  int box_ready_percent = 100;
  bit box_long_stalls = 1'b0;
  bit box_hold = 1'b0;
  int box_burst_left = 0;
  bit box_burst_ready = 1'b1;
  bit box_waiting = 1'b0;
  logic [63:0] box_waiting_data = 64'h0;

  // After a cascade fault, cycles counted from the forced edge and records first offered while it settles
  localparam int FAULT_SETTLE = 8;
  bit fault_quiet = 1'b0;
  int fault_cycles = 0;
  int fault_offers = 0;

  function automatic bit box_ready_next();
    if (box_ready_percent >= 100) return 1'b1;
    if (box_burst_left > 0) begin
      box_burst_left--;
      return box_burst_ready;
    end
    box_burst_ready = box_pick(100) < box_ready_percent;
    if (!box_burst_ready && box_long_stalls && box_pick(40) == 0) box_burst_left = 500 + box_pick(2500);
    else box_burst_left = box_pick(8);
    return box_burst_ready;
  endfunction

  function automatic void check_record(input logic [63:0] record);
    last_progress = $realtime;
    if (record[59:57] != 0 || record[47:41] != 0 || record[31:24] != 0 || record[63:60] > 12) begin
      fail($sformatf("record %0d %s has bits set outside its fields", boxes_seen, record_text(record)));
    end
    if (box_mode == 0) begin
      fail($sformatf("record %s sent while no frame runs", record_text(record)));
    end else if (box_mode == 1) begin
      if (boxes_seen >= case_boxes) begin
        fail($sformatf("case %s: record %0d %s is beyond the %0d expected", case_name, boxes_seen, record_text(record),
                       case_boxes));
      end else if (record !== boxes[boxes_seen]) begin
        fail($sformatf("case %s: record %0d mismatch: got %s, expected %s", case_name, boxes_seen, record_text(record),
                       record_text(boxes[boxes_seen])));
      end
    end else if (boxes_seen < MAX_BOXES) begin
      found[boxes_seen] = record;
    end
    boxes_seen++;
  endfunction

  // Outputs are judged only once the reset has acted
  always @(posedge clk) begin
    // Outputs held low while the core is in reset
    if (!core_sync[1] && core_armed) begin
      if (pix_tready) fail("pix_tready high while the core is in reset");
      if (box_tvalid) fail("box_tvalid high while the core is in reset");
    end

    // Offered record held until taken
    if (box_waiting && core_sync[1] && core_armed) begin
      if (!box_tvalid) fail($sformatf("record %s withdrawn before it was taken", record_text(box_waiting_data)));
      else if (box_tdata !== box_waiting_data) begin
        fail($sformatf("record changed from %s to %s while waiting", record_text(box_waiting_data), record_text(box_tdata)));
      end
    end

    // Idle after a fault: no beat taken, no new record offered
    if (fault_quiet && core_sync[1] && core_armed) begin
      fault_cycles++;
      if (fault_cycles <= FAULT_SETTLE) begin
        if (box_tvalid && !box_waiting) fault_offers++;
      end else begin
        if (pix_tready) fail($sformatf("pix_tready high %0d cycles after the fault", fault_cycles));
        if (box_tvalid && !box_waiting) begin
          fail($sformatf("record %s offered %0d cycles after the fault", record_text(box_tdata), fault_cycles));
        end
      end
    end
    box_waiting = box_tvalid && !box_tready;
    box_waiting_data = box_tdata;

    if (box_tvalid && box_tready && core_armed) check_record(box_tdata);
    box_tready <= !box_hold && box_ready_next();
  end

  // Register port master and checker
  bit access_open = 1'b0;
  bit access_write = 1'b0;
  real last_ack_time = 0.0;
  bit ack_before = 1'b0;
  bit periph_reset_before = 1'b1;
  logic [31:0] rdata_before = 32'h0;

  always @(negedge pclk) begin
    if (!periph_armed) begin
    end else if (!periph_sync[1]) begin
      if (reg_ack) fail("reg_ack high while the register port is in reset");
      if (irq) fail("irq high while the register port is in reset");
    end else begin
      if (reg_ack && !access_open) fail("reg_ack without an access in progress");
      if (reg_ack && ack_before) fail("reg_ack high for more than one pclk cycle");
      if (reg_ack && access_write && reg_rdata != 32'h0) fail($sformatf("write acknowledged with reg_rdata %08h", reg_rdata));
      if (!reg_ack && !periph_reset_before && reg_rdata !== rdata_before) begin
        fail($sformatf("reg_rdata changed from %08h to %08h between acknowledges", rdata_before, reg_rdata));
      end
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
    periph_reset_before = !periph_sync[1];
  end

  // Register port master, one process for every access so that its code stands once
  bit master_go = 1'b0;
  bit master_write = 1'b0;
  logic [9:0] master_address = 10'h0;
  logic [31:0] master_data = 32'h0;
  logic [31:0] master_read_data = 32'h0;
  int master_outcome = ACKED;
  int master_linger = 0;

  initial begin : register_master
    int falls;
    int rises;
    bit core_held;
    int cycles;
    forever begin
      wait (master_go);

      // Drive 1 ns after the edge, because a nonblocking assignment in this process would act at once
      @(posedge pclk);
      #1.0;
      reg_req = 1'b1;
      reg_we = master_write;
      reg_addr = master_address;
      reg_wdata = master_write ? master_data : main_pick(0);
      access_open = 1'b1;
      access_write = master_write;
      falls = periph_falls;
      rises = core_rises;
      core_held = !core_sync[1];
      master_read_data = 32'h0;
      master_outcome = TIMED_OUT;

      // Wait for the acknowledge; a register port reset abandons the access
      cycles = 0;
      while (cycles < 400) begin
        @(negedge pclk);
        if (reg_ack && periph_sync[1]) begin
          master_read_data = reg_rdata;
          master_outcome = ACKED;
          last_ack_time = $realtime;
          last_progress = $realtime;
          if (core_held && core_rises == rises) begin
            fail($sformatf("%s requested during a core reset was acknowledged before the reset ended",
                           register_name(master_address)));
          end
          break;
        end
        if (periph_falls != falls) begin
          master_outcome = ABANDONED;
          break;
        end
        cycles++;
      end

      // Keep the request up after its acknowledge when asked; the port must not take it again
      for (int i = 0; i < master_linger && master_outcome == ACKED; i++) begin
        @(negedge pclk);
        if (reg_ack) begin
          fail($sformatf("%s of %s acknowledged again while reg_req stayed high %0d cycles after its acknowledge",
                         access_text(master_write), register_name(master_address), i + 1));
        end
      end
      @(posedge pclk);
      #1.0;
      reg_req = 1'b0;
      access_open = 1'b0;
      if (master_outcome == TIMED_OUT) begin
        fail($sformatf("no reg_ack for the %s of %s within 400 pclk cycles", access_text(master_write),
                       register_name(master_address)));
      end
      master_go = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data, output logic [31:0] read_data,
                            output int outcome);
    master_write = write;
    master_address = address;
    master_data = data;
    master_go = 1'b1;
    wait (!master_go);
    read_data = master_read_data;
    outcome = master_outcome;
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int outcome;
    reg_access(1'b1, address, data, unused, outcome);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    int outcome;
    reg_access(1'b0, address, 32'h0, data, outcome);
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: %s reads %08h, expected %08h", what, register_name(address), data, expected));
    end
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status !== expected) fail($sformatf("%s: STATUS %s, expected %s", what, status_text(status), status_text(expected)));
  endtask

  // Check irq against the enable and the flags, after its synchronizer has settled
  task automatic expect_irq(input bit expected, input string what);
    repeat (8) @(posedge pclk);
    @(negedge pclk);
    if (irq !== expected) fail($sformatf("%s: irq is %0d, expected %0d", what, irq, expected));
  endtask

  // Waits with limits
  task automatic wait_beats(input int count, input int limit, input string what);
    int cycles;
    cycles = 0;
    while (pix_sent < count && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (pix_sent < count) fail($sformatf("%s: %0d of %0d beats taken after %0d cycles", what, pix_sent, count, limit));
  endtask

  task automatic wait_boxes(input int count, input int limit, input string what);
    int cycles;
    cycles = 0;
    while (boxes_seen < count && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (boxes_seen < count) fail($sformatf("%s: %0d of %0d records after %0d cycles", what, boxes_seen, count, limit));
  endtask

  task automatic pause_pixels();
    int cycles;
    @(negedge clk);
    pix_pause = 1'b1;
    cycles = 0;
    while (pix_tvalid && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    if (pix_tvalid) fail("the offered beat was not taken within 20000 cycles");
  endtask

  // Resets
  task automatic power_on();
    @(negedge clk);
    rst_n = 1'b0;
    prst_n = 1'b0;
    pix_mode = 0;
    box_mode = 0;
    repeat (6) @(negedge pclk);
    prst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge pclk);
  endtask

  // Wait for a clk falling edge at least 0.5 ns away from any pclk rising edge
  task automatic clk_fall_clear_of_pclk();
    do begin
      @(negedge clk);
    end while ($realtime - last_pclk_rise < 0.5 || last_pclk_rise + PCLK_PERIOD - $realtime < 0.5);
  endtask

  task automatic pulse_core(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_periph(input int length);
    @(negedge pclk);
    prst_n = 1'b0;
    repeat (length) @(negedge pclk);
    prst_n = 1'b1;
  endtask

  // Both resets fall together and each rises after its own length
  task automatic pulse_both(input int core_length, input int periph_length);
    clk_fall_clear_of_pclk();
    rst_n = 1'b0;
    prst_n = 1'b0;
    fork
      begin
        repeat (core_length) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (periph_length) @(negedge pclk);
        prst_n = 1'b1;
      end
    join
  endtask

  task automatic check_reset_values(input string what);
    logic [9:0] named [14];
    named = '{CTRL, STATUS, WIDTH, HEIGHT, SHIFT, THRESHOLD0, THRESHOLD0 + 1, THRESHOLD0 + 2, THRESHOLD0 + 3, SCORE_CYCLES,
              STAGE_EVALS, STAGE_PASSES, ROW_ENDS, 10'h005};
    foreach (named[i]) expect_read(named[i], 32'h0, what);
  endtask

  // Frames
  task automatic program_case(input bit with_weights);
    for (int i = 0; i < case_regs - 1; i++) begin
      if (with_weights || reg_list[i][47:32] < 16'h0100) reg_write(reg_list[i][41:32], reg_list[i][31:0]);
    end
    reg_write(STATUS, FLAGS);
  endtask

  task automatic start_frame(input int checking);
    @(negedge clk);
    pix_sent = 0;
    boxes_seen = 0;
    pix_pause = 1'b0;
    pix_mode = 1;
    box_mode = checking;
    repeat (24) @(negedge clk);
    if (pix_sent != 0) fail("pixel beat taken while the engine is idle");
    fault_quiet = 1'b0;
    reg_write(CTRL, case_ctrl | START);
    note($sformatf("case %s started", case_name));
  endtask

  // Poll STATUS until busy falls; a frame that takes no beat and sends no record for 400 us has stopped
  task automatic wait_frame_end(input string what);
    logic [31:0] status;
    real last_change;
    int beats_before;
    int boxes_before;
    last_change = $realtime;
    beats_before = pix_sent;
    boxes_before = boxes_seen;
    status = BUSY;
    while (status[0]) begin
      repeat (16) @(posedge pclk);
      reg_read(STATUS, status);
      if (pix_sent != beats_before || boxes_seen != boxes_before) begin
        last_change = $realtime;
        beats_before = pix_sent;
        boxes_before = boxes_seen;
      end else if (status[0] && $realtime - last_change > 400.0e3) begin
        fail($sformatf("%s: busy with no beat or record for 400 us, at %0d of %0d beats and %0d of %0d records", what, pix_sent,
                       case_beats, boxes_seen, case_boxes));
        finish_bench();
      end
    end
  endtask

  task automatic check_frame_end(input logic [31:0] extra_flags, input bit strict, input bit figures);
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] evaluations;
    logic [31:0] passes;
    logic [31:0] row_ends;
    logic [31:0] expected;
    longint overrun;
    longint exact;
    int windows;
    int scored_levels;
    int geometry_row_ends;
    if (pix_sent != case_beats) fail($sformatf("case %s: %0d of %0d beats taken", case_name, pix_sent, case_beats));
    if (boxes_seen != case_boxes) fail($sformatf("case %s: %0d records, expected %0d", case_name, boxes_seen, case_boxes));

    reg_read(STATUS, status);
    expected = expect_words[5] | extra_flags;
    if (status !== expected) begin
      fail($sformatf("case %s: STATUS %s, expected %s", case_name, status_text(status), status_text(expected)));
    end
    reg_read(SCORE_CYCLES, cycles);
    reg_read(STAGE_EVALS, evaluations);
    reg_read(STAGE_PASSES, passes);
    reg_read(ROW_ENDS, row_ends);
    if (evaluations !== expect_words[2]) fail($sformatf("case %s: STAGE_EVALS %0d, expected %0d", case_name, evaluations, expect_words[2]));
    if (passes !== expect_words[3]) fail($sformatf("case %s: STAGE_PASSES %0d, expected %0d", case_name, passes, expect_words[3]));
    if (row_ends !== expect_words[4]) fail($sformatf("case %s: ROW_ENDS %0d, expected %0d", case_name, row_ends, expect_words[4]));
    if (cycles < expect_words[15]) begin
      fail($sformatf("case %s: SCORE_CYCLES %0d below the lower bound %0d", case_name, cycles, expect_words[15]));
    end
    if (strict && cycles > expect_words[16]) begin
      fail($sformatf("case %s: SCORE_CYCLES %0d above the bound %0d", case_name, cycles, expect_words[16]));
    end

    // Hold SCORE_CYCLES to the cost model when nothing stalls
    // Each non-final pass starts one more evaluation, so the non-final passes are STAGE_EVALS less the windows.
    if (strict) begin
      count_windows(case_width, case_height, case_levels, windows, scored_levels, geometry_row_ends);
      exact = longint'(expect_words[15]) + 3 * (longint'(expect_words[2]) - windows) + 4 * scored_levels;
      if (cycles !== exact) begin
        fail($sformatf("case %s: SCORE_CYCLES %0d, the cost model gives %0d (%0d windows, %0d non-final passes, %0d levels with windows)",
                       case_name, cycles, exact, windows, longint'(expect_words[2]) - windows, scored_levels));
      end
    end
    overrun = longint'(cycles) - 14 * longint'(evaluations) - 6 * (longint'(passes) + longint'(row_ends));
    note($sformatf("case %s: %0d records, STATUS %08h, SCORE_CYCLES %0d, STAGE_EVALS %0d, STAGE_PASSES %0d, ROW_ENDS %0d, overrun %0d",
                   case_name, boxes_seen, status, cycles, evaluations, passes, row_ends, overrun));
    if (figures && !finished) begin
      $display("FIGURE scoring_cycles %0d", cycles);
      $display("FIGURE stage_evaluations %0d", evaluations);
      $display("FIGURE stage_passes %0d", passes);
      $display("FIGURE row_ends %0d", row_ends);
    end
    expect_read(CTRL, case_ctrl, "after the frame");
    expect_irq(case_ctrl[8] && |status[5:1], $sformatf("case %s: after the frame", case_name));
  endtask

  task automatic run_case(input string name, input int gap_percent, input int ready_percent, input bit long_stalls);
    load_case(name);
    power_on();
    program_case(1'b1);
    pix_gap_percent = gap_percent;
    box_ready_percent = ready_percent;
    box_long_stalls = long_stalls;
    start_frame(1);
    wait_frame_end(name);
    check_frame_end(32'h0, gap_percent == 0 && ready_percent >= 100, name == "workload");
  endtask

  // Cases checked against the model; the workload runs with no gaps and no stalls and gives the throughput figures
  task automatic test_cases();
    string names [$];
    int gaps [$];
    int readies [$];
    case (test_name)
      "workload": begin
        names = '{"workload"};
        gaps = '{0};
        readies = '{100};
      end
      "pyramid": begin
        names = '{"pyramid"};
        gaps = '{10};
        readies = '{90};
      end
      "malformed": begin
        names = '{"malformed"};
        gaps = '{5};
        readies = '{85};
      end
      "saturate", "odd", "ties": begin
        names = '{test_name};
        gaps = '{10};
        readies = '{75};
      end
      "corner_cases": begin
        names = '{"saturate", "odd", "ties"};
        gaps = '{10, 10, 10};
        readies = '{75, 75, 75};
      end
      "small": begin
        names = '{"small", "wide"};
        gaps = '{10, 5};
        readies = '{80, 90};
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    foreach (names[i]) run_case(names[i], gaps[i], readies[i], 1'b0);
    if (test_name == "small") test_level_equivalence();
  endtask

  // Level equivalence, as a level's records depend only on its scaled image
  logic [7:0] source_image [0:239][0:319];

  function automatic int scaled_pixel(input int width, input int height, input int level, input int x, input int y);
    int step;
    int ix;
    int iy;
    int jx;
    int jy;
    int fx;
    int fy;
    int top;
    int bottom;
    step = level_step(level);
    ix = (x * step) >> 12;
    fx = ((x * step) >> 4) & 255;
    jx = (ix + 1 < width) ? ix + 1 : width - 1;
    iy = (y * step) >> 12;
    fy = ((y * step) >> 4) & 255;
    jy = (iy + 1 < height) ? iy + 1 : height - 1;
    top = (source_image[iy][ix] * (256 - fx) + source_image[iy][jx] * fx + 128) >> 8;
    bottom = (source_image[jy][ix] * (256 - fx) + source_image[jy][jx] * fx + 128) >> 8;
    return (top * (256 - fy) + bottom * fy + 128) >> 8;
  endfunction

  // Send the source image once for each level, with every window passing its one stage, and collect the records
  task automatic equivalence_frame(input string name, input int width, input int height, input int levels);
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] evaluations;
    logic [31:0] passes;
    logic [31:0] row_ends;
    logic [63:0] record;
    logic [63:0] previous;
    int windows;
    int scored_levels;
    int expected_row_ends;
    int index;

    // Fill the beats
    index = 0;
    for (int level = 0; level < levels; level++) begin
      for (int y = 0; y < height; y++) begin
        for (int beat = 0; beat < width / 2; beat++) begin
          beats[index] = {y == 0 && beat == 0, beat == width / 2 - 1, source_image[y][2 * beat + 1], source_image[y][2 * beat]};
          index++;
        end
      end
    end
    case_name = name;
    case_beats = index;
    case_boxes = 0;
    case_width = width;
    case_height = height;
    case_levels = levels;
    case_ctrl = levels | 32'h0000_0010;

    // Run the frame without gaps or stalls
    reg_write(WIDTH, width);
    reg_write(HEIGHT, height);
    reg_write(STATUS, FLAGS);
    pix_gap_percent = 0;
    box_ready_percent = 100;
    box_long_stalls = 1'b0;
    start_frame(2);
    wait_frame_end(name);

    // Check the counts against the geometry
    count_windows(width, height, levels, windows, scored_levels, expected_row_ends);
    if (pix_sent != case_beats) fail($sformatf("%s: %0d of %0d beats taken", name, pix_sent, case_beats));
    reg_read(STATUS, status);
    if (status !== (FRAME_DONE | (boxes_seen << 16))) begin
      fail($sformatf("%s: STATUS %s after %0d records", name, status_text(status), boxes_seen));
    end
    reg_read(SCORE_CYCLES, cycles);
    reg_read(STAGE_EVALS, evaluations);
    reg_read(STAGE_PASSES, passes);
    reg_read(ROW_ENDS, row_ends);
    if (evaluations != windows || passes != windows || row_ends != expected_row_ends) begin
      fail($sformatf("%s: STAGE_EVALS %0d, STAGE_PASSES %0d, ROW_ENDS %0d, expected %0d, %0d and %0d", name, evaluations, passes,
                     row_ends, windows, windows, expected_row_ends));
    end
    if (cycles < 14 * windows) fail($sformatf("%s: SCORE_CYCLES %0d below %0d", name, cycles, 14 * windows));

    // Check that records leave level by level in raster order, each inside its level
    for (int i = 0; i < boxes_seen && i < MAX_BOXES; i++) begin
      record = found[i];
      if (record[63:60] >= levels || record[56:48] > level_size(width, record[63:60]) - 14
          || record[40:32] > level_size(height, record[63:60]) - 14) begin
        fail($sformatf("%s: record %0d %s lies outside its level", name, i, record_text(record)));
      end
      if (i > 0 && {record[63:60], record[40:32], record[56:48]} <= {previous[63:60], previous[40:32], previous[56:48]}) begin
        fail($sformatf("%s: record %0d %s does not follow %s", name, i, record_text(record), record_text(previous)));
      end
      previous = record;
    end
    note($sformatf("%s: %0d beats, %0d records, %0d windows, SCORE_CYCLES %0d", name, pix_sent, boxes_seen, windows, cycles));
  endtask

  // Level 5 of a 178x41 frame ends its rows at beat 86 of 89, and its next column would fall exactly on source column 177.
  // The same scaled image sent as a 58x14 frame must give the same records at level 0.
  task automatic test_level_equivalence();
    logic [63:0] level_records [$];
    int width;
    int height;
    width = level_size(178, 5);
    height = level_size(41, 5);
    power_on();
    for (int y = 0; y < 41; y++) begin
      for (int x = 0; x < 178; x++) source_image[y][x] = main_pick(256);
    end
    for (int word = 0; word < 56; word++) reg_write(WEIGHT0 + word, main_pick(0) & weight_mask(word));
    reg_write(THRESHOLD0, 32'h0080_0000);
    reg_write(SHIFT, 32'd8);

    equivalence_frame("level5", 178, 41, 6);
    for (int i = 0; i < boxes_seen && i < MAX_BOXES; i++) begin
      if (found[i][63:60] == 5) level_records.push_back(found[i]);
    end

    // Send level 5 as the source of a one-level frame
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) source_image[y][x] = 8'(scaled_pixel(178, 41, 5, x, y));
    end
    equivalence_frame("level5 as level 0", width, height, 1);
    if (boxes_seen != level_records.size()) begin
      fail($sformatf("level equivalence: level 5 of 178x41 gave %0d records, the %0dx%0d frame %0d", level_records.size(), width,
                     height, boxes_seen));
    end
    for (int i = 0; i < boxes_seen && i < level_records.size(); i++) begin
      if (found[i][59:0] !== level_records[i][59:0]) begin
        fail($sformatf("level equivalence: record %0d is %s at level 5 and %s from the scaled image", i,
                       record_text(level_records[i]), record_text(found[i])));
      end
    end
    note($sformatf("level equivalence: %0d records of level 5 match the %0dx%0d frame", level_records.size(), width, height));
  endtask

  // Output back-pressure: a full queue, random stalls and long stalls across every level end
  task automatic test_stalls();
    int level_first [16];
    int held;
    int limit;
    load_case("stalls");
    power_on();
    program_case(1'b1);
    pix_gap_percent = 5;
    box_ready_percent = 100;
    box_hold = 1'b1;

    // Find where each level's records begin
    for (int level = 0; level < 16; level++) level_first[level] = case_boxes;
    for (int i = case_boxes - 1; i >= 0; i--) level_first[boxes[i][63:60]] = i;
    for (int level = 14; level >= 0; level--) begin
      if (level_first[level] > level_first[level + 1]) level_first[level] = level_first[level + 1];
    end

    start_frame(1);

    // Hold box_tready low until the stall has reached the pixel input
    held = 0;
    while (held < 120000 && pix_stalled < 4000 && pix_sent < case_beats) begin
      @(negedge clk);
      held++;
    end
    note($sformatf("stalls: box_tready held low for %0d cycles, pixel input stalled for %0d cycles at beat %0d of %0d", held,
                   pix_stalled, pix_sent, case_beats));
    if (pix_stalled < 4000 && level_first[1] > 16) begin
      fail("stalls: box_tready low did not stop the pixel input although level 0 has more records than the queues hold");
    end
    if (boxes_seen != 0) fail("stalls: a record was taken while box_tready was low");

    // Random stalls, and a long one around the end of each level that has records
    @(negedge clk);
    box_hold = 1'b0;
    box_ready_percent = 60;
    box_long_stalls = 1'b1;
    for (int level = 0; level + 1 < case_levels; level++) begin
      if (level_first[level + 1] == level_first[level]) continue;
      limit = level_first[level + 1] - 3;
      if (limit < level_first[level]) limit = level_first[level];
      wait_boxes(limit, 400000, $sformatf("stalls: level %0d", level));
      @(negedge clk);
      box_hold = 1'b1;

      // Count the records taken before the hold reaches box_tready, one edge later
      @(negedge clk);
      held = boxes_seen;
      repeat (5999) @(negedge clk);
      box_hold = 1'b0;
      note($sformatf("stalls: box_tready held low for 6000 cycles, requested with %0d and applied with %0d of level %0d's records to come",
                     level_first[level + 1] - limit, level_first[level + 1] - held, level));
    end
    wait_frame_end("stalls");
    check_frame_end(32'h0, 1'b0, 1'b0);
  endtask

  // Configuration during a frame: every write rejected with access_error, weight reads zero
  task automatic config_write(input logic [9:0] address, input logic [31:0] value, input string what);
    logic [31:0] status;
    reg_write(address, value);
    reg_read(STATUS, status);
    if (!status[0]) begin
      fail($sformatf("config: the frame ended before the %s write, so the test is void", what));
      return;
    end
    if (!status[2]) fail($sformatf("config: %s written during a frame did not set access_error", what));
    if (status[3]) fail($sformatf("config: %s written during a frame set config_error", what));
    reg_write(STATUS, ACCESS_ERROR);
    reg_read(STATUS, status);
    if (status[2]) fail("config: access_error not cleared by writing 1");
  endtask

  task automatic test_config();
    logic [31:0] data;
    logic [31:0] status;
    int index;
    load_case("workload");
    power_on();
    program_case(1'b1);
    pix_gap_percent = 5;
    box_ready_percent = 80;
    start_frame(1);
    wait_beats(case_beats / 4, 200000, "config");

    // Reads of the configuration return its values
    foreach (case_config[address]) begin
      if (register_mask(address) != 0 && address != CTRL) expect_read(address, case_config[address] & register_mask(address), "config: during the frame");
    end
    expect_read(CTRL, case_ctrl, "config: during the frame");
    reg_read(STATUS, status);
    if (status[2] || !status[0]) fail($sformatf("config: STATUS %s after reads during the frame", status_text(status)));

    // Writes of every field, and start
    config_write(CTRL, ~case_ctrl & 32'h0000_017F, "CTRL levels, stages and irq_enable");
    config_write(CTRL, case_ctrl | START, "CTRL start");
    config_write(CTRL, 32'h8000_0011, "CTRL start with one level and one stage");
    config_write(WIDTH, ~case_config[WIDTH] & 32'h0000_01FE, "WIDTH");
    config_write(HEIGHT, ~case_config[HEIGHT] & 32'h0000_00FF, "HEIGHT");
    config_write(SHIFT, ~case_config[SHIFT] & 32'h0000_000F, "SHIFT");
    for (int s = 0; s < 4; s++) begin
      config_write(THRESHOLD0 + s, ~case_config[THRESHOLD0 + s], $sformatf("THRESHOLD%0d", s));
    end
    config_write(WEIGHT0, ~case_weights[0], "WEIGHT[0]");
    config_write(WEIGHT0 + WEIGHT_WORDS - 1, ~case_weights[WEIGHT_WORDS - 1], "WEIGHT[223]");

    // Weight reads return zero and set access_error
    for (int i = 0; i < 3; i++) begin
      index = (i == 0) ? 0 : (i == 1) ? 1 + main_pick(WEIGHT_WORDS - 2) : WEIGHT_WORDS - 1;
      reg_read(WEIGHT0 + index, data);
      if (data != 32'h0) fail($sformatf("config: WEIGHT[%0d] read during a frame returned %08h", index, data));
      reg_read(STATUS, status);
      if (!status[2]) fail($sformatf("config: WEIGHT[%0d] read during a frame did not set access_error", index));
      if (!status[0]) fail("config: the frame ended during the weight reads, so the test is void");
      reg_write(STATUS, ACCESS_ERROR);
    end
    note($sformatf("config: every field written during the frame at beat %0d of %0d", pix_sent, case_beats));

    wait_frame_end("config");
    check_frame_end(32'h0, 1'b0, 1'b0);

    // The registers kept their values
    foreach (case_config[address]) begin
      if (register_mask(address) != 0) expect_read(address, case_config[address] & register_mask(address), "config: after the frame");
    end
    for (int i = 0; i < WEIGHT_WORDS; i++) begin
      expect_read(WEIGHT0 + i, case_weights[i] & weight_mask(i), "config: after the frame");
    end
  endtask

  // Register port: reset values, masks, unmapped addresses, weights, illegal starts, flags and irq
  task automatic illegal_start(input logic [9:0] address, input logic [31:0] value, input string what);
    logic [31:0] status;
    reg_write(WIDTH, 32'd16);
    reg_write(HEIGHT, 32'd14);
    reg_write(CTRL, 32'h0000_0011);
    reg_write(address, value);
    reg_write(CTRL, (address == CTRL ? value : 32'h0000_0011) | START);
    reg_read(STATUS, status);
    if (status[0] || !status[3]) fail($sformatf("regs: start with %s: STATUS %s, expected config_error and not busy", what, status_text(status)));
    expect_read(CTRL, (address == CTRL ? value : 32'h0000_0011) & register_mask(CTRL), $sformatf("regs: start with %s", what));
    repeat (24) @(negedge clk);
    if (pix_sent != 0) fail($sformatf("regs: start with %s: pixel beat taken", what));
    reg_write(STATUS, CONFIG_ERROR);
    expect_status(32'h0, $sformatf("regs: after clearing config_error from %s", what));
  endtask

  // The clear lands a cycle earlier or later from one request to the next as the clock phase moves, so only a flag
  // set well after the clear is judged; the pattern around the crossover is printed
  task automatic stream_error_sweep();
    logic [31:0] status;
    bit seen [32];
    string pattern;
    pause_pixels();
    for (int offset = 0; offset < 32; offset++) begin
      fork
        reg_write(STATUS, STREAM_ERROR);
        begin
          @(posedge reg_req);
          repeat (offset + 1) @(negedge clk);
          pix_flip = pix_sent;
          pix_pause = 1'b0;
          @(negedge clk);
          pix_pause = 1'b1;
          wait_beats(pix_flip + 1, 20000, "regs: stream_error sweep");
        end
      join
      reg_read(STATUS, status);
      seen[offset] = status[4];
      reg_write(STATUS, STREAM_ERROR);
      reg_read(STATUS, status);
      if (status[4]) fail("regs: stream_error not cleared by writing 1");
    end
    pix_flip = -1;
    pattern = "";
    for (int offset = 0; offset < 32; offset++) begin
      pattern = {pattern, seen[offset] ? "1" : "0"};
      if (offset >= 10 && !seen[offset]) fail($sformatf("regs: stream_error set %0d cycles after its clear was requested was lost", offset));
    end
    note($sformatf("regs: stream_error after a clear with a bad beat 0 to 31 cycles after the request: %s", pattern));
    @(negedge clk);
    pix_pause = 1'b0;
  endtask

  task automatic test_regs();
    logic [9:0] writable [8];
    logic [9:0] unmapped [20];
    logic [31:0] values [8];
    logic [31:0] pattern;
    logic [31:0] weights [WEIGHT_WORDS];
    writable = '{CTRL, WIDTH, HEIGHT, SHIFT, THRESHOLD0, THRESHOLD0 + 1, THRESHOLD0 + 2, THRESHOLD0 + 3};
    unmapped = '{10'h005, 10'h006, 10'h007, 10'h00C, 10'h00D, 10'h00E, 10'h00F, 10'h014, 10'h01F, 10'h020, 10'h055, 10'h080,
                 10'h0FF, 10'h1E0, 10'h1E3, 10'h1FF, 10'h200, 10'h2AA, 10'h355, 10'h3FF};
    load_case("regfile");
    power_on();
    check_reset_values("regs: after reset");
    expect_irq(1'b0, "regs: after reset");

    // Write and read back each register with distinct values
    for (int round = 0; round < 6; round++) begin
      pattern = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'h0 : (round == 2) ? 32'hA5A5_A5A5 : (round == 3) ? 32'h5A5A_5A5A : main_pick(0);
      foreach (writable[i]) begin
        values[i] = (round < 2) ? pattern : pattern ^ (32'h0101_0101 * i);
        if (writable[i] == CTRL) values[i] = values[i] & ~START;
        reg_write(writable[i], values[i]);
      end
      foreach (writable[i]) expect_read(writable[i], values[i] & register_mask(writable[i]), "regs: read-back");
    end
    expect_status(32'h0, "regs: after the read-back");

    // Read-only registers and STATUS keep their values
    reg_write(STATUS, 32'hFFFF_FFFF);
    expect_status(32'h0, "regs: STATUS written with ones while idle");
    for (int i = 0; i < 4; i++) begin
      reg_write(SCORE_CYCLES + i, 32'hFFFF_FFFF);
      expect_read(SCORE_CYCLES + i, 32'h0, "regs: counter written");
    end
    reg_write(STATUS, FLAGS);

    // Unmapped addresses read zero and ignore writes without an error
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      expect_read(unmapped[i], 32'h0, "regs: unmapped");
    end
    for (int i = 0; i < 6; i++) begin
      logic [9:0] address;
      address = (i < 3) ? 10'h020 + main_pick(10'h0E0) : 10'h1E0 + main_pick(10'h220);
      reg_write(address, main_pick(0));
      expect_read(address, 32'h0, "regs: unmapped");
    end
    expect_status(32'h0, "regs: after unmapped accesses");

    // Every weight word, twice
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < WEIGHT_WORDS; i++) begin
        weights[i] = (round == 0) ? main_pick(0) : ~weights[i];
        reg_write(WEIGHT0 + i, weights[i]);
      end
      for (int i = 0; i < WEIGHT_WORDS; i++) expect_read(WEIGHT0 + i, weights[i] & weight_mask(i), "regs: weight read-back");
      expect_read(10'h1E0, 32'h0, "regs: after the weights");
    end
    expect_status(32'h0, "regs: after the weights");
    note("regs: reset values, read-back, unmapped addresses and 224 weight words checked");

    // Requests held high after their acknowledge are taken once
    master_linger = 20;
    reg_write(THRESHOLD0 + 2, 32'h0012_ABCD);
    expect_read(THRESHOLD0 + 2, 32'h0012_ABCD, "regs: write held after its acknowledge");
    reg_write(STATUS, FLAGS);
    master_linger = 0;
    expect_status(32'h0, "regs: after accesses held past their acknowledge");
    note("regs: a write, a read and a STATUS write held 20 cycles past their acknowledges");

    // Illegal starts
    @(negedge clk);
    pix_sent = 0;
    pix_mode = 1;
    illegal_start(WIDTH, 32'd12, "width 12");
    illegal_start(WIDTH, 32'd15, "odd width 15");
    illegal_start(WIDTH, 32'd322, "width 322");
    illegal_start(WIDTH, 32'd0, "width 0");
    illegal_start(HEIGHT, 32'd13, "height 13");
    illegal_start(HEIGHT, 32'd241, "height 241");
    illegal_start(HEIGHT, 32'd0, "height 0");
    illegal_start(CTRL, 32'h0000_0010, "0 levels");
    illegal_start(CTRL, 32'h0000_001E, "14 levels");
    illegal_start(CTRL, 32'h0000_001F, "15 levels");
    illegal_start(CTRL, 32'h0000_0001, "0 stages");
    illegal_start(CTRL, 32'h0000_0051, "5 stages");
    illegal_start(CTRL, 32'h0000_0071, "7 stages");
    note("regs: 13 illegal starts rejected");

    // Frame with irq disabled: access_error, the stream_error sweep, frame_done
    program_case(1'b1);
    case_ctrl = case_ctrl & ~IRQ_ENABLE;
    pix_gap_percent = 0;
    box_ready_percent = 100;
    start_frame(1);
    wait_beats(24, 20000, "regs");
    pause_pixels();
    reg_write(WIDTH, 32'd20);
    stream_error_sweep();
    wait_frame_end("regs");
    check_frame_end(ACCESS_ERROR, 1'b0, 1'b0);
    expect_read(WIDTH, case_config[WIDTH], "regs: after the frame");

    // Each flag raises irq once enabled, and write 1 clears only that flag
    reg_write(CTRL, case_ctrl | IRQ_ENABLE);
    expect_irq(1'b1, "regs: frame_done and access_error with irq_enable");
    reg_write(STATUS, 32'h0);
    expect_status(FRAME_DONE | ACCESS_ERROR | (expect_words[5] & 32'hFFFF_0000), "regs: after writing zeros to STATUS");
    reg_write(STATUS, ACCESS_ERROR | STREAM_ERROR | CONFIG_ERROR);
    expect_status(FRAME_DONE | (expect_words[5] & 32'hFFFF_0000), "regs: after clearing access_error");
    expect_irq(1'b1, "regs: frame_done alone");
    reg_write(STATUS, FRAME_DONE);
    expect_irq(1'b0, "regs: all flags clear");
    expect_status(expect_words[5] & 32'hFFFF_0000, "regs: after clearing frame_done");
    reg_write(CTRL, 32'h0000_0100 | START);
    expect_irq(1'b1, "regs: config_error alone");
    reg_write(STATUS, CONFIG_ERROR);
    expect_irq(1'b0, "regs: config_error cleared");

    // Frame with irq enabled: access_error and stream_error alone
    case_ctrl = case_ctrl | IRQ_ENABLE;
    start_frame(1);
    wait_beats(24, 20000, "regs");
    pause_pixels();
    expect_irq(1'b0, "regs: busy alone");
    reg_write(SHIFT, 32'h5);
    expect_irq(1'b1, "regs: access_error alone");
    reg_write(STATUS, ACCESS_ERROR);
    expect_irq(1'b0, "regs: access_error cleared");
    @(negedge clk);
    pix_flip = pix_sent;
    pix_pause = 1'b0;
    @(negedge clk);
    pix_pause = 1'b1;
    expect_irq(1'b1, "regs: stream_error alone");
    reg_write(STATUS, STREAM_ERROR);
    expect_irq(1'b0, "regs: stream_error cleared");
    @(negedge clk);
    pix_flip = -1;
    pix_pause = 1'b0;
    wait_frame_end("regs");
    check_frame_end(32'h0, 1'b0, 1'b0);
    expect_irq(1'b1, "regs: frame_done alone");
  endtask

  // Resets: weights the bench has written, for the final read-back
  logic [31:0] weight_shadow [WEIGHT_WORDS];

  function automatic logic [31:0] nonzero_pick(input logic [31:0] mask, input logic [31:0] other);
    logic [31:0] value;
    do value = main_pick(0) & mask; while (value == 0 || value == other);
    return value;
  endfunction

  int trials_early = 0;
  int trials_middle = 0;
  int trials_late = 0;
  int trials_abandoned = 0;

  // One access met by one reset, asserted a given number of cycles after the request
  task automatic reset_trial(input int kind, input bit write, input bit weight, input int offset, input bit minimum);
    logic [9:0] address;
    logic [31:0] mask;
    logic [31:0] prior;
    logic [31:0] value;
    logic [31:0] sentinel;
    logic [31:0] data;
    logic [31:0] final_value;
    logic [31:0] after_reset;
    int index;
    int outcome;
    int core_length;
    int periph_length;
    int falls;
    real ack_time;
    real effect_time;
    string what;

    core_length = minimum ? 4 : 4 + main_pick(6);
    periph_length = minimum ? 4 : 4 + main_pick(4);
    index = main_pick(WEIGHT_WORDS);
    address = weight ? WEIGHT0 + index : THRESHOLD0 + main_pick(4);
    mask = weight ? weight_mask(index) : 32'h00FF_FFFF;
    prior = nonzero_pick(mask, 0);
    value = nonzero_pick(mask, prior);
    sentinel = 2 + 2 * main_pick(159);
    what = $sformatf("%s reset %0d cycles into a %s of %s", reset_text(kind),
                     offset, access_text(write), register_name(address));

    reg_write(WIDTH, sentinel);
    reg_write(address, prior);
    if (weight) weight_shadow[index] = prior;
    falls = core_falls;

    fork
      reg_access(write, address, value, data, outcome);
      begin
        @(posedge reg_req);
        case (kind)
          CORE: begin
            repeat (offset) @(negedge clk);
            pulse_core(core_length);
          end
          PERIPH: begin
            repeat (offset) @(negedge pclk);
            pulse_periph(periph_length);
          end
          default: begin
            repeat (offset) @(negedge pclk);
            pulse_both(core_length, periph_length);
          end
        endcase
      end
    join
    ack_time = last_ack_time;
    effect_time = (core_falls != falls) ? core_reset_time : 1.0e12;
    if (outcome != ACKED) trials_abandoned++;
    else if (ack_time < effect_time - clk_period) trials_early++;
    else if (ack_time > effect_time + 4 * PCLK_PERIOD) trials_late++;
    else trials_middle++;

    // Read data: the value before the reset, or after it, never a mix
    after_reset = (kind == PERIPH || weight) ? prior : 32'h0;
    if (outcome == ACKED && !write) begin
      if (kind == PERIPH && data !== prior) fail($sformatf("%s: read %08h, expected %08h", what, data, prior));
      if (kind != PERIPH) begin
        if (ack_time < effect_time - clk_period) begin
          if (data !== prior) fail($sformatf("%s: read %08h before the reset acted, expected %08h", what, data, prior));
        end else if (ack_time > effect_time + 4 * PCLK_PERIOD) begin
          if (data !== after_reset) fail($sformatf("%s: read %08h after the reset, expected %08h", what, data, after_reset));
        end else if (data !== prior && data !== after_reset) begin
          fail($sformatf("%s: read %08h, expected %08h or %08h", what, data, prior, after_reset));
        end
      end
    end
    if (kind == CORE && outcome != ACKED) fail($sformatf("%s: the access was not acknowledged", what));

    // First access after the reset: a register that the trial did not touch
    expect_read(WIDTH, kind == PERIPH ? sentinel : 32'h0, $sformatf("%s: first access after", what));

    // Effect of the access
    reg_read(address, final_value);
    if (!write) begin
      if (final_value !== after_reset) fail($sformatf("%s: %s holds %08h, expected %08h", what, register_name(address), final_value, after_reset));
    end else if (kind == CORE && weight) begin
      if (final_value !== value) fail($sformatf("%s: weight holds %08h, expected the written %08h", what, final_value, value));
    end else if (kind == CORE) begin
      if (ack_time < effect_time - clk_period) begin
        if (final_value !== 32'h0) fail($sformatf("%s: acknowledged before the reset, then holds %08h: written twice", what, final_value));
      end else if (ack_time > effect_time + 4 * PCLK_PERIOD) begin
        if (final_value !== value) fail($sformatf("%s: acknowledged after the reset but holds %08h, expected %08h: write lost", what,
                                                  final_value, value));
      end else if (final_value !== value && final_value !== 32'h0) begin
        fail($sformatf("%s: holds %08h, expected %08h or 0", what, final_value, value));
      end
    end else if (outcome == ACKED && kind == PERIPH) begin
      if (final_value !== value) fail($sformatf("%s: acknowledged but holds %08h, expected %08h", what, final_value, value));
    end else begin
      if (kind == BOTH && !weight) prior = 32'h0;
      if (final_value !== prior && final_value !== value) begin
        fail($sformatf("%s: holds %08h, expected %08h or %08h", what, final_value, prior, value));
      end
    end
    if (weight) weight_shadow[index] = final_value;
  endtask

  task automatic random_registers();
    logic [31:0] values [5];
    foreach (values[i]) values[i] = main_pick(0) & (i < 4 ? 32'h00FF_FFFF : 32'h0000_000F);

    // Negative thresholds, so that records flow when the reset comes
    for (int s = 0; s < 4; s++) values[s][23] = 1'b1;
    for (int s = 0; s < 4; s++) reg_write(THRESHOLD0 + s, values[s]);
    reg_write(SHIFT, values[4]);
    note($sformatf("resets: random thresholds %06h %06h %06h %06h, shift %0d", values[0], values[1], values[2], values[3], values[4]));
  endtask

  task automatic test_resets();
    bit minimum;
    bit random_state;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] threshold;
    int outcome;
    int length;
    int offset;
    minimum = (seed % 2) == 1;
    random_state = !minimum;
    if (minimum) note("resets: minimum reset lengths, register state from the case");
    else note("resets: random reset lengths, random register state");
    load_case("stalls");
    power_on();
    check_reset_values("resets: after power-on");
    program_case(1'b1);
    foreach (weight_shadow[i]) weight_shadow[i] = case_weights[i] & weight_mask(i);
    pix_gap_percent = 10;
    box_ready_percent = 70;
    box_long_stalls = 1'b0;

    // Register port reset alone during a frame and an access; the frame runs on
    start_frame(1);
    wait_boxes(3, 100000, "resets: before the register port reset");
    length = minimum ? 4 : 4 + main_pick(12);
    offset = 1 + main_pick(5);
    fork
      reg_access(1'b0, THRESHOLD0 + 1, 32'h0, data, outcome);
      begin
        @(posedge reg_req);
        repeat (offset) @(negedge pclk);
        pulse_periph(length);
      end
    join
    if (outcome == ACKED && data !== (case_config[THRESHOLD0 + 1] & 32'h00FF_FFFF)) begin
      fail($sformatf("resets: read met by the register port reset returned %08h", data));
    end
    note($sformatf("resets: register port reset of %0d cycles, %0d cycles into a read (%s), at record %0d", length, offset,
                   outcome_text(outcome), boxes_seen));
    expect_read(CTRL, case_ctrl, "resets: first access after the register port reset");
    reg_read(STATUS, status);
    if (!status[0] && boxes_seen < case_boxes) fail("resets: the register port reset stopped the frame");
    wait_frame_end("resets");
    check_frame_end(32'h0, 1'b0, 1'b0);

    // Core reset alone during a frame and an access
    if (random_state) random_registers();
    reg_read(THRESHOLD0 + 2, threshold);
    reg_write(STATUS, FLAGS);
    start_frame(random_state ? 2 : 1);
    if (!random_state) wait_boxes(2, 100000, "resets: before the core reset");
    wait_beats(case_beats / 3, 100000, "resets: before the core reset");
    length = minimum ? 4 : 4 + main_pick(30);
    offset = main_pick(20);
    fork
      reg_access(1'b0, THRESHOLD0 + 2, 32'h0, data, outcome);
      begin
        @(posedge reg_req);
        repeat (offset) @(negedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        pix_mode = 0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        box_mode = 0;
      end
    join
    if (outcome != ACKED) fail("resets: a core reset left a read unacknowledged");
    if (data !== threshold && data !== 32'h0) fail($sformatf("resets: read met by the core reset returned %08h, expected %08h or 0",
                                                             data, threshold));
    note($sformatf("resets: core reset of %0d cycles, %0d cycles into a read, at beat %0d and record %0d", length, offset, pix_sent,
                   boxes_seen));
    check_reset_values("resets: after the core reset");

    // The weights survived, so a frame runs without reloading them
    program_case(1'b0);
    box_ready_percent = 70;
    start_frame(1);
    wait_frame_end("resets");
    check_frame_end(32'h0, 1'b0, 1'b0);

    // Core reset while idle, then an access in the first pclk cycle after it
    reg_write(THRESHOLD0, 32'h00A5_5A5A);
    pulse_core(minimum ? 4 : 4 + main_pick(8));
    reg_write(THRESHOLD0 + 1, 32'h0012_3456);
    expect_read(THRESHOLD0, 32'h0, "resets: after an idle core reset");
    expect_read(THRESHOLD0 + 1, 32'h0012_3456, "resets: write in the first cycle after a core reset");

    // Accesses that start while the core is held in reset complete once it ends
    for (int write = 0; write < 2; write++) begin
      @(negedge clk);
      rst_n = 1'b0;
      while (core_sync[1]) @(negedge clk);
      fork
        reg_access(write[0], WIDTH, 32'd48, data, outcome);
        begin
          repeat (60) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      if (outcome != ACKED) fail("resets: an access made during a core reset was not acknowledged after it");
      if (!write[0] && data !== 32'h0) fail($sformatf("resets: WIDTH read during a core reset returned %08h", data));
    end
    expect_read(WIDTH, 32'd48, "resets: write made during a core reset");

    // Register port reset while idle, then an access in its first cycle after
    pulse_periph(minimum ? 4 : 4 + main_pick(8));
    expect_read(WIDTH, 32'd48, "resets: first access after an idle register port reset");

    // Both resets during a frame
    program_case(1'b0);
    if (random_state) random_registers();
    reg_write(STATUS, FLAGS);
    start_frame(random_state ? 2 : 1);
    if (!random_state) wait_boxes(1, 100000, "resets: before both resets");
    wait_beats(case_beats / 2, 100000, "resets: before both resets");
    fork
      reg_access(1'b0, CTRL, 32'h0, data, outcome);
      begin
        @(posedge reg_req);
        repeat (1 + main_pick(4)) @(negedge pclk);
        fork
          pulse_both(minimum ? 4 : 4 + main_pick(20), minimum ? 4 : 4 + main_pick(8));
          begin
            @(negedge clk);
            pix_mode = 0;
          end
        join
        repeat (3) @(negedge clk);
        box_mode = 0;
      end
    join
    if (outcome == ACKED && data !== case_ctrl) fail($sformatf("resets: CTRL read met by both resets returned %08h", data));
    note($sformatf("resets: both resets at beat %0d and record %0d, read %s", pix_sent, boxes_seen,
                   outcome_text(outcome)));
    check_reset_values("resets: after both resets");
    expect_irq(1'b0, "resets: after both resets");

    // Each reset in each cycle of a read and a write
    for (int kind = CORE; kind <= BOTH; kind++) begin
      for (int offset = 0; offset < (kind == CORE ? 25 : 10); offset++) begin
        for (int i = 0; i < 4; i++) reset_trial(kind, i[0], i[1], offset, minimum || i == offset % 4);
      end
      note($sformatf("resets: %s reset in each of %0d cycles of reads and writes of thresholds and weights: %0d acknowledged before the reset, %0d just after it, %0d redone after it, %0d abandoned",
                     reset_text(kind), kind == CORE ? 25 : 10, trials_early, trials_middle, trials_late, trials_abandoned));
      trials_early = 0;
      trials_middle = 0;
      trials_late = 0;
      trials_abandoned = 0;
    end

    // No weight written where it should not be
    for (int i = 0; i < WEIGHT_WORDS; i++) expect_read(WEIGHT0 + i, weight_shadow[i], "resets: weights after the trials");

    // A clean frame after it all
    load_case("regfile");
    program_case(1'b1);
    box_ready_percent = 80;
    start_frame(1);
    wait_frame_end("resets");
    check_frame_end(32'h0, 1'b0, 1'b0);
  endtask

  // Cascade fault: the 3-bit state register has seven states, so 7 is its one illegal code
  localparam int ANY_STATE = -1;
  localparam int STATE_ISSUE = 4;
  localparam int STATE_DRAIN = 5;

`ifdef FDE_NETLIST
  `define FDE_FAULT_INJECTION
`endif

  // Force the state register to 7 from a falling clk edge across one rising edge, once it holds the wanted state
  // Sign-off's bench must stay on the ports, so the force is compiled only with FDE_FAULT_INJECTION. A netlist keeps the
  // register as three flip-flops whose output nets carry the escaped names below.
  task automatic force_illegal_state(input int wanted, output logic [2:0] state_before);
`ifdef FDE_FAULT_INJECTION
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk);
`ifdef FDE_NETLIST
      state_before = {dut.\u_cascade.state[2] , dut.\u_cascade.state[1] , dut.\u_cascade.state[0] };
`else
      state_before = dut.u_cascade.state;
`endif
      cycles++;
    end while (wanted != ANY_STATE && state_before != wanted && cycles < 100000);
    if (wanted != ANY_STATE && state_before != wanted) fail($sformatf("fault: the controller never reached state %0d", wanted));

`ifdef FDE_NETLIST
    force dut.\u_cascade.state[0]  = 1'b1;
    force dut.\u_cascade.state[1]  = 1'b1;
    force dut.\u_cascade.state[2]  = 1'b1;
`else
    force dut.u_cascade.state = 3'd7;
`endif
    fault_quiet = 1'b1;
    fault_cycles = 0;
    fault_offers = 0;
    @(negedge clk);
`ifdef FDE_NETLIST
    release dut.\u_cascade.state[0] ;
    release dut.\u_cascade.state[1] ;
    release dut.\u_cascade.state[2] ;
`else
    release dut.u_cascade.state;
`endif
`else
    state_before = 3'd0;
    fail("fault: this build cannot force the cascade state register, build the bench with FDE_FAULT_INJECTION defined");
    finish_bench();
`endif
  endtask

  // Force the fault and check the engine as it settles: not busy, fault set, irq as enabled, idle ports
  task automatic inject_fault(input string what, input int wanted, input int idle_cycles);
    logic [31:0] status;
    logic [2:0] state_before;
    int beats;
    int records;
    force_illegal_state(wanted, state_before);
    records = boxes_seen;
    repeat (FAULT_SETTLE - 1) @(negedge clk);
    beats = pix_sent;
    note($sformatf("fault %s: state %0d forced to 7 at beat %0d of %0d and record %0d, with %0d records first offered while it settled",
                   what, state_before, beats, case_beats, records, fault_offers));

    reg_read(STATUS, status);
    if (status[0] || status[1] || !status[5] || status[4:2] != 0) begin
      fail($sformatf("fault %s: STATUS %s, expected fault set, busy and frame_done clear", what, status_text(status)));
    end
    expect_irq(case_ctrl[8], $sformatf("fault %s: irq_enable %0d", what, case_ctrl[8]));

    // Keep offering beats while the engine stays idle
    repeat (idle_cycles) @(negedge clk);
    if (pix_sent != beats) fail($sformatf("fault %s: %0d beats taken after the fault", what, pix_sent - beats));
  endtask

  // Let the offered record go, check STATUS and clear the fault flag alone
  task automatic clear_fault(input string what);
    logic [31:0] status;
    logic [31:0] expected;
    @(negedge clk);
    pix_mode = 0;
    box_hold = 1'b0;
    box_ready_percent = 100;
    repeat (64) @(negedge clk);
    if (box_tvalid) fail($sformatf("fault %s: a record is still offered with box_tready high", what));

    expected = FAULT | (boxes_seen << 16);
    reg_read(STATUS, status);
    if (status !== expected) fail($sformatf("fault %s: STATUS %s, expected %s", what, status_text(status), status_text(expected)));
    reg_write(STATUS, FLAGS & ~FAULT);
    expect_status(expected, $sformatf("fault %s: after writing 1 to the other flags", what));
    reg_write(STATUS, FAULT);
    expect_status(expected & ~FAULT, $sformatf("fault %s: after writing 1 to fault", what));
    expect_irq(1'b0, $sformatf("fault %s: fault cleared", what));
    expect_read(CTRL, case_ctrl, $sformatf("fault %s", what));
    note($sformatf("fault %s: %0d records taken in the frame, fault cleared", what, boxes_seen));
  endtask

  // Run the workload case to its end, strictly, after a fault
  task automatic workload_after_fault(input bit reload);
    if (reload) begin
      load_case("workload");
      program_case(1'b1);
    end
    pix_gap_percent = 0;
    box_ready_percent = 100;
    box_long_stalls = 1'b0;
    start_frame(1);
    wait_frame_end("fault: next frame");
    check_frame_end(32'h0, 1'b1, 1'b0);

    // Stop the source, so that the next case does not find a beat of this one on offer
    @(negedge clk);
    pix_mode = 0;
  endtask

  task automatic test_fault();
    int cycles;
    int records;
    power_on();

    // Scoring of the first level, irq enabled, nothing stalls
    load_case("workload");
    program_case(1'b1);
    case_ctrl = case_ctrl | IRQ_ENABLE;
    pix_gap_percent = 0;
    box_ready_percent = 100;
    box_long_stalls = 1'b0;
    start_frame(1);
    wait_beats(case_beats * 3 / 5 + main_pick(64), 100000, "fault: level 0");
    inject_fault("in level 0", STATE_ISSUE, 2000);
    clear_fault("in level 0");
    workload_after_fault(1'b0);

    // A later level, irq disabled, random gaps and stalls
    load_case("stalls");
    program_case(1'b1);
    case_ctrl = case_ctrl & ~IRQ_ENABLE;
    pix_gap_percent = 5;
    box_ready_percent = 70;
    start_frame(1);
    wait_beats(case_beats / 2 + main_pick(64), 200000, "fault: level 1");
    inject_fault("in level 1", STATE_DRAIN, 2000);
    clear_fault("in level 1");
    workload_after_fault(1'b1);

    // box_tready held low with a record offered until the stall has reached the pixel input, so the queue is full
    load_case("stalls");
    program_case(1'b1);
    case_ctrl = case_ctrl | IRQ_ENABLE;
    pix_gap_percent = 0;
    box_ready_percent = 100;
    start_frame(1);
    wait_boxes(20 + main_pick(20), 100000, "fault: before box_tready falls");
    @(negedge clk);
    box_hold = 1'b1;
    cycles = 0;
    while (!(box_tvalid && pix_stalled >= 2000) && cycles < 200000) begin
      @(negedge clk);
      cycles++;
    end
    note($sformatf("fault: box_tready held low for %0d cycles, pixel input stalled for %0d cycles, box_tvalid %0d", cycles,
                   pix_stalled, box_tvalid));
    if (!box_tvalid || pix_stalled < 2000) begin
      fail("fault: box_tready low did not stall the engine with a record offered, so the case is void");
    end
    records = boxes_seen;
    inject_fault("with box_tready low", ANY_STATE, 2000);
    clear_fault("with box_tready low");
    if (boxes_seen != records + 1) begin
      fail($sformatf("fault with box_tready low: %0d records taken after the fault, expected exactly the one on offer",
                     boxes_seen - records));
    end
    workload_after_fault(1'b1);
  endtask

  // Watchdog
  initial begin
    forever begin
      #(100000.0);
      if ($realtime - last_progress > 1.0e6) begin
        fail($sformatf("watchdog: no beat, record or acknowledge for 1 ms (test %s, case %s, %0d of %0d beats, %0d records, pix_tvalid %0d pix_tready %0d box_tvalid %0d box_tready %0d)",
                       test_name, case_name, pix_sent, case_beats, boxes_seen, pix_tvalid, pix_tready, box_tvalid, box_tready));
        finish_bench();
      end
      if ($realtime > 60.0e6) begin
        fail($sformatf("watchdog: test %s still running after 60 ms", test_name));
        finish_bench();
      end
    end
  end

  // Test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    main_state = 64'h1234_5678_0000_0000 ^ {32'h0, text_hash(test_name)} ^ (64'(seed) << 40);
    pix_state = main_state ^ 64'h5555_0000_AAAA_0000;
    box_state = main_state ^ 64'h0000_3333_0000_CCCC;
    #0.001;
    note($sformatf("test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns from %0.3f ns", test_name, seed, clk_period, PCLK_PERIOD,
                   pclk_phase));
    case (test_name)
      "stalls": test_stalls();
      "config": test_config();
      "resets": test_resets();
      "regs": test_regs();
      "fault": test_fault();
      default: test_cases();
    endcase
    note($sformatf("test %s done at %0.1f us", test_name, $realtime / 1000.0));
    finish_bench();
  end

endmodule
