// Self-checking top-level testbench of saloum_sync, driven by the vectors in tests/cases
module saloum_sync_tb;

  localparam int MAX_BURSTS = 2048;
  localparam int MAX_CELLS = 1 << 19;
  localparam int MAX_HOST = 8192;
  localparam int MAX_EAST = 1 << 19;
  localparam int MAX_SYMBOLS = 2048;
  localparam int MAX_CORR = 2048;
  localparam int MAX_RESETS = 16;
  localparam int PILOT_LATENCY_LIMIT = 28;
  localparam int FREE_ACCESS_REG_CYCLES = 10;

  // Host operations
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_POLL = 4'd3;
  localparam logic [3:0] OP_WRITE_CUT = 4'd5;
  localparam logic [3:0] OP_READ_AFTER_RESET = 4'd6;
  localparam logic [3:0] OP_READ_IN_CORE_RESET = 4'd7;
  localparam logic [3:0] OP_SEARCH_FIGURE = 4'd8;
  localparam logic [3:0] OP_READ_OVER_CORE_RESET = 4'd9;
  localparam logic [3:0] OP_READ_NEAR_CORE_RESET = 4'd10;
  localparam logic [3:0] OP_WRITE_TIMED = 4'd11;

  // Burst faults
  localparam logic [2:0] FAULT_NONE = 3'd0;
  localparam logic [2:0] FAULT_NO_START = 3'd1;
  localparam logic [2:0] FAULT_CARRIER = 3'd2;
  localparam logic [2:0] FAULT_CONTEXT = 3'd3;
  localparam logic [2:0] FAULT_GAP = 3'd4;
  localparam logic [2:0] FAULT_LATE_START = 3'd5;

  // Run words
  localparam int RUN_END_CYCLE = 0;
  localparam int RUN_BURSTS = 1;
  localparam int RUN_CELLS = 2;
  localparam int RUN_HOST = 3;
  localparam int RUN_EAST = 4;
  localparam int RUN_SYMBOLS = 5;
  localparam int RUN_CORR = 6;
  localparam int RUN_REG_PHASE_PS = 7;
  localparam int RUN_RESETS = 8;
  localparam int RUN_WATCHDOG = 9;
  localparam int RUN_FIGURES = 10;
  localparam int RUN_START = 11;

  // Registers that the testbench's own phases use
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_FLAGS = 12'h001;
  localparam logic [11:0] REG_INFO = 12'h002;
  localparam logic [11:0] REG_SEARCH = 12'h003;
  localparam logic [11:0] REG_SEARCH_LAST = 12'h004;
  localparam logic [11:0] REG_STD_FRAME = 12'h011;

  // Vectors
  logic [31:0] run_words [0:15];
  logic [95:0] bursts [0:MAX_BURSTS-1];
  logic [31:0] cells [0:MAX_CELLS-1];
  logic [127:0] host_ops [0:MAX_HOST-1];
  logic [31:0] east_cells [0:MAX_EAST-1];
  logic [63:0] east_symbols [0:MAX_SYMBOLS-1];
  logic [51:0] corr_words [0:MAX_CORR-1];
  logic [63:0] resets [0:MAX_RESETS-1];

  string test_name;
  string case_dir;
  string cases_root = "tests/cases";
  string case_names [$];
  string only_case;

  // Clocks and resets
  real core_period_ns = 8.203;
  real reg_period_ns = 40.0;
  real reg_phase_ns = 0.0;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  // West and east ports
  logic cell_in_valid = 1'b0;
  logic cell_in_start = 1'b0;
  logic [3:0] cell_in_context = 4'd0;
  logic [8:0] cell_in_carrier = 9'd0;
  logic [31:0] cell_in_iq = 32'd0;

  logic corr_valid;
  logic [3:0] corr_context;
  logic [23:0] corr_freq;
  logic [23:0] corr_drift;

  logic cell_out_valid;
  logic cell_out_start;
  logic cell_out_frame;
  logic [3:0] cell_out_context;
  logic [8:0] cell_out_carrier;
  logic [31:0] cell_out_iq;

  // Register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  saloum_sync dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .clk_scan         (clk_scan),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cell_in_valid    (cell_in_valid),
    .cell_in_start    (cell_in_start),
    .cell_in_context  (cell_in_context),
    .cell_in_carrier  (cell_in_carrier),
    .cell_in_iq       (cell_in_iq),
    .corr_valid       (corr_valid),
    .corr_context     (corr_context),
    .corr_freq        (corr_freq),
    .corr_drift       (corr_drift),
    .cell_out_valid   (cell_out_valid),
    .cell_out_start   (cell_out_start),
    .cell_out_frame   (cell_out_frame),
    .cell_out_context (cell_out_context),
    .cell_out_carrier (cell_out_carrier),
    .cell_out_iq      (cell_out_iq),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // Bookkeeping
  int unsigned cycle = 0;
  int errors = 0;
  int max_errors = 1;
  bit trace = 1'b0;
  bit started = 1'b0;
  bit west_done = 1'b0;
  bit host_done = 1'b0;
  bit resets_done = 1'b0;
  bit scan_clock_first = 1'b0;
  bit abort_sweep = 1'b0;
  bit twin_sweep = 1'b0;
  bit order_tail = 1'b0;
  bit bank_threshold = 1'b0;
  bit phase_mask = 1'b0;
  bit free_outputs = 1'b0;
  bit west_vectors = 1'b0;

  // Vector cycles count from the start of their case
  int unsigned base_cycle = 0;
  int unsigned watchdog_cycle = 0;

  int unsigned burst_last_pilot_cycle [0:MAX_BURSTS-1];
  int unsigned burst_end_cycle [0:MAX_BURSTS-1];

  int east_index = 0;
  int symbol_index = 0;
  int symbol_cells_left = 0;
  int corr_index = 0;
  int worst_latency = -1;
  int worst_latency_symbol = -1;

  task automatic fail(input string message);
    errors++;
    $display("MISMATCH %0d at cycle %0d (%0t): %s", errors, cycle, $time, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
      $error("bench mismatch");
      $finish;
    end
  endtask

  // Load a case
  // A run plays its own vectors and then the cases of +then=NAME,NAME, each from a
  // power-on reset of both domains. +only=NAME plays that case alone.
  task automatic load_case(input string name);
    test_name = name;
    case_dir = {cases_root, "/", name, "/"};
    for (int i = 0; i < 16; i++) run_words[i] = 32'd0;
    $readmemh({case_dir, "run.hex"}, run_words);
    $readmemh({case_dir, "bursts.hex"}, bursts);
    $readmemh({case_dir, "cells.hex"}, cells);
    $readmemh({case_dir, "host.hex"}, host_ops);
    $readmemh({case_dir, "east.hex"}, east_cells);
    $readmemh({case_dir, "symbols.hex"}, east_symbols);
    $readmemh({case_dir, "corr.hex"}, corr_words);
    $readmemh({case_dir, "resets.hex"}, resets);

    if (run_words[RUN_END_CYCLE] == 32'd0 || $isunknown(run_words[RUN_END_CYCLE])) begin
      $display("BENCH FAIL: no run description in %s", case_dir);
      $error("no vectors");
      $finish;
    end
    $display("test %s: %0d bursts, %0d host operations, %0d east cells, %0d correction words, clk_core %0.3f ns",
             test_name, run_words[RUN_BURSTS], run_words[RUN_HOST], run_words[RUN_EAST],
             run_words[RUN_CORR], core_period_ns);
    east_index = 0;
    symbol_index = 0;
    symbol_cells_left = 0;
    corr_index = 0;
    free_outputs = 1'b0;
    west_done = 1'b0;
    host_done = 1'b0;
    resets_done = 1'b0;
    prepare_frame_checks();
    prepare_hold_checks();
  endtask

  function automatic void split_names(input string list);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > from) case_names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin
    string then_list;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    scan_clock_first = $test$plusargs("scan_clock");
    abort_sweep = $test$plusargs("abort_sweep");
    twin_sweep = $test$plusargs("twin_sweep");
    order_tail = $test$plusargs("order_tail");
    bank_threshold = $test$plusargs("bank_threshold");
    phase_mask = $test$plusargs("phase_mask");
    void'($value$plusargs("period_ns=%f", core_period_ns));
    // The ECO level keeps its vectors in the patched tree under the build folder.
    void'($value$plusargs("cases=%s", cases_root));
    if ($value$plusargs("only=%s", only_case)) begin
      case_names.push_back(only_case);
      scan_clock_first = 1'b0;
    end else begin
      case_names.push_back(test_name);
      if ($value$plusargs("then=%s", then_list)) split_names(then_list);
    end

    load_case(case_names[0]);
    reg_phase_ns = real'(run_words[RUN_REG_PHASE_PS]) / 1000.0;
    if (scan_clock_first) scan_clock_access();
    started = 1'b1;
  end

  // Clocks
  initial begin
    wait (started);
    forever begin
      #(core_period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    wait (started);
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Test clock
  // With +scan_clock, test_mode gives both clock roots clk_scan before the run
  // starts, and a register write and read must complete while clk_core and
  // clk_reg stand still.
  real scan_period_ns = 40.0;
  bit scan_clock_running = 1'b0;

  initial begin
    wait (scan_clock_running);
    while (scan_clock_running) begin
      #(scan_period_ns / 2.0) clk_scan = ~clk_scan;
    end
    clk_scan = 1'b0;
  end

  task automatic scan_clock_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                     output logic [31:0] value);
    int waited;
    @(negedge clk_scan);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    repeat (2) @(negedge clk_scan);
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(negedge clk_scan);
      waited++;
    end
    value = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge on clk_scan for %s of %h", write ? "write" : "read", address));
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge clk_scan);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("acknowledge of %h stays high on clk_scan", address));
    end
  endtask

  task automatic scan_clock_access();
    logic [31:0] value;
    test_mode = 1'b1;
    scan_clock_running = 1'b1;
    repeat (4) @(negedge clk_scan);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_scan);

    scan_clock_transfer(1'b1, REG_CONTROL, 32'h0000_00A2, value);
    scan_clock_transfer(1'b0, REG_CONTROL, 32'd0, value);
    if ((value & 32'h0000_00F3) !== 32'h0000_00A2) begin
      fail($sformatf("CONTROL reads %h on clk_scan, expected a2 under mask f3", value));
    end
    $display("test clock: CONTROL written and read back on clk_scan alone");

    // The synchronizer flops take the low pins before the clock stops, so the
    // run starts in reset when test_mode falls.
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(negedge clk_scan);
    scan_clock_running = 1'b0;
    #(scan_period_ns);
    test_mode = 1'b0;
  endtask

  // Watchdog
  always @(negedge clk_core) begin
    if (started && cycle > watchdog_cycle) begin
      $display("watchdog: west %0d, host %0d, resets %0d done, east %0d of %0d, corrections %0d of %0d",
               west_done, host_done, resets_done, east_index, run_words[RUN_EAST],
               corr_index, run_words[RUN_CORR]);
      max_errors = 1;
      fail("watchdog expired");
    end
  end

  // Resets
  // The first pulse is the power-on reset of both domains. Each entry gives the
  // cycle at which a pin falls, which pins, and the pulse length in clk_core cycles.
  task automatic play_resets();
    for (int r = 0; r < int'(run_words[RUN_RESETS]); r++) begin
      logic [63:0] entry;
      entry = resets[r];
      while (cycle < base_cycle + entry[63:40]) @(negedge clk_core);
      if (trace) $display("trace %0d: reset %b for %0d cycles", cycle, entry[37:36], entry[31:0]);
      if (entry[36]) rst_core_n = 1'b0;
      if (entry[37]) rst_reg_n = 1'b0;
      repeat (int'(entry[31:0])) @(negedge clk_core);
      if (entry[36]) rst_core_n = 1'b1;
      if (entry[37]) rst_reg_n = 1'b1;
    end
    resets_done = 1'b1;
  endtask

  // West driver
  // Cells are driven after the falling edge, so a cell driven in cycle n is in the
  // input register from edge n + 1. Idle inputs carry random values.
  task automatic drive_idle();
    cell_in_valid = 1'b0;
    cell_in_start = 1'($urandom);
    cell_in_context = 4'($urandom);
    cell_in_carrier = 9'($urandom);
    cell_in_iq = $urandom;
  endtask

  task automatic play_west();
    west_vectors = 1'b1;
    @(negedge clk_core);
    drive_idle();
    for (int b = 0; b < int'(run_words[RUN_BURSTS]); b++) begin
      logic [95:0] burst;
      int unsigned start_cycle;
      int count;
      int first_carrier;
      int pointer;
      int fault_index;
      int last_pilot;
      logic [2:0] fault;
      logic [3:0] burst_context;

      burst = bursts[b];
      start_cycle = burst[95:72];
      burst_context = burst[71:68];
      first_carrier = int'(burst[67:59]);
      count = int'(burst[58:49]);
      pointer = int'(burst[48:29]);
      fault = burst[28:26];
      fault_index = int'(burst[25:16]);
      last_pilot = int'(burst[15:6]);
      burst_last_pilot_cycle[b] = 0;

      if (cycle > base_cycle + start_cycle) begin
        fail($sformatf("burst %0d cannot start at cycle %0d", b, start_cycle));
      end
      while (cycle < base_cycle + start_cycle) begin
        @(negedge clk_core);
        drive_idle();
      end
      if (count == 0) note_lost_burst(b, int'(burst_context));

      for (int i = 0; i < count; i++) begin
        if (fault == FAULT_GAP && i == fault_index) begin
          drive_idle();
          @(negedge clk_core);
        end
        cell_in_valid = 1'b1;
        cell_in_start = fault == FAULT_LATE_START ? i == fault_index : (i == 0) && (fault != FAULT_NO_START);
        cell_in_context = burst_context;
        cell_in_carrier = 9'(first_carrier + i);
        cell_in_iq = cells[pointer + i];
        if (fault == FAULT_CARRIER && i == fault_index) begin
          cell_in_carrier = 9'(first_carrier + i + 3);
        end
        if (fault == FAULT_CONTEXT && i == fault_index) begin
          cell_in_context = burst_context ^ 4'd1;
        end
        if (i == 0) begin
          note_burst_start(b, int'(burst_context));
        end
        if (i == last_pilot) begin
          burst_last_pilot_cycle[b] = cycle + 1;
        end
        @(negedge clk_core);
      end
      burst_end_cycle[b] = cycle;
      drive_idle();
    end
    west_done = 1'b1;
    west_vectors = 1'b0;
  endtask

  always @(negedge clk_core) begin
    if (started && !west_vectors) drive_sweep_cell();
  end

  // Bursts of the testbench's own phases
  // They are queued with their start cycles and driven like the vectors' bursts,
  // with the cells of a vector burst or, without one, random I and Q. The last
  // foreign_tail cells carry the neighbouring context, so they are dropped as out of order.
  typedef struct {
    int unsigned start_cycle;
    logic [3:0]  burst_context;
    int          first_carrier;
    int          count;
    int          pointer;
    int          foreign_tail;
  } sweep_burst_t;

  sweep_burst_t sweep_bursts [$];
  sweep_burst_t sweep_burst;
  int sweep_cells_left = 0;
  int sweep_cell = 0;

  task automatic drive_sweep_cell();
    if (sweep_cells_left == 0 && sweep_bursts.size() != 0 && cycle >= sweep_bursts[0].start_cycle) begin
      sweep_burst = sweep_bursts.pop_front();
      if (cycle != sweep_burst.start_cycle) begin
        fail($sformatf("sweep burst due at cycle %0d starts late", sweep_burst.start_cycle));
      end
      sweep_cells_left = sweep_burst.count;
      sweep_cell = 0;
    end
    if (sweep_cells_left == 0) begin
      drive_idle();
      return;
    end
    cell_in_valid = 1'b1;
    cell_in_start = sweep_cell == 0;
    cell_in_context = sweep_cells_left <= sweep_burst.foreign_tail ? sweep_burst.burst_context ^ 4'd1
                                                                   : sweep_burst.burst_context;
    cell_in_carrier = 9'(sweep_burst.first_carrier + sweep_cell);
    cell_in_iq = sweep_burst.pointer < 0 ? $urandom : cells[sweep_burst.pointer + sweep_cell];
    sweep_cell++;
    sweep_cells_left--;
  endtask

  // East monitor
  // Outputs are sampled after the falling edge, so a value seen in cycle m left
  // the east register at edge m. The core reset reaches the logic two edges after
  // its pin falls, and from then on both output valids must be low.
  int core_reset_edges = 0;
  bit symbol_cut_ok = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) core_reset_edges <= core_reset_edges + 1;
    else core_reset_edges <= 0;
  end

  always @(negedge clk_core) begin
    if (started && cycle > 2) begin
      if (core_reset_edges > 2) begin
        if (cell_out_valid !== 1'b0) begin
          fail($sformatf("cell_out_valid is %b in core reset", cell_out_valid));
        end
        if (symbol_cells_left != 0) begin
          if (!symbol_cut_ok) begin
            fail($sformatf("core reset cut symbol %0d", symbol_index - 1));
          end
          east_index += symbol_cells_left;
          symbol_cells_left = 0;
        end
      end else if (cell_out_valid === 1'b1) begin
        if (!free_outputs && cell_out_start === 1'b1) check_frame_start(int'(cell_out_context), cell_out_frame);
        if (!free_outputs) check_east_cell();
      end else if (cell_out_valid !== 1'b0) begin
        fail($sformatf("cell_out_valid is %b", cell_out_valid));
      end else if (symbol_cells_left != 0 && rst_core_n === 1'b1) begin
        fail($sformatf("gap in symbol %0d with %0d cells left", symbol_index - 1, symbol_cells_left));
        symbol_cells_left = 0;
      end
    end
  end

  // Expected east symbol: its burst, context, first carrier, frame flag and cell count
  logic [63:0] symbol_entry;
  int symbol_cell;

  task automatic check_east_cell();
    logic [47:0] expected;
    logic [47:0] seen;
    seen = {1'b0, cell_out_start, cell_out_frame, cell_out_context, cell_out_carrier, cell_out_iq};
    if (east_index >= int'(run_words[RUN_EAST])) begin
      fail($sformatf("unexpected east cell: start %b context %0d carrier %0d iq %h",
                     cell_out_start, cell_out_context, cell_out_carrier, cell_out_iq));
      return;
    end
    if (symbol_cells_left == 0) begin
      int latency;
      symbol_entry = east_symbols[symbol_index];
      symbol_cells_left = int'(symbol_entry[47:38]);
      symbol_cut_ok = symbol_entry[62];
      symbol_cell = 0;
      latency = int'(cycle) - int'(burst_last_pilot_cycle[symbol_entry[19:0]]);
      if (symbol_entry[63] && latency > worst_latency) begin
        worst_latency = latency;
        worst_latency_symbol = symbol_index;
      end
      if (symbol_entry[63] && latency > PILOT_LATENCY_LIMIT) begin
        fail($sformatf("east symbol %0d starts %0d cycles after its last pilot", symbol_index, latency));
      end
      symbol_index++;
    end
    expected = {1'b0, symbol_cell == 0, symbol_cell == 0 && symbol_entry[61], symbol_entry[60:57],
                9'(symbol_entry[56:48] + 9'(symbol_cell)), east_cells[east_index]};
    if (seen !== expected) begin
      fail($sformatf("east cell %0d (symbol %0d, cell %0d): expected start %b frame %b context %0d carrier %0d iq %h, got start %b frame %b context %0d carrier %0d iq %h",
                     east_index, symbol_index - 1, symbol_cell,
                     expected[46], expected[45], expected[44:41], expected[40:32], expected[31:0],
                     seen[46], seen[45], seen[44:41], seen[40:32], seen[31:0]));
    end
    east_index++;
    symbol_cell++;
    symbol_cells_left--;
  endtask

  // ISDB-Tsb frame starts against the stimulus
  // Every burst carries one transmitted symbol, so the bursts of a context number
  // its symbols. The first symbol that the vectors mark as a frame start fixes
  // frame position 0, and the count runs on from there through dropped, cut,
  // headless, lost and reset bursts, because the transmitter does.
  localparam int WORD_SYMBOLS = 17;
  localparam int PAIRING_CYCLES = 256;
  localparam logic [11:0] REG_STD_FRAME_ISDB = 12'h021;

  int frame_length = 0;
  int frame_contexts = 0;
  int frame_starts_checked = 0;
  int frame_reads_checked = 0;
  bit frame_checks_on = 1'b0;
  bit frame_checked [16];
  int burst_position [0:MAX_BURSTS-1];
  int next_burst_of_context [0:MAX_BURSTS-1];
  int latest_burst [16];
  int unsigned latest_start [16];
  int previous_burst [16];
  int east_burst [16];
  int word_run [16];
  bit word_possible [16];
  bit frame_marked [16];
  bit frame_read [16];
  bit frame_suspended [16];

  // Held correction words after a lost burst
  bit hold_used = 1'b0;
  bit hold_active [16];
  bit hold_known [16];
  bit hold_restarted [16];
  bit corr_seen [16];
  int held_words [16];
  logic [47:0] hold_word [16];
  logic [47:0] last_corr_word [16];

  function automatic void prepare_frame_checks();
    frame_length = int'(last_written(REG_STD_FRAME_ISDB));
    frame_contexts = 0;
    frame_starts_checked = 0;
    frame_reads_checked = 0;
    for (int c = 0; c < 16; c++) begin
      int anchor;
      int count;
      int anchor_count;
      bit isdb;
      latest_burst[c] = -1;
      previous_burst[c] = -1;
      latest_start[c] = 0;
      forget_frame(c);

      // ISDB-Tsb in every configuration that the vectors write
      isdb = 1'b0;
      for (int h = 0; h < int'(run_words[RUN_HOST]); h++) begin
        if (host_ops[h][103:100] == OP_WRITE && host_ops[h][99:88] == 12'(12'h040 + 4 * c)
            && host_ops[h][56] && host_ops[h][57]) begin
          isdb = 1'b1;
        end
      end
      anchor = -1;
      for (int e = 0; e < int'(run_words[RUN_SYMBOLS]) && anchor < 0; e++) begin
        if (east_symbols[e][61] && int'(east_symbols[e][60:57]) == c) anchor = int'(east_symbols[e][19:0]);
      end
      anchor_count = 0;
      count = 0;
      for (int b = 0; b < int'(run_words[RUN_BURSTS]); b++) begin
        if (int'(bursts[b][71:68]) == c) begin
          if (b == anchor) anchor_count = count;
          count++;
        end
      end
      frame_checked[c] = isdb && anchor >= 0 && frame_length > 0;
      if (frame_checked[c]) frame_contexts++;

      count = 0;
      for (int b = 0; b < int'(run_words[RUN_BURSTS]); b++) begin
        if (int'(bursts[b][71:68]) == c) begin
          burst_position[b] = frame_checked[c] ? ((count - anchor_count) % frame_length + frame_length) % frame_length
                                               : -1;
          next_burst_of_context[b] = -1;
          for (int n = b + 1; n < int'(run_words[RUN_BURSTS]); n++) begin
            if (bursts[n][71:68] == bursts[b][71:68]) begin
              next_burst_of_context[b] = n;
              break;
            end
          end
          count++;
        end
      end
    end
    frame_checks_on = 1'b1;
  endfunction

  function automatic void forget_frame(input int c);
    frame_suspended[c] = 1'b0;
    hold_active[c] = 1'b0;
    east_burst[c] = -1;
    word_run[c] = 0;
    word_possible[c] = 1'b0;
    frame_marked[c] = 1'b0;
    frame_read[c] = 1'b0;
  endfunction

  function automatic void note_burst_start(input int b, input int c);
    previous_burst[c] = latest_burst[c];
    latest_burst[c] = b;
    latest_start[c] = cycle;
  endfunction

  always @(negedge clk_core) begin
    if (started && rst_core_n === 1'b0) begin
      for (int c = 0; c < 16; c++) forget_frame(c);
    end
  end

  // A symbol leaves at most a few dozen cycles after its last pilot, while the
  // context's next burst may already have begun, so the symbol belongs to the
  // latest burst of its context that started at least PAIRING_CYCLES before.
  task automatic check_frame_start(input int c, input logic marked);
    int burst;
    int position;
    if (!frame_checks_on || !frame_checked[c] || frame_suspended[c]) return;
    burst = cycle - latest_start[c] >= PAIRING_CYCLES ? latest_burst[c] : previous_burst[c];
    if (burst < 0) return;
    position = burst_position[burst];

    // positions 0 to 16 of one frame sent east, with no burst of the context lost between
    if (position == 0) begin
      word_run[c] = 1;
    end else if (position == word_run[c] && east_burst[c] >= 0 && burst == next_burst_of_context[east_burst[c]]) begin
      word_run[c]++;
    end else begin
      word_run[c] = 0;
    end
    east_burst[c] = burst;

    if (marked === 1'b1 && position != 0) begin
      fail($sformatf("frame check: context %0d marks the symbol of burst %0d at frame position %0d",
                     c, burst, position));
    end else if (marked === 1'b1 && !word_possible[c]) begin
      fail($sformatf("frame check: context %0d marks burst %0d before a whole word was sent east since reset",
                     c, burst));
    end else if (marked !== 1'b1 && position == 0 && (word_possible[c] || frame_marked[c] || frame_read[c])) begin
      fail($sformatf("frame check: frame start of context %0d at burst %0d is not marked", c, burst));
    end
    if (position == 0) frame_starts_checked++;
    if (marked === 1'b1) frame_marked[c] = 1'b1;
    if (word_run[c] == WORD_SYMBOLS) word_possible[c] = 1'b1;
  endtask

  // CTX_STATE holds the count of the context's last start cell, which is its frame
  // position while bit 2 is set. A read during which a burst of the context starts
  // is not judged.
  task automatic check_frame_read(input int c, input int last_burst, input logic [31:0] value);
    if (!frame_checks_on || !frame_checked[c] || last_burst < 0 || latest_burst[c] != last_burst) return;
    if (frame_suspended[c] && value[4] === 1'b1) begin
      frame_suspended[c] = 1'b0;
      word_possible[c] = 1'b1;
      east_burst[c] = -1;
      word_run[c] = 0;
      $display("frame check: context %0d recounted, judged again from burst %0d", c, last_burst);
    end
    if (frame_suspended[c]) return;
    frame_reads_checked++;
    if (value[2] === 1'b1) begin
      if (!word_possible[c]) begin
        fail($sformatf("frame check: CTX_STATE of context %0d reads %h, frame known before a whole word was sent east",
                       c, value));
      end else if (int'(value[23:16]) != burst_position[last_burst] || value[25:24] !== value[17:16]) begin
        fail($sformatf("frame check: CTX_STATE of context %0d reads %h, position %0d and phase %0d, but burst %0d is at frame position %0d",
                       c, value, value[23:16], value[25:24], last_burst, burst_position[last_burst]));
      end
      frame_read[c] = 1'b1;
    end else if (frame_marked[c] || frame_read[c]) begin
      fail($sformatf("frame check: CTX_STATE of context %0d reads %h, frame unknown after its frame start was marked",
                     c, value));
    end
  endtask

  // Bursts lost upstream
  // A burst of no cells stands for a symbol that never reached the block, so the
  // block's count is one behind until a confirmed synchronization word moves it.
  // Until a read of CTX_STATE shows bit 4 the frame checks leave the context alone.
  // The pilots are incoherent all that time, so every correction word of the
  // context must repeat the last one before the loss, until the restart after the
  // recount sends zero words.
  function automatic void prepare_hold_checks();
    hold_used = 1'b0;
    for (int c = 0; c < 16; c++) begin
      hold_active[c] = 1'b0;
      hold_restarted[c] = 1'b0;
      corr_seen[c] = 1'b0;
      held_words[c] = 0;
    end
  endfunction

  function automatic void note_lost_burst(input int b, input int c);
    hold_used = 1'b1;
    hold_active[c] = 1'b1;
    hold_known[c] = corr_seen[c];
    hold_word[c] = last_corr_word[c];
    hold_restarted[c] = 1'b0;
    if (frame_checked[c]) frame_suspended[c] = 1'b1;
    if (trace) $display("trace %0d: burst %0d of context %0d lost upstream", cycle, b, c);
  endfunction

  task automatic check_held_word(input int c, input logic [47:0] word);
    if (hold_active[c]) begin
      if (word == 48'd0) begin
        hold_active[c] = 1'b0;
        hold_restarted[c] = 1'b1;
      end else if (hold_known[c] && word !== hold_word[c]) begin
        fail($sformatf("hold check: context %0d sends freq %h drift %h after its lost burst, expected the held freq %h drift %h",
                       c, word[47:24], word[23:0], hold_word[c][47:24], hold_word[c][23:0]));
      end else begin
        held_words[c]++;
      end
    end
    last_corr_word[c] = word;
    corr_seen[c] = 1'b1;
  endtask

  task automatic report_hold_checks();
    if (!hold_used) return;
    for (int c = 0; c < 16; c++) begin
      if (hold_active[c]) begin
        fail($sformatf("hold check: context %0d never restarted its loops after its lost burst", c));
      end else if (hold_restarted[c]) begin
        $display("hold check: context %0d repeated its words %0d times after its lost burst, then restarted",
                 c, held_words[c]);
      end
    end
  endtask

  // Meet check
  // Some cases test something only when two events of one context meet within a
  // cycle or two, at a time that the pilot pipeline, the search or the register
  // crossing sets. Built with MEET_CHECK, the bench watches the sequencer, and
  // +meet=KIND:D fails the case unless the second event follows the first by exactly
  // D cycles at least once. The second event is a counted run reaching the count,
  // except in the two restart kinds and start_result.
  //
  //   run_move           first cycle in which a found word could move the count
  //   run_search         cycle in which the context's search is armed
  //   run_start          start cell of the context moving the count
  //   result_run         cycle in which the context's search result is applied
  //   restart_decision   word decision of the context, then CTX_CONFIG.restart
  //   start_restart      start cell of the context, then CTX_CONFIG.restart
  //   start_result       start cell of the context, then its search result applied
`ifdef MEET_CHECK
  `define MEET_SEQUENCER dut.u_sequencer
  `define MEET_RUN (`MEET_SEQUENCER.lost_start_local && `MEET_SEQUENCER.lost_context_local == 4'(c))

  string meet_kind = "";
  int meet_distance = 0;
  int meets_seen = 0;
  int first_event [16];
  int second_event [16];
  logic frame_pending_before = 1'b0;

  initial begin
    string meet;
    int colon;
    for (int c = 0; c < 16; c++) begin
      first_event[c] = -1000;
      second_event[c] = -1000;
    end
    if ($value$plusargs("meet=%s", meet)) begin
      colon = -1;
      for (int i = 0; i < meet.len(); i++) if (meet[i] == ":") colon = i;
      if (colon > 0) begin
        meet_kind = meet.substr(0, colon - 1);
        if (meet[colon + 1] == "-") meet_distance = -meet.substr(colon + 2, meet.len() - 1).atoi();
        else meet_distance = meet.substr(colon + 1, meet.len() - 1).atoi();
      end
      if (!(meet_kind inside {"run_move", "run_search", "run_start", "result_run", "restart_decision",
                              "start_restart", "start_result"})) begin
        $display("BENCH FAIL: cannot read +meet=%s", meet);
        $error("bench setup");
        $finish;
      end
    end
  end

  task automatic note_meet(input int c, input logic first, input logic second);
    if (first) first_event[c] = cycle;
    if (second) second_event[c] = cycle;
    if ((first || second) && second_event[c] - first_event[c] == meet_distance) begin
      meets_seen++;
      $display("meet check: %s of context %0d at cycle %0d, distance %0d", meet_kind, c, cycle, meet_distance);
    end
  endtask

  always @(posedge clk_core) begin
    for (int c = 0; c < 16; c++) begin
      case (meet_kind)
        "run_move": note_meet(c, `MEET_SEQUENCER.frame_pending && !frame_pending_before
                                 && `MEET_SEQUENCER.frame_context == 4'(c), `MEET_RUN);
        "run_search": note_meet(c, `MEET_SEQUENCER.end_starts_search && `MEET_SEQUENCER.end_context == 4'(c),
                                `MEET_RUN);
        "run_start": note_meet(c, `MEET_SEQUENCER.start_request && `MEET_SEQUENCER.start_context == 4'(c),
                               `MEET_RUN);
        "result_run": note_meet(c, `MEET_SEQUENCER.result_valid && `MEET_SEQUENCER.search_context == 4'(c),
                                `MEET_RUN);
        "restart_decision": note_meet(c, `MEET_SEQUENCER.decision_sync && `MEET_SEQUENCER.decision_context == 4'(c),
                                      `MEET_SEQUENCER.context_restart[c]);
        "start_restart": note_meet(c, `MEET_SEQUENCER.start_request && `MEET_SEQUENCER.start_context == 4'(c),
                                   `MEET_SEQUENCER.context_restart[c]);
        "start_result": note_meet(c, `MEET_SEQUENCER.start_request && `MEET_SEQUENCER.start_context == 4'(c),
                                  `MEET_SEQUENCER.result_valid && `MEET_SEQUENCER.search_context == 4'(c));
        default: ;
      endcase
    end
    frame_pending_before <= `MEET_SEQUENCER.frame_pending;
  end

  task automatic report_meet_check();
    if (meet_kind != "" && meets_seen == 0) begin
      fail($sformatf("meet check: no %s at distance %0d", meet_kind, meet_distance));
    end
  endtask
`else
  task automatic report_meet_check();
    string meet;
    if ($value$plusargs("meet=%s", meet)) fail("meet check: +meet needs a build with MEET_CHECK");
  endtask
`endif

  // Correction monitor
  // While the outputs run free the words are only kept, the latest of each context.
  int free_corrections [16];
  logic [47:0] free_words [16];

  initial begin
    for (int c = 0; c < 16; c++) free_corrections[c] = 0;
  end

  always @(negedge clk_core) begin
    if (trace && cell_out_valid === 1'b1 && cell_out_start === 1'b1) begin
      $display("trace %0d: east symbol of context %0d", cycle, cell_out_context);
    end
    if (trace && corr_valid === 1'b1) begin
      $display("trace %0d: correction of context %0d freq %h drift %h", cycle, corr_context, corr_freq, corr_drift);
    end
    if (trace && cell_in_valid === 1'b1 && cell_in_start === 1'b1) begin
      $display("trace %0d: burst of context %0d", cycle, cell_in_context);
    end
    if (started && core_reset_edges > 2 && corr_valid !== 1'b0) begin
      fail($sformatf("corr_valid is %b in core reset", corr_valid));
    end
    if (started && core_reset_edges == 0 && cycle > 2) begin
      if (corr_valid === 1'b1) check_held_word(int'(corr_context), {corr_freq, corr_drift});
      if (corr_valid === 1'b1 && free_outputs) begin
        free_corrections[corr_context]++;
        free_words[corr_context] = {corr_freq, corr_drift};
      end else if (corr_valid === 1'b1) begin
        if (corr_index >= int'(run_words[RUN_CORR])) begin
          fail($sformatf("unexpected correction for context %0d: freq %h drift %h",
                         corr_context, corr_freq, corr_drift));
        end else if ({corr_context, corr_freq, corr_drift} !== corr_words[corr_index]) begin
          fail($sformatf("correction %0d: expected context %0d freq %h drift %h, got context %0d freq %h drift %h",
                         corr_index, corr_words[corr_index][51:48], corr_words[corr_index][47:24],
                         corr_words[corr_index][23:0], corr_context, corr_freq, corr_drift));
        end
        corr_index++;
      end else if (corr_valid !== 1'b0) begin
        fail($sformatf("corr_valid is %b", corr_valid));
      end
    end
  end

  // Register port host
  // The host follows the four-phase handshake: address and data are set two
  // clk_reg cycles before the request and held until the acknowledge.
  logic [31:0] read_value;
  int unsigned poll_cycle = 0;
  bit host_busy = 1'b0;
  realtime request_time = 0.0;
  realtime ack_latency = 0.0;

  task automatic host_setup(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    repeat (2) @(negedge clk_reg);
  endtask

  task automatic host_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] value);
    int waited;
    host_setup(write, address, data);
    host_busy = 1'b1;
    reg_req = 1'b1;
    request_time = $realtime;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
        break;
      end
    end
    ack_latency = $realtime - request_time;
    value = reg_rdata;
    repeat ($urandom_range(2)) @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 400) begin
        fail($sformatf("acknowledge of %h stays high", address));
        break;
      end
    end
    host_busy = 1'b0;
  endtask

  // Acknowledge of a write that waits
  // The vectors give the clk_core cycles for which the block holds the write's acknowledge.
  // It must come no sooner and at most a free access's ten clk_reg cycles later, as the
  // host sees it at a falling clk_reg edge.
  task automatic check_ack_wait(input logic [11:0] address, input int unsigned wait_cycles);
    realtime low;
    realtime high;
    low = real'(wait_cycles) * core_period_ns;
    high = low + real'(FREE_ACCESS_REG_CYCLES) * reg_period_ns;
    if (trace) $display("trace %0d: write of %h acknowledged %0.1f ns after its request", cycle, address, ack_latency);
    if (ack_latency < low || ack_latency > high) begin
      fail($sformatf("write of %h acknowledged %0.1f ns after its request, outside %0.1f to %0.1f ns for a wait of %0d cycles",
                     address, ack_latency, low, high, wait_cycles));
    end
  endtask

  task automatic host_read_check(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask);
    host_transfer(1'b0, address, 32'd0, read_value);
    if (trace) $display("trace %0d: read %h gives %h", cycle, address, read_value);
    if ((read_value & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h: expected %h under mask %h, got %h", address, expected, mask, read_value));
    end
  endtask

  // Acknowledge only answers a request
  // The register reset reaches the port two clk_reg edges after its pin falls,
  // so the acknowledge is judged from the third edge on.
  int reg_reset_edges = 0;

  always @(posedge clk_reg) begin
    if (rst_reg_n === 1'b0) reg_reset_edges <= reg_reset_edges + 1;
    else reg_reset_edges <= 0;
  end

  always @(negedge clk_reg) begin
    if (started && cycle > 8) begin
      if (reg_reset_edges > 2 && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack is %b in register reset", reg_ack));
      end
      if (rst_reg_n === 1'b1 && !host_busy && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack is %b with no request", reg_ack));
      end
    end
  end

  // No acknowledge in a core reset
  // The core reset reaches the port through two clk_core and two clk_reg edges, so
  // reg_ack is judged from the fifth clk_reg edge of the reset on.
  int core_reset_reg_edges = 0;

  always @(posedge clk_reg) begin
    if (rst_core_n === 1'b0) core_reset_reg_edges <= core_reset_reg_edges + 1;
    else core_reset_reg_edges <= 0;
  end

  always @(negedge clk_reg) begin
    if (started && core_reset_reg_edges > 4 && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b in core reset", reg_ack));
    end
  end

  // Handshake order, and read data held while reg_ack is high
  // reg_req is taken at the clk_reg edge that may move reg_ack. Nothing is judged
  // while either reset pin is low, nor for eight edges after it rises.
  int quiet_reg_edges = 0;
  logic req_at_edge = 1'b0;
  logic ack_before = 1'b0;
  logic [31:0] rdata_at_ack = 32'd0;

  always @(posedge clk_reg) begin
    req_at_edge <= reg_req;
    if (rst_reg_n === 1'b1 && rst_core_n === 1'b1) quiet_reg_edges <= quiet_reg_edges + 1;
    else quiet_reg_edges <= 0;
  end

  always @(negedge clk_reg) begin
    if (started && quiet_reg_edges > 8) begin
      if (reg_ack === 1'b1 && !ack_before && req_at_edge !== 1'b1) begin
        fail("reg_ack rose while reg_req was low");
      end
      if (reg_ack === 1'b0 && ack_before && req_at_edge === 1'b1) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack === 1'b1 && ack_before && reg_we === 1'b0 && reg_rdata !== rdata_at_ack) begin
        fail($sformatf("reg_rdata of %h moved from %h to %h while reg_ack was high",
                       reg_addr, rdata_at_ack, reg_rdata));
      end
    end
    if (reg_ack === 1'b1 && !ack_before) rdata_at_ack = reg_rdata;
    ack_before = reg_ack === 1'b1;
  end

  task automatic play_host();
    for (int h = 0; h < int'(run_words[RUN_HOST]); h++) begin
      logic [127:0] op;
      int unsigned not_before;
      logic [3:0] code;
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] mask;
      int unsigned argument;

      op = host_ops[h];
      not_before = op[127:104];
      code = op[103:100];
      address = op[99:88];
      data = op[87:56];
      mask = op[55:24];
      argument = op[23:0];

      while (cycle < base_cycle + not_before) @(negedge clk_reg);
      if (trace && code != OP_WRITE && code != OP_READ) begin
        $display("trace %0d: host operation %0d (%0d) on %h", cycle, h, code, address);
      end

      case (code)
        OP_WRITE: begin
          host_transfer(1'b1, address, data, read_value);
          if (address >= 12'h040 && address < 12'h080 && address[1:0] == 2'd0 && data[2]) begin
            forget_frame(int'(address[5:2]));
          end
        end
        OP_WRITE_TIMED: begin
          host_transfer(1'b1, address, data, read_value);
          check_ack_wait(address, argument);
        end
        OP_READ: begin
          int last_burst;
          last_burst = latest_burst[address[5:2]];
          host_read_check(address, data, mask);
          if (address >= 12'h080 && address < 12'h0C0 && address[1:0] == 2'd0) begin
            check_frame_read(int'(address[5:2]), last_burst, read_value);
          end
        end
        OP_POLL: begin
          int tries;
          tries = 0;
          forever begin
            host_transfer(1'b0, address, 32'd0, read_value);
            tries++;
            if ((read_value & mask) === (data & mask)) break;
            if (tries >= int'(argument)) begin
              fail($sformatf("poll of %h: expected %h under mask %h, still %h after %0d reads",
                             address, data, mask, read_value, tries));
              break;
            end
          end
          poll_cycle = cycle;
          if (trace) $display("trace %0d: poll of %h done after %0d reads", cycle, address, tries);
        end
        OP_WRITE_CUT: begin
          host_write_cut(address, data);
        end
        OP_READ_AFTER_RESET: begin
          host_read_after_reset(address, data, mask);
        end
        OP_READ_IN_CORE_RESET: begin
          host_read_in_core_reset(address, data, mask);
        end
        OP_SEARCH_FIGURE: begin
          host_search_figure(data, mask, argument);
        end
        OP_READ_OVER_CORE_RESET: begin
          host_read_over_core_reset(address, data, mask, 32'(argument));
        end
        OP_READ_NEAR_CORE_RESET: begin
          host_read_near_core_reset(address, data, mask, argument);
        end
        default: begin
          fail($sformatf("bad host operation %h", op));
        end
      endcase
      if (trace && code != OP_WRITE && code != OP_READ) begin
        $display("trace %0d: host operation %0d done", cycle, h);
      end
    end
    host_done = 1'b1;
  endtask

  // A write that a register-side reset interrupts before it is performed
  task automatic host_write_cut(input logic [11:0] address, input logic [31:0] data);
    host_setup(1'b1, address, data);
    host_busy = 1'b1;
    reg_req = 1'b1;
    while (rst_reg_n === 1'b1) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        fail($sformatf("write of %h acknowledged before the reset", address));
      end
    end
    reg_req = 1'b0;
    host_busy = 1'b0;
  endtask

  // A read whose request rises in the first clk_reg cycle after the reset ends
  task automatic host_read_after_reset(input logic [11:0] address, input logic [31:0] expected,
                                       input logic [31:0] mask);
    reg_we = 1'b0;
    reg_addr = address;
    reg_wdata = 32'd0;
    while (rst_reg_n !== 1'b0) @(negedge clk_reg);
    while (rst_reg_n !== 1'b1) @(negedge clk_reg);
    repeat (2) @(posedge clk_reg);
    @(negedge clk_reg);
    host_busy = 1'b1;
    reg_req = 1'b1;
    wait_ack_and_check(address, expected, mask);
  endtask

  // A read requested while the core is in reset is held off until the core is out of it
  task automatic host_read_in_core_reset(input logic [11:0] address, input logic [31:0] expected,
                                         input logic [31:0] mask);
    while (rst_core_n !== 1'b0) @(negedge clk_reg);
    host_setup(1'b0, address, 32'd0);
    host_busy = 1'b1;
    reg_req = 1'b1;
    while (rst_core_n !== 1'b1) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b0) fail("reg_ack rose while the core was in reset");
    end
    wait_ack_and_check(address, expected, mask);
  endtask

  // A read whose reg_req stays high through a core reset after its acknowledge. The
  // port drops reg_ack in the reset and performs the read again once the core is out.
  task automatic host_read_over_core_reset(input logic [11:0] address, input logic [31:0] expected,
                                           input logic [31:0] mask, input logic [31:0] expected_after);
    int waited;
    host_setup(1'b0, address, 32'd0);
    host_busy = 1'b1;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no acknowledge for read of %h", address));
        break;
      end
    end
    if ((reg_rdata & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h: expected %h under mask %h, got %h", address, expected, mask, reg_rdata));
    end
    while (rst_core_n !== 1'b0) @(negedge clk_reg);
    while (rst_core_n !== 1'b1) @(negedge clk_reg);
    wait_ack_and_check(address, expected_after, mask);
  endtask

  // A read with a short rst_core_n pulse that falls a set time after reg_req rises, in ps in
  // argument[23:4], and lasts argument[3:0] clk_core cycles. The core is in reset from the
  // second clk_core edge after the fall to the second after the rise. The acknowledge must
  // rise at a clk_reg edge before that or after it, never inside, and bring the read data.
  realtime core_reset_in = 0;
  realtime core_reset_out = 0;
  realtime reg_edge_time = 0;
  bit core_pulse_done = 1'b0;

  always @(posedge clk_reg) reg_edge_time = $realtime;

  task automatic pulse_core_reset(input realtime delay, input int length);
    #(delay);
    rst_core_n = 1'b0;
    core_reset_out = 0;
    repeat (2) @(posedge clk_core);
    core_reset_in = $realtime;
    repeat (length - 2) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_core);
    core_reset_out = $realtime;
    core_pulse_done = 1'b1;
  endtask

  task automatic host_read_near_core_reset(input logic [11:0] address, input logic [31:0] expected,
                                           input logic [31:0] mask, input int unsigned argument);
    realtime delay;
    int length;
    int waited;
    delay = real'(argument >> 4) / 1000.0;
    length = int'(argument & 32'hF);
    host_setup(1'b0, address, 32'd0);
    host_busy = 1'b1;
    reg_req = 1'b1;
    core_reset_in = 0;
    core_reset_out = 0;
    core_pulse_done = 1'b0;
    fork
      pulse_core_reset(delay, length);
    join_none
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no acknowledge for read of %h", address));
        break;
      end
    end
    if (core_reset_in != 0 && reg_edge_time >= core_reset_in
        && (core_reset_out == 0 || reg_edge_time <= core_reset_out)) begin
      fail($sformatf("reg_ack of the read of %h rose at %0t, inside the core reset from %0t",
                     address, reg_edge_time, core_reset_in));
    end
    read_value = reg_rdata;
    if (trace) begin
      $display("trace %0d: read %h near a core reset %0.1f ns after the request gives %h",
               cycle, address, delay, read_value);
    end
    if ((read_value & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h with a core reset %0.1f ns after the request: expected %h under mask %h, got %h",
                     address, delay, expected, mask, read_value));
    end
    reg_req = 1'b0;
    wait (core_pulse_done);
    while (reg_ack !== 1'b0) @(negedge clk_reg);
    host_busy = 1'b0;
  endtask

  task automatic wait_ack_and_check(input logic [11:0] address, input logic [31:0] expected,
                                    input logic [31:0] mask);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no acknowledge for read of %h", address));
        break;
      end
    end
    read_value = reg_rdata;
    if ((read_value & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h: expected %h under mask %h, got %h", address, expected, mask, read_value));
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge clk_reg);
    host_busy = 1'b0;
  endtask

  // SEARCH_LAST against the port-side window of the search
  // The search cannot start before the searched burst's last cell, and it has
  // finished by the poll that saw its result, so its cycle count lies between
  // 512 per pass and that window. A pass takes at most SEARCH_PASS_MAX cycles.
  localparam int SEARCH_PASS_MAX = 540;

  task automatic host_search_figure(input logic [31:0] expected, input logic [31:0] mask,
                                    input int unsigned burst);
    int unsigned cycles;
    int unsigned passes;
    int unsigned window;
    host_read_check(12'h004, expected, mask);
    cycles = read_value[15:0];
    passes = read_value[20:16];
    window = poll_cycle - burst_end_cycle[burst];
    $display("FIGURE search_cycles %0d", cycles);
    $display("FIGURE search_passes %0d", passes);
    $display("search of burst %0d: %0d cycles in %0d passes, port-side window %0d cycles",
             burst, cycles, passes, window);
    if (cycles < passes * 512 || cycles > window) begin
      fail($sformatf("SEARCH_LAST cycles %0d outside [%0d, %0d]", cycles, passes * 512, window));
    end
    if (passes == 0 || cycles > passes * SEARCH_PASS_MAX) begin
      fail($sformatf("SEARCH_LAST cycles %0d in %0d passes, over %0d a pass", cycles, passes, SEARCH_PASS_MAX));
    end
  endtask

  // Abort at the end of a search
  // With +abort_sweep the run goes on after its vectors. Each trial searches a
  // burst in bank 0, fills bank 1 with a second burst, and abandons the search
  // with a third burst, so that the second one is searched next. The timing of
  // the third burst's start and the second burst's end is found at the ports
  // first, because the specification only bounds where a search ends.
  localparam int ABORT_CONTEXT = 2;
  localparam int ABORT_HOLDER = 6;

  int abort_source_bursts [$];
  int abort_frame = 0;
  int abort_trials = 0;

  int unsigned sweep_passes = 0;
  int unsigned sweep_search_cycles = 0;

  task automatic wait_for_cycle(input int unsigned target);
    while (cycle < target) @(negedge clk_core);
  endtask

  task automatic wait_search_idle();
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      host_transfer(1'b0, REG_SEARCH, 32'd0, value);
      if (value[0] === 1'b0) return;
    end
    fail("search still busy after 200 reads of SEARCH");
  endtask

  // A completed search has read its bank once a pass
  task automatic check_search_last(output logic [31:0] value);
    host_transfer(1'b0, REG_SEARCH_LAST, 32'd0, value);
    if (int'(value[15:0]) < 512 * int'(sweep_passes) || int'(value[20:16]) != int'(sweep_passes)
        || int'(value[27:24]) != ABORT_CONTEXT || value[28] !== 1'b0) begin
      fail($sformatf("SEARCH_LAST is %h, expected a search of context %0d in %0d passes of at least 512 cycles, with no peak",
                     value, ABORT_CONTEXT, sweep_passes));
    end
  endtask

  task automatic abort_trial(input int offset, input int gap, output bit abandoned);
    logic [31:0] value;
    int unsigned first;
    int unsigned abort_start;
    int burst;
    int position;
    int phase;
    int cells;

    // The holder's burst ends at its last pilot, so its bank waits for the estimate
    burst = abort_source_bursts[1 + abort_trials % (abort_source_bursts.size() - 1)];
    abort_trials++;
    host_transfer(1'b0, 12'(12'h080 + 4 * ABORT_HOLDER), 32'd0, value);
    position = int'(value[23:16]);
    phase = abort_frame == 0 ? 0 : ((position + 1) % abort_frame) % 4;
    cells = last_pilot_carrier(0, phase) + int'($signed(value[14:8])) - int'(bursts[burst][67:59]) + 1;

    first = cycle + 32;
    abort_start = first + 511 + sweep_search_cycles + offset;
    sweep_bursts.push_back('{first, 4'(ABORT_CONTEXT), 0, 512, -1, 0});
    sweep_bursts.push_back('{abort_start - gap - cells, 4'(ABORT_HOLDER), int'(bursts[burst][67:59]), cells,
                             int'(bursts[burst][48:29]), 0});
    sweep_bursts.push_back('{abort_start, 4'(ABORT_CONTEXT), 0, 64, -1, 0});
    wait_for_cycle(abort_start + 300);
    check_search_last(value);
    host_transfer(1'b0, REG_FLAGS, 32'd0, value);
    if (value[3:0] !== 4'd0 || $isunknown(value[4])) begin
      fail($sformatf("FLAGS is %h after an abort trial", value));
    end
    abandoned = value[4];
    if (abandoned) host_transfer(1'b1, REG_FLAGS, 32'h0000_0010, value);
    wait_search_idle();

    // The search after the abandoned one is the third burst's
    if (abandoned) check_search_last(value);
    if (trace) begin
      $display("trace %0d: third burst %0d cycles after the search's length, second burst %0d cycles before it, %s",
               cycle, offset, gap, abandoned ? "abandoned" : "completed");
    end
  endtask

  task automatic abort_sweep_run();
    logic [31:0] value;
    int unsigned first;
    int source;
    longint word;
    int low;
    int high;
    int middle;
    int last_offset;
    int last_gap;
    bit abandoned;
    int trials;

    watchdog_cycle = cycle + 600000;
    frame_checks_on = 1'b0;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);

    // A burst of a context in acquisition gives its bank up at its end while another is
    // searched, so the bank beside the search is held by a tracked DRM+ context, set up as
    // the vectors' first DRM+ context and acquired on its first burst
    source = -1;
    for (int b = 0; b < int'(run_words[RUN_BURSTS]) && source < 0; b++) begin
      word = last_written(12'(12'h040 + 4 * int'(bursts[b][71:68])));
      if (word >= 0 && word[0] && !word[1]) source = int'(bursts[b][71:68]);
    end
    abort_source_bursts.delete();
    for (int b = 0; b < int'(run_words[RUN_BURSTS]); b++) begin
      if (int'(bursts[b][71:68]) == source && bursts[b][28:26] == FAULT_NONE) abort_source_bursts.push_back(b);
    end
    if (source < 0 || abort_source_bursts.size() < 3) begin
      fail("the abort sweep needs a DRM+ context with three bursts in the vectors");
      return;
    end
    free_outputs = 1'b1;
    for (int h = 0; h < int'(run_words[RUN_HOST]); h++) begin
      if (host_ops[h][103:100] == OP_WRITE && host_ops[h][99:88] >= 12'h010 && host_ops[h][99:88] < 12'h040) begin
        host_transfer(1'b1, host_ops[h][99:88], host_ops[h][87:56], value);
      end
    end
    host_transfer(1'b1, 12'(12'h040 + 4 * ABORT_HOLDER), 32'(last_written(12'(12'h040 + 4 * source))) & ~32'h4, value);
    host_transfer(1'b1, 12'(12'h041 + 4 * ABORT_HOLDER), 32'(last_written(12'(12'h041 + 4 * source))), value);
    host_transfer(1'b1, 12'(12'h042 + 4 * ABORT_HOLDER), 32'(last_written(12'(12'h042 + 4 * source))) | 32'hFF00_0000,
                  value);
    host_transfer(1'b1, REG_CONTROL, 32'h0000_0001, value);
    host_transfer(1'b0, REG_STD_FRAME, 32'd0, value);
    abort_frame = int'(value[7:0]);
    abort_trials = 0;
    twin_acquire(ABORT_HOLDER, abort_source_bursts[0]);
    first = cycle + 32;
    sweep_bursts.push_back('{first, 4'(ABORT_HOLDER), int'(bursts[abort_source_bursts[1]][67:59]),
                             int'(bursts[abort_source_bursts[1]][58:49]), int'(bursts[abort_source_bursts[1]][48:29]), 0});
    wait_for_cycle(first + 1200);
    host_transfer(1'b0, 12'(12'h080 + 4 * ABORT_HOLDER), 32'd0, value);
    if (value[1:0] != 2'd1 && value[1:0] != 2'd2) begin
      fail($sformatf("the abort sweep's holding context %0d does not track: CTX_STATE %h", ABORT_HOLDER, value));
      return;
    end

    host_transfer(1'b1, 12'(12'h040 + 4 * ABORT_CONTEXT), 32'h0000_0001, value);
    host_transfer(1'b1, 12'(12'h041 + 4 * ABORT_CONTEXT), 32'hFFFF_FFFF, value);
    host_transfer(1'b0, REG_INFO, 32'd0, value);
    sweep_passes = value[12:8];

    // Length of an undisturbed search
    first = cycle + 32;
    sweep_bursts.push_back('{first, 4'(ABORT_CONTEXT), 0, 512, -1, 0});
    wait_for_cycle(first + 600);
    wait_search_idle();
    check_search_last(value);
    sweep_search_cycles = value[15:0];

    // Last start of the third burst that abandons the search
    low = -16;
    high = 112;
    while (high - low > 1) begin
      middle = low + (high - low) / 2;
      abort_trial(middle, 0, abandoned);
      if (abandoned) low = middle;
      else high = middle;
    end
    if (low == -16 || high == 112) begin
      fail($sformatf("no end of the search found between %0d and %0d cycles", -16, 112));
    end
    last_offset = low;

    // Earliest end of the second burst that keeps its bank busy
    low = 0;
    high = 32;
    while (high - low > 1) begin
      middle = low + (high - low) / 2;
      abort_trial(last_offset, middle, abandoned);
      if (abandoned) low = middle;
      else high = middle;
    end
    if (high == 32) begin
      fail("the second burst keeps its bank busy however early it ends");
    end
    last_gap = low;

    trials = 0;
    for (int offset = last_offset - 7; offset <= last_offset; offset++) begin
      for (int gap = last_gap - 2; gap < last_gap; gap++) begin
        if (gap < 0) continue;
        abort_trial(offset, gap, abandoned);
        if (!abandoned) begin
          fail($sformatf("third burst %0d cycles after the search's length did not abandon it", offset));
        end
        trials++;
      end
    end
    host_transfer(1'b1, REG_CONTROL, 32'd0, value);
    free_outputs = 1'b0;
    $display("abort sweep: searches of %0d cycles, last abandoning start at %0d, %0d aborts near the end",
             sweep_search_cycles, last_offset, trials);
  endtask

  // Twin contexts
  // With +twin_sweep the run goes on after a core reset with two contexts set up
  // as the vectors' first DRM+ context. Both acquire on the same burst and then
  // get the same cells for every symbol, so their correction words must agree.
  // The first twin's symbol goes to bank 1 behind a short burst of a context in
  // acquisition, and the second twin's symbol starts in bank 0 up to 25 cycles
  // after the first's last pilot, so that its loop state is read around the
  // first twin's write-back.
  localparam int TWIN_SECOND = 2;
  localparam int TWIN_FIRST = 3;
  localparam int BLOCKER = 5;
  localparam int TWIN_SWEEP_CYCLES = 24;

  function automatic int last_pilot_carrier(input int standard, input int phase);
    last_pilot_carrier = -1;
    for (int h = 0; h < int'(run_words[RUN_HOST]); h++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = host_ops[h][99:88];
      data = host_ops[h][87:56];
      if (host_ops[h][103:100] == OP_WRITE && address >= 12'(12'h400 + 256 * standard + 64 * phase)
          && address < 12'(12'h400 + 256 * standard + 64 * phase + 64) && data[9]) begin
        last_pilot_carrier = int'(data[8:0]);
      end
    end
  endfunction

  // Latest value that the vectors wrote to a register, or -1
  function automatic longint last_written(input logic [11:0] register);
    last_written = -1;
    for (int h = 0; h < int'(run_words[RUN_HOST]); h++) begin
      if (host_ops[h][103:100] == OP_WRITE && host_ops[h][99:88] == register) begin
        last_written = longint'(host_ops[h][87:56]);
      end
    end
  endfunction

  task automatic twin_acquire(input int twin, input int burst);
    logic [31:0] value;
    int unsigned first;
    first = cycle + 32;
    sweep_bursts.push_back('{first, 4'(twin), int'(bursts[burst][67:59]), int'(bursts[burst][58:49]),
                             int'(bursts[burst][48:29]), 0});
    wait_for_cycle(first + int'(bursts[burst][58:49]) + 600);
    wait_search_idle();
    host_transfer(1'b0, 12'(12'h080 + 4 * twin), 32'd0, value);
    if (value[1:0] == 2'd0) begin
      fail($sformatf("twin context %0d did not acquire on the cells of burst %0d", twin, burst));
    end
  endtask

  task automatic twin_sweep_run();
    logic [31:0] value;
    int source;
    int source_bursts [$];
    longint word;
    int frame;
    int unsigned first;

    source = -1;
    for (int b = 0; b < int'(run_words[RUN_BURSTS]) && source < 0; b++) begin
      word = last_written(12'(12'h040 + 4 * int'(bursts[b][71:68])));
      if (word >= 0 && word[0] && !word[1]) source = int'(bursts[b][71:68]);
    end
    for (int b = 0; b < int'(run_words[RUN_BURSTS]); b++) begin
      if (int'(bursts[b][71:68]) == source && bursts[b][28:26] == FAULT_NONE) source_bursts.push_back(b);
    end
    if (source < 0 || source_bursts.size() < 2) begin
      fail("the twin sweep needs a DRM+ context with two bursts in the vectors");
      return;
    end

    watchdog_cycle = cycle + 400000;
    frame_checks_on = 1'b0;
    free_outputs = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);

    // Standards as the vectors left them, twins as the source context
    for (int h = 0; h < int'(run_words[RUN_HOST]); h++) begin
      if (host_ops[h][103:100] == OP_WRITE && host_ops[h][99:88] >= 12'h010 && host_ops[h][99:88] < 12'h040) begin
        host_transfer(1'b1, host_ops[h][99:88], host_ops[h][87:56], value);
      end
    end
    for (int twin = TWIN_SECOND; twin <= TWIN_FIRST; twin++) begin
      host_transfer(1'b1, 12'(12'h040 + 4 * twin), 32'(last_written(12'(12'h040 + 4 * source))) & ~32'h4, value);
      host_transfer(1'b1, 12'(12'h041 + 4 * twin), 32'(last_written(12'(12'h041 + 4 * source))), value);
      host_transfer(1'b1, 12'(12'h042 + 4 * twin), 32'(last_written(12'(12'h042 + 4 * source))) | 32'hFF00_0000,
                    value);
    end
    host_transfer(1'b1, 12'(12'h040 + 4 * BLOCKER), 32'h0000_0001, value);
    host_transfer(1'b1, 12'(12'h041 + 4 * BLOCKER), 32'hFFFF_FFFF, value);
    host_transfer(1'b1, REG_CONTROL, 32'(last_written(REG_CONTROL)) | 32'h1, value);
    host_transfer(1'b0, REG_STD_FRAME, 32'd0, value);
    frame = int'(value[7:0]);

    twin_acquire(TWIN_SECOND, source_bursts[0]);
    twin_acquire(TWIN_FIRST, source_bursts[0]);

    for (int delay = 1; delay <= TWIN_SWEEP_CYCLES; delay++) begin
      int burst;
      int position;
      int offset;
      int phase;
      int last_pilot;
      int cells;
      int corrections_second;
      int corrections_first;
      burst = source_bursts[1 + (delay - 1) % (source_bursts.size() - 1)];
      host_transfer(1'b0, 12'(12'h080 + 4 * TWIN_FIRST), 32'd0, value);
      position = int'(value[23:16]);
      offset = int'($signed(value[14:8]));
      phase = frame == 0 ? 0 : ((position + 1) % frame) % 4;
      last_pilot = last_pilot_carrier(0, phase);
      if (last_pilot < 0) begin
        fail($sformatf("no last pilot in the DRM+ list of pilot phase %0d", phase));
        return;
      end
      cells = last_pilot + offset - int'(bursts[burst][67:59]) + 1 + delay;
      if (cells > int'(bursts[burst][58:49])) cells = int'(bursts[burst][58:49]);
      corrections_second = free_corrections[TWIN_SECOND];
      corrections_first = free_corrections[TWIN_FIRST];
      first = cycle + 32;
      sweep_bursts.push_back('{first, 4'(BLOCKER), 0, 8, -1, 0});
      sweep_bursts.push_back('{first + 8, 4'(TWIN_FIRST), int'(bursts[burst][67:59]), cells,
                               int'(bursts[burst][48:29]), 0});
      sweep_bursts.push_back('{first + 8 + cells, 4'(TWIN_SECOND), int'(bursts[burst][67:59]),
                               int'(bursts[burst][58:49]), int'(bursts[burst][48:29]), 0});
      wait_for_cycle(first + 8 + cells + int'(bursts[burst][58:49]) + 600);
      host_transfer(1'b1, REG_FLAGS, 32'h0000_001F, value);
      if (free_corrections[TWIN_SECOND] != corrections_second + 1
          || free_corrections[TWIN_FIRST] != corrections_first + 1) begin
        fail($sformatf("twins sent %0d and %0d correction words for one symbol each",
                       free_corrections[TWIN_SECOND] - corrections_second, free_corrections[TWIN_FIRST] - corrections_first));
      end else if (free_words[TWIN_SECOND] !== free_words[TWIN_FIRST]) begin
        fail($sformatf("twins differ with the second starting %0d cycles after the first's last pilot: freq %h drift %h against freq %h drift %h",
                       delay + 1, free_words[TWIN_SECOND][47:24], free_words[TWIN_SECOND][23:0], free_words[TWIN_FIRST][47:24],
                       free_words[TWIN_FIRST][23:0]));
      end
      if (trace) begin
        $display("trace %0d: second twin %0d cycles after the first's last pilot, freq %h drift %h", cycle, delay + 1,
                 free_words[TWIN_SECOND][47:24], free_words[TWIN_SECOND][23:0]);
      end
    end
    host_transfer(1'b1, REG_CONTROL, 32'd0, value);
    free_outputs = 1'b0;
    $display("twin sweep: twins of context %0d agree over %0d symbols", source, TWIN_SWEEP_CYCLES);
  endtask

  // Core reset before a phase of the testbench's own
  task automatic phase_reset(input int unsigned cycles);
    watchdog_cycle = cycle + cycles;
    frame_checks_on = 1'b0;
    free_outputs = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);
  endtask

  // Out-of-order tail
  // With +order_tail a burst ends with cells of the neighbouring context, which are
  // dropped. The burst still ends at its gap, so its search must start. With a tail
  // longer than the CORDIC the end token is the only cell in flight.
  localparam int TAIL_CONTEXT = 2;

  task automatic order_tail_run();
    logic [31:0] value;
    int unsigned first;
    int tails [6] = '{1, 7, 8, 9, 16, 40};

    phase_reset(200000);
    host_transfer(1'b1, REG_STD_FRAME, 32'd40, value);
    host_transfer(1'b1, 12'(12'h040 + 4 * TAIL_CONTEXT), 32'h0000_0001, value);
    host_transfer(1'b1, 12'(12'h041 + 4 * TAIL_CONTEXT), 32'hFFFF_FFFF, value);
    host_transfer(1'b1, REG_CONTROL, 32'h0000_0001, value);

    foreach (tails[t]) begin
      first = cycle + 32;
      sweep_bursts.push_back('{first, 4'(TAIL_CONTEXT), 0, 64, -1, tails[t]});
      wait_for_cycle(first + 64 + 200);
      host_transfer(1'b0, REG_SEARCH, 32'd0, value);
      if (value[0] !== 1'b1 || int'(value[7:4]) != TAIL_CONTEXT) begin
        fail($sformatf("SEARCH reads %h after a burst whose last %0d cells were out of order, expected a search of context %0d",
                       value, tails[t], TAIL_CONTEXT));
      end
      wait_search_idle();
      host_transfer(1'b0, REG_FLAGS, 32'd0, value);
      if (value[2] !== 1'b1) begin
        fail($sformatf("FLAGS is %h after %0d cells out of order", value, tails[t]));
      end
      host_transfer(1'b1, REG_FLAGS, 32'h0000_001F, value);
    end
    host_transfer(1'b1, REG_CONTROL, 32'd0, value);
    free_outputs = 1'b0;
    $display("order tail: %0d bursts with out-of-order tails searched", $size(tails));
  endtask

  // Threshold rule in both banks
  // With +bank_threshold the threshold at which one set of 512 cells stops giving a
  // peak is found by halving in bank 0, and the same cells in bank 1 must give a peak
  // one below it and none at it. A burst goes to bank 0 whenever that one is free, so
  // the cells reach bank 1 only behind a search that holds bank 0 and ends while
  // they fill.
  localparam int THRESHOLD_CONTEXT = 2;

  int unsigned threshold_search_cycles = 0;
  int threshold_cells = 0;

  task automatic threshold_search(input logic [31:0] threshold, input bit bank_one, output bit found);
    logic [31:0] value;
    int unsigned first;
    if (bank_one) begin
      host_transfer(1'b1, 12'(12'h041 + 4 * THRESHOLD_CONTEXT), 32'hFFFF_FFFF, value);
      first = cycle + 32;
      sweep_bursts.push_back('{first, 4'(THRESHOLD_CONTEXT), 0, 8, -1, 0});
      sweep_bursts.push_back('{first + 8 + threshold_search_cycles - 300, 4'(THRESHOLD_CONTEXT), 0, 512,
                               threshold_cells, 0});
      wait_for_cycle(first + 8 + 100);
      host_transfer(1'b1, 12'(12'h041 + 4 * THRESHOLD_CONTEXT), threshold, value);
      wait_for_cycle(first + 8 + threshold_search_cycles + 212 + 200);
    end else begin
      host_transfer(1'b1, 12'(12'h041 + 4 * THRESHOLD_CONTEXT), threshold, value);
      first = cycle + 32;
      sweep_bursts.push_back('{first, 4'(THRESHOLD_CONTEXT), 0, 512, threshold_cells, 0});
      wait_for_cycle(first + 512 + 200);
    end
    wait_search_idle();
    host_transfer(1'b0, REG_SEARCH_LAST, 32'd0, value);
    if (int'(value[27:24]) != THRESHOLD_CONTEXT || int'(value[15:0]) < 512 * int'(value[20:16])) begin
      fail($sformatf("SEARCH_LAST is %h, expected a full search of context %0d", value, THRESHOLD_CONTEXT));
    end
    threshold_search_cycles = value[15:0];
    found = value[28];
    host_transfer(1'b0, REG_FLAGS, 32'd0, value);
    if (value[4] !== 1'b0) begin
      fail($sformatf("FLAGS is %h, a threshold search was abandoned", value));
    end

    // back to acquisition after a peak
    if (found) begin
      host_transfer(1'b1, 12'(12'h040 + 4 * THRESHOLD_CONTEXT), 32'h0000_0005, value);
    end
  endtask

  task automatic bank_threshold_run();
    logic [31:0] value;
    longint low;
    longint high;
    longint middle;
    bit found;

    phase_reset(600000);

    // Random cells behind the vectors' own, not a vector symbol. The pilots of a vector
    // symbol agree with the pattern, and with them a phase bit stuck in one bank left
    // the power unchanged.
    threshold_cells = int'(run_words[RUN_CELLS]);
    for (int i = 0; i < 512; i++) cells[threshold_cells + i] = $urandom;

    host_transfer(1'b1, REG_STD_FRAME, 32'd40, value);
    host_transfer(1'b1, 12'(12'h040 + 4 * THRESHOLD_CONTEXT), 32'h0000_0001, value);
    host_transfer(1'b1, REG_CONTROL, 32'h0000_0001, value);

    threshold_search(32'd0, 1'b0, found);
    if (!found) begin
      fail("the threshold cells give no peak at CTX_THRESHOLD 0");
      return;
    end

    // Power >> 2 lies in (low, high]
    low = 0;
    high = 64'hFFFF_FFFF;
    while (high - low > 1) begin
      middle = low + (high - low) / 2;
      threshold_search(32'(middle), 1'b0, found);
      if (found) low = middle;
      else high = middle;
    end

    threshold_search(32'(low), 1'b1, found);
    if (!found) begin
      fail($sformatf("the threshold cells give a peak at CTX_THRESHOLD %h in bank 0 but not in bank 1", 32'(low)));
    end
    threshold_search(32'(high), 1'b1, found);
    if (found) begin
      fail($sformatf("the threshold cells give no peak at CTX_THRESHOLD %h in bank 0 but one in bank 1", 32'(high)));
    end
    host_transfer(1'b1, REG_CONTROL, 32'd0, value);
    free_outputs = 1'b0;
    $display("bank threshold: power >> 2 of the threshold cells is %0d in both banks", high);
  endtask

  // Ruled-out pilot phases
  // With +phase_mask one ISDB-Tsb context in acquisition never finds a peak. Each
  // character of the schedule is one burst. I comes with no search running and is
  // checked against the mask that the testbench keeps. B comes during a search, is
  // not searched, and only moves the count. X is on a ruled-out phase and is followed
  // at once by Y, which then takes bank 1 because bank 0 is still filling, and Y is
  // checked as I is.
  localparam int MASK_CONTEXT = 6;

  task automatic phase_mask_run();
    logic [31:0] value;
    int unsigned first;
    string schedule;
    logic [3:0] mask;
    int searched_phase;
    int searches;
    bit expected;

    schedule = "IBBBIIBBIXYBXYIII";
    phase_reset(300000);
    host_transfer(1'b1, REG_STD_FRAME_ISDB, 32'd40, value);
    host_transfer(1'b1, 12'(12'h040 + 4 * MASK_CONTEXT), 32'h0000_0003, value);
    host_transfer(1'b1, 12'(12'h041 + 4 * MASK_CONTEXT), 32'hFFFF_FFFF, value);
    host_transfer(1'b1, REG_CONTROL, 32'h0000_0001, value);

    mask = 4'd0;
    searched_phase = -1;
    searches = 0;
    for (int i = 0; i < schedule.len(); i++) begin
      int checked;
      if (schedule[i] == "Y") continue;
      if (schedule[i] != "B") begin
        wait_search_idle();
        if (searched_phase >= 0) begin
          mask[searched_phase] = 1'b1;
          if (mask == 4'hF) mask = 4'd0;
          searched_phase = -1;
        end
      end
      checked = schedule[i] == "X" ? i + 1 : i;
      if (schedule[i] == "X" && !mask[i % 4]) begin
        fail($sformatf("burst %0d of the phase mask schedule is not on a ruled-out phase", i));
      end
      first = cycle + 32;
      sweep_bursts.push_back('{first, 4'(MASK_CONTEXT), 0, 8, -1, 0});
      if (schedule[i] == "X") sweep_bursts.push_back('{first + 8, 4'(MASK_CONTEXT), 0, 8, -1, 0});
      wait_for_cycle(first + 8 * (checked - i + 1) + 200);
      if (schedule[i] != "B") begin
        expected = !mask[checked % 4];
        host_transfer(1'b0, REG_SEARCH, 32'd0, value);
        if (value[0] !== expected || (expected && int'(value[7:4]) != MASK_CONTEXT)) begin
          fail($sformatf("SEARCH reads %h after burst %0d of the schedule with phases %b ruled out, expected %0s",
                         value, checked, mask, expected ? "a search" : "no search"));
        end
        if (expected) begin
          searched_phase = checked % 4;
          searches++;
        end
      end
    end
    wait_search_idle();
    host_transfer(1'b1, REG_CONTROL, 32'd0, value);
    free_outputs = 1'b0;
    $display("phase mask: %0d bursts, %0d searched", schedule.len(), searches);
  endtask

  // Drivers of the vectors, started once a case
  int case_number = -1;

  initial begin
    int played = -1;
    forever begin
      wait (case_number > played);
      played = case_number;
      play_resets();
    end
  end

  initial begin
    int played = -1;
    forever begin
      wait (case_number > played);
      played = case_number;
      play_west();
    end
  end

  initial begin
    int played = -1;
    forever begin
      wait (case_number > played);
      played = case_number;
      play_host();
    end
  end

  // Play one case
  task automatic play_case(input int index);
    if (index > 0) load_case(case_names[index]);

    // A case whose register writes rely on the phase of clk_reg names the cycle at which
    // it starts. Played first it waits for that cycle, and behind another case it must
    // start there.
    if (run_words[RUN_START] != 0) begin
      watchdog_cycle = run_words[RUN_START] + run_words[RUN_WATCHDOG];
      if (index == 0) while (cycle < run_words[RUN_START]) @(negedge clk_core);
      if (cycle != run_words[RUN_START]) begin
        fail($sformatf("case %s starts at cycle %0d, not at cycle %0d as its vectors assume",
                       case_names[index], cycle, run_words[RUN_START]));
      end
    end
    base_cycle = cycle;
    watchdog_cycle = base_cycle + run_words[RUN_WATCHDOG];
    case_number = index;
    wait (west_done && host_done && resets_done);
    while (cycle < base_cycle + run_words[RUN_END_CYCLE]) @(negedge clk_core);
    if (east_index != int'(run_words[RUN_EAST])) begin
      fail($sformatf("%0d east cells of %0d seen", east_index, run_words[RUN_EAST]));
    end
    if (symbol_cells_left != 0) begin
      fail($sformatf("last symbol short by %0d cells", symbol_cells_left));
    end
    if (corr_index != int'(run_words[RUN_CORR])) begin
      fail($sformatf("%0d correction words of %0d seen", corr_index, run_words[RUN_CORR]));
    end
    if (run_words[RUN_FIGURES][0]) begin
      $display("FIGURE pilot_latency_cycles %0d", worst_latency);
      $display("worst pilot latency at east symbol %0d", worst_latency_symbol);
    end
    $display("test %s: %0d cycles, %0d east cells, %0d symbols, %0d correction words checked",
             test_name, cycle - base_cycle, east_index, symbol_index, corr_index);
    if (frame_contexts != 0) begin
      $display("frame check: %0d frame starts and %0d CTX_STATE reads of %0d ISDB-Tsb contexts checked",
               frame_starts_checked, frame_reads_checked, frame_contexts);
    end
    report_hold_checks();
    report_meet_check();
  endtask

  // Finish
  // The run's own phases follow its vectors, and the cases of +then follow them.
  initial begin
    wait (started);
    play_case(0);
    if (only_case.len() == 0) begin
      if (errors == 0 && abort_sweep) abort_sweep_run();
      if (errors == 0 && twin_sweep) twin_sweep_run();
      if (errors == 0 && order_tail) order_tail_run();
      if (errors == 0 && bank_threshold) bank_threshold_run();
      if (errors == 0 && phase_mask) phase_mask_run();
    end
    for (int i = 1; i < case_names.size() && errors == 0; i++) play_case(i);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
      $error("bench mismatch");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
