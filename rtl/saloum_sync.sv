// Saloum-SYNC post-FFT OFDM synchronizer, flat top level
module saloum_sync #(
  parameter int LANES = 8
) (
  // clocks, resets and test
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // west cell input
  input  logic        cell_in_valid,
  input  logic        cell_in_start,
  input  logic [3:0]  cell_in_context,
  input  logic [8:0]  cell_in_carrier,
  input  logic [31:0] cell_in_iq,

  // west corrections
  output logic        corr_valid,
  output logic [3:0]  corr_context,
  output logic [23:0] corr_freq,
  output logic [23:0] corr_drift,

  // east corrected cells
  output logic        cell_out_valid,
  output logic        cell_out_start,
  output logic        cell_out_frame,
  output logic [3:0]  cell_out_context,
  output logic [8:0]  cell_out_carrier,
  output logic [31:0] cell_out_iq,

  // south register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // scan ports stand unconnected until stitching
  assign scan_out = 8'd0;

  // Clock roots
  logic clk_core_root;
  logic clk_reg_root;

  clock_mux u_core_mux (
    .clk_functional (clk_core),
    .clk_test       (clk_scan),
    .select_test    (test_mode),
    .clk_out        (clk_core_root)
  );

  clock_mux u_reg_mux (
    .clk_functional (clk_reg),
    .clk_test       (clk_scan),
    .select_test    (test_mode),
    .clk_out        (clk_reg_root)
  );

  // Resets
  logic core_reset_n;
  logic reg_reset_n;

  reset_sync u_core_reset (
    .clk         (clk_core_root),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_reg_reset (
    .clk         (clk_reg_root),
    .reset_in_n  (rst_reg_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_reset_n)
  );

  // Regional gates
  logic input_enable;
  logic pilot_enable;
  logic corr_enable;
  logic rot_enable;
  logic reg_enable;
  logic clk_input_region;
  logic clk_pilot_region;
  logic clk_corr_region;
  logic clk_rot_region;
  logic clk_reg_region;

  clock_gate u_cg_input (
    .clk_in      (clk_core_root),
    .enable      (input_enable),
    .test_enable (scan_en),
    .clk_out     (clk_input_region)
  );

  clock_gate u_cg_pilot (
    .clk_in      (clk_core_root),
    .enable      (pilot_enable),
    .test_enable (scan_en),
    .clk_out     (clk_pilot_region)
  );

  clock_gate u_cg_corr (
    .clk_in      (clk_core_root),
    .enable      (corr_enable),
    .test_enable (scan_en),
    .clk_out     (clk_corr_region)
  );

  clock_gate u_cg_rot (
    .clk_in      (clk_core_root),
    .enable      (rot_enable),
    .test_enable (scan_en),
    .clk_out     (clk_rot_region)
  );

  clock_gate u_cg_reg (
    .clk_in      (clk_core_root),
    .enable      (reg_enable),
    .test_enable (scan_en),
    .clk_out     (clk_reg_region)
  );

  // Input stage to CORDIC
  logic        start_request;
  logic [3:0]  start_context;
  logic [8:0]  start_carrier;
  logic        lost_start;
  logic [3:0]  lost_context;
  logic        drop_end;
  logic [3:0]  drop_end_context;
  logic        grant_valid;
  logic        grant_bank;
  logic        take_valid;
  logic        take_start;
  logic        take_bank;
  logic [3:0]  take_context;
  logic [8:0]  take_carrier;
  logic [31:0] take_iq;
  logic        take_end;
  logic        take_end_bank;
  logic [3:0]  take_end_context;
  logic        taken_burst_next;
  logic        flag_overrun;
  logic        flag_no_start;
  logic        flag_order;

  // CORDIC output
  logic        cell_valid;
  logic        cell_start;
  logic        cell_bank;
  logic        cell_bank_next;
  logic [3:0]  cell_context;
  logic [8:0]  cell_carrier;
  logic [15:0] cell_magnitude;
  logic [15:0] cell_phase;
  logic        cell_end;
  logic        cell_end_bank;
  logic [3:0]  cell_end_context;
  logic        cell_start_current;
  logic        cell_end_current;
  logic [1:0][3:0]      list_known;
  logic [1:0][3:0]      list_last_found;
  logic [1:0][3:0][8:0] list_last_carrier;
  logic [1:0]  bank_estimate_lost;

  // Bank ports
  logic        search_read;
  logic        search_read_bank;
  logic [8:0]  search_address;
  logic [31:0] search_capture0;
  logic [31:0] search_capture1;
  logic        rotate_read;
  logic        rotate_read_bank;
  logic [8:0]  rotate_address;
  logic [31:0] rotate_capture0;
  logic [31:0] rotate_capture1;

  // Search
  // Slope copies in turns per carrier (2^-16), nearest zero slope first:
  // 0, +0.027 and -0.027
  localparam int COPIES = 3;
  localparam int COPY_BITS = $clog2(COPIES);
  localparam logic [COPIES-1:0][15:0] COPY_SLOPE = {16'hF917, 16'h06E9, 16'h0000};

  logic        search_start;
  logic        search_abort;
  logic        search_bank;
  logic        search_standard;
  logic [31:0] search_threshold;
  logic        search_busy;
  logic        search_done;
  logic        search_found;
  logic [6:0]  search_offset;
  logic [COPY_BITS-1:0] search_copy;
  logic [4:0]  search_pass;
  logic [15:0] last_search_cycles;
  logic [4:0]  last_search_passes;

  // Estimate and loops
  logic        estimate_valid;
  logic        estimate_bank;
  logic [3:0]  estimate_context;
  logic [15:0] estimate_phase;
  logic [23:0] estimate_slope;
  logic [15:0] estimate_advance;
  logic        estimate_advance_valid;
  logic        estimate_tmcc_valid;
  logic        estimate_tmcc_bit;
  logic        estimate_incoherent;
  logic        estimate_failed;
  logic        estimate_failed_bank;
  logic        estimate_rejected;
  logic        estimator_busy;
  logic        acquire_valid;
  logic [3:0]  acquire_context;
  logic [1:0]  acquire_keep;
  logic [6:0]  acquire_offset;
  logic        release_valid;
  logic [3:0]  release_context;
  logic [15:0] context_tracking;
  logic [15:0][6:0] context_offset;
  logic [15:0][1:0] context_pilot_phase;
  logic [15:0] context_candidate;
  logic [15:0][COPY_BITS-1:0] context_copy;
  logic        rotation_valid;
  logic        rotation_bank;
  logic [3:0]  rotation_context;
  logic [15:0] rotation_phase;
  logic [23:0] rotation_slope;
  logic [15:0] tmcc_advance;
  logic [1:0][15:0] bank_guard_term;
  logic [15:0][15:0] context_slope;
  logic        status_host_request;
  logic [3:0]  status_host_context;
  logic [1:0]  status_host_word;
  logic        status_host_taken;
  logic        status_host_done;
  logic [31:0] status_host_read_data;
  logic [15:0] context_tracking_gains;
  logic [15:0] context_incoherent;
  logic        loops_busy;

  // Rotation
  logic [1:0]  bank_waiting;
  logic [1:0][3:0] bank_context;
  logic [1:0][6:0] bank_offset;
  logic [1:0]  bank_frame;
  logic [1:0][8:0] bank_first_carrier;
  logic [1:0][8:0] bank_last_carrier;
  logic        rotate_busy;
  logic        rotate_done;
  logic        rotate_done_bank;
  logic [8:0]  rotate_position;

  // Register port crossing
  logic        host_request;
  logic        host_request_sync;
  logic        host_write;
  logic [11:0] host_address;
  logic [31:0] host_write_data;
  logic        host_done;
  logic [31:0] host_read_data;
  logic        host_busy;
  logic        core_ready;

  // SRAM windows
  logic        pattern_host_pending;
  logic        pattern_host_open;
  logic        pattern_host_request;
  logic        pattern_host_write;
  logic [9:0]  pattern_host_address;
  logic [15:0] pattern_host_write_data;
  logic        pattern_host_taken;
  logic        pattern_host_done;
  logic [15:0] pattern_host_read_data;
  logic        list_host_pending;
  logic        list_host_open;
  logic        list_host_request;
  logic        list_host_write;
  logic [8:0]  list_host_address;
  logic [31:0] list_host_write_data;
  logic        list_host_taken;
  logic        list_host_done;
  logic [31:0] list_host_read_data;

  // Configuration and status
  logic        accept_enable;
  logic        pair_enable;
  logic [3:0]  resampler_delay;
  logic [1:0][8:0] standard_first_carrier;
  logic [1:0][8:0] standard_last_carrier;
  logic [1:0][7:0] standard_frame_length;
  logic        frame_length_write;
  logic        frame_length_standard;
  logic [7:0]  frame_length_value;
  logic        count_reduce_busy;
  logic [1:0][3:0][31:0] fit_a;
  logic [1:0][3:0][31:0] fit_b;
  logic [15:0] context_enable;
  logic [15:0] context_standard;
  logic [15:0] context_restart;
  logic [15:0][15:0] context_guard_ratio;
  logic [15:0][31:0] context_threshold;
  logic [15:0][31:0] context_gains;
  logic [4:0]  flags;
  logic        lost_start_flag;
  logic [3:0]  lost_start_context;
  logic [5:0]  flags_clear;
  logic [15:0][31:0] status_state;
  logic [31:0] search_status;
  logic [31:0] search_last;

  // West input
  input_stage u_input_stage (
    .clk              (clk_core_root),
    .reset_n          (core_reset_n),
    .cell_in_valid    (cell_in_valid),
    .cell_in_start    (cell_in_start),
    .cell_in_context  (cell_in_context),
    .cell_in_carrier  (cell_in_carrier),
    .cell_in_iq       (cell_in_iq),
    .accept_enable    (accept_enable),
    .context_enable   (context_enable),
    .start_request    (start_request),
    .start_context    (start_context),
    .start_carrier    (start_carrier),
    .lost_start       (lost_start),
    .lost_context     (lost_context),
    .drop_end         (drop_end),
    .drop_end_context (drop_end_context),
    .grant_valid      (grant_valid),
    .grant_bank       (grant_bank),
    .take_valid       (take_valid),
    .take_start       (take_start),
    .take_bank        (take_bank),
    .take_context     (take_context),
    .take_carrier     (take_carrier),
    .take_iq          (take_iq),
    .take_end         (take_end),
    .take_end_bank    (take_end_bank),
    .take_end_context (take_end_context),
    .taken_burst_next (taken_burst_next),
    .flag_overrun     (flag_overrun),
    .flag_no_start    (flag_no_start),
    .flag_order       (flag_order)
  );

  cordic_vector u_cordic_vector (
    .clk              (clk_input_region),
    .reset_n          (core_reset_n),
    .take_valid       (take_valid),
    .take_start       (take_start),
    .take_bank        (take_bank),
    .take_context     (take_context),
    .take_carrier     (take_carrier),
    .take_iq          (take_iq),
    .take_end         (take_end),
    .take_end_bank    (take_end_bank),
    .take_end_context (take_end_context),
    .cell_valid       (cell_valid),
    .cell_start       (cell_start),
    .cell_bank        (cell_bank),
    .cell_bank_next   (cell_bank_next),
    .cell_context     (cell_context),
    .cell_carrier     (cell_carrier),
    .cell_magnitude   (cell_magnitude),
    .cell_phase       (cell_phase),
    .cell_end         (cell_end),
    .cell_end_bank    (cell_end_bank),
    .cell_end_context (cell_end_context)
  );

  symbol_buffer u_symbol_buffer (
    .clk_input        (clk_input_region),
    .clk_rotate       (clk_rot_region),
    .reset_n          (core_reset_n),
    .cell_valid       (cell_valid),
    .cell_bank        (cell_bank),
    .cell_carrier     (cell_carrier),
    .cell_magnitude   (cell_magnitude),
    .cell_phase       (cell_phase),
    .search_read      (search_read),
    .search_read_bank (search_read_bank),
    .search_address   (search_address),
    .search_capture0  (search_capture0),
    .search_capture1  (search_capture1),
    .rotate_read      (rotate_read),
    .rotate_read_bank (rotate_read_bank),
    .rotate_address   (rotate_address),
    .rotate_capture0  (rotate_capture0),
    .rotate_capture1  (rotate_capture1)
  );

  // Search
  correlator #(
    .LANES      (LANES),
    .COPIES     (COPIES),
    .COPY_SLOPE (COPY_SLOPE)
  ) u_correlator (
    .clk                     (clk_corr_region),
    .reset_n                 (core_reset_n),
    .search_start            (search_start),
    .search_abort            (search_abort),
    .search_bank             (search_bank),
    .search_standard         (search_standard),
    .search_threshold        (search_threshold),
    .search_read             (search_read),
    .search_read_bank        (search_read_bank),
    .search_address          (search_address),
    .search_capture0         (search_capture0),
    .search_capture1         (search_capture1),
    .search_busy             (search_busy),
    .search_done             (search_done),
    .search_found            (search_found),
    .search_offset           (search_offset),
    .search_copy             (search_copy),
    .search_pass             (search_pass),
    .last_search_cycles      (last_search_cycles),
    .last_search_passes      (last_search_passes),
    .pattern_host_request    (pattern_host_request),
    .pattern_host_write      (pattern_host_write),
    .pattern_host_address    (pattern_host_address),
    .pattern_host_write_data (pattern_host_write_data),
    .pattern_host_taken      (pattern_host_taken),
    .pattern_host_done       (pattern_host_done),
    .pattern_host_read_data  (pattern_host_read_data)
  );

  // Pilots and loops
  pilot_estimator #(
    .COPIES     (COPIES),
    .COPY_SLOPE (COPY_SLOPE)
  ) u_pilot_estimator (
    .clk                    (clk_pilot_region),
    .reset_n                (core_reset_n),
    .take_valid             (take_valid),
    .take_start             (take_start),
    .take_bank              (take_bank),
    .take_context           (take_context),
    .take_dropped           (flag_overrun),
    .cell_valid             (cell_valid),
    .cell_start             (cell_start_current),
    .cell_bank              (cell_bank),
    .cell_bank_next         (cell_bank_next),
    .cell_context           (cell_context),
    .cell_carrier           (cell_carrier),
    .cell_phase             (cell_phase),
    .cell_end               (cell_end_current),
    .cell_end_bank          (cell_end_bank),
    .cell_end_context       (cell_end_context),
    .context_tracking       (context_tracking),
    .context_offset         (context_offset),
    .context_standard       (context_standard),
    .context_pilot_phase    (context_pilot_phase),
    .context_candidate      (context_candidate),
    .context_copy           (context_copy),
    .acquire_valid          (acquire_valid),
    .acquire_context        (acquire_context),
    .acquire_keep           (acquire_keep),
    .standard_first_carrier (standard_first_carrier),
    .context_slope          (context_slope),
    .tmcc_advance           (tmcc_advance),
    .bank_guard_term        (bank_guard_term),
    .fit_a                  (fit_a),
    .fit_b                  (fit_b),
    .estimate_valid         (estimate_valid),
    .estimate_bank          (estimate_bank),
    .estimate_context       (estimate_context),
    .estimate_phase         (estimate_phase),
    .estimate_slope         (estimate_slope),
    .estimate_advance       (estimate_advance),
    .estimate_advance_valid (estimate_advance_valid),
    .estimate_tmcc_valid    (estimate_tmcc_valid),
    .estimate_tmcc_bit      (estimate_tmcc_bit),
    .estimate_incoherent    (estimate_incoherent),
    .estimate_failed        (estimate_failed),
    .estimate_failed_bank   (estimate_failed_bank),
    .estimate_rejected      (estimate_rejected),
    .estimator_busy         (estimator_busy),
    .list_host_request      (list_host_request),
    .list_host_write        (list_host_write),
    .list_host_address      (list_host_address),
    .list_host_write_data   (list_host_write_data),
    .list_host_taken        (list_host_taken),
    .list_host_done         (list_host_done),
    .list_host_read_data    (list_host_read_data),
    .list_known             (list_known),
    .list_last_found        (list_last_found),
    .list_last_carrier      (list_last_carrier),
    .bank_estimate_lost     (bank_estimate_lost)
  );

  loop_filters u_loop_filters (
    .clk                    (clk_pilot_region),
    .reset_n                (core_reset_n),
    .cell_valid             (cell_valid),
    .cell_start             (cell_start_current),
    .cell_bank              (cell_bank),
    .cell_context           (cell_context),
    .context_tracking       (context_tracking),
    .acquire_valid          (acquire_valid),
    .acquire_context        (acquire_context),
    .acquire_offset         (acquire_offset),
    .release_valid          (release_valid),
    .release_context        (release_context),
    .context_gains          (context_gains),
    .context_guard_ratio    (context_guard_ratio),
    .context_offset         (context_offset),
    .resampler_delay        (resampler_delay),
    .estimate_valid         (estimate_valid),
    .estimate_bank          (estimate_bank),
    .estimate_context       (estimate_context),
    .estimate_phase         (estimate_phase),
    .estimate_slope         (estimate_slope),
    .estimate_advance       (estimate_advance),
    .estimate_advance_valid (estimate_advance_valid),
    .estimate_incoherent    (estimate_incoherent),
    .estimate_failed        (estimate_failed),
    .estimate_failed_bank   (estimate_failed_bank),
    .rotation_valid         (rotation_valid),
    .rotation_bank          (rotation_bank),
    .rotation_context       (rotation_context),
    .rotation_phase         (rotation_phase),
    .rotation_slope         (rotation_slope),
    .tmcc_advance           (tmcc_advance),
    .bank_guard_term        (bank_guard_term),
    .corr_valid             (corr_valid),
    .corr_context           (corr_context),
    .corr_freq              (corr_freq),
    .corr_drift             (corr_drift),
    .status_host_request    (status_host_request),
    .status_host_context    (status_host_context),
    .status_host_word       (status_host_word),
    .status_host_taken      (status_host_taken),
    .status_host_done       (status_host_done),
    .status_host_read_data  (status_host_read_data),
    .context_slope          (context_slope),
    .context_tracking_gains (context_tracking_gains),
    .context_incoherent     (context_incoherent),
    .loops_busy             (loops_busy)
  );

  // Rotation and east output
  rotator u_rotator (
    .clk                (clk_rot_region),
    .reset_n            (core_reset_n),
    .bank_waiting       (bank_waiting),
    .bank_context       (bank_context),
    .bank_offset        (bank_offset),
    .bank_frame         (bank_frame),
    .bank_first_carrier (bank_first_carrier),
    .bank_last_carrier  (bank_last_carrier),
    .rotation_valid     (rotation_valid),
    .rotation_bank      (rotation_bank),
    .rotation_phase     (rotation_phase),
    .rotation_slope     (rotation_slope),
    .rotate_read        (rotate_read),
    .rotate_read_bank   (rotate_read_bank),
    .rotate_address     (rotate_address),
    .rotate_capture0    (rotate_capture0),
    .rotate_capture1    (rotate_capture1),
    .cell_out_valid     (cell_out_valid),
    .cell_out_start     (cell_out_start),
    .cell_out_frame     (cell_out_frame),
    .cell_out_context   (cell_out_context),
    .cell_out_carrier   (cell_out_carrier),
    .cell_out_iq        (cell_out_iq),
    .rotate_busy        (rotate_busy),
    .rotate_done        (rotate_done),
    .rotate_done_bank   (rotate_done_bank),
    .rotate_position    (rotate_position)
  );

  // Register port and crossing
  reg_port u_reg_port (
    .clk             (clk_reg_root),
    .reset_n         (reg_reset_n),
    .reset_pin_n     (rst_reg_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_done       (host_done),
    .host_read_data  (host_read_data),
    .core_ready      (core_ready)
  );

  sync_cell u_request_sync (
    .clk      (clk_core_root),
    .reset_n  (core_reset_n),
    .data_in  (host_request),
    .data_out (host_request_sync)
  );

  reg_file #(
    .LANES (LANES)
  ) u_reg_file (
    .clk                     (clk_reg_region),
    .reset_n                 (core_reset_n),
    .reset_pin_n             (rst_core_n),
    .host_request_sync       (host_request_sync),
    .host_write              (host_write),
    .host_address            (host_address),
    .host_write_data         (host_write_data),
    .host_done               (host_done),
    .host_read_data          (host_read_data),
    .host_busy               (host_busy),
    .pattern_host_pending    (pattern_host_pending),
    .list_host_pending       (list_host_pending),
    .pattern_host_open       (pattern_host_open),
    .list_host_open          (list_host_open),
    .pattern_host_request    (pattern_host_request),
    .pattern_host_write      (pattern_host_write),
    .pattern_host_address    (pattern_host_address),
    .pattern_host_write_data (pattern_host_write_data),
    .pattern_host_taken      (pattern_host_taken),
    .pattern_host_done       (pattern_host_done),
    .pattern_host_read_data  (pattern_host_read_data),
    .list_host_request       (list_host_request),
    .list_host_write         (list_host_write),
    .list_host_address       (list_host_address),
    .list_host_write_data    (list_host_write_data),
    .list_host_taken         (list_host_taken),
    .list_host_done          (list_host_done),
    .list_host_read_data     (list_host_read_data),
    .status_host_request     (status_host_request),
    .status_host_context     (status_host_context),
    .status_host_word        (status_host_word),
    .status_host_taken       (status_host_taken),
    .status_host_done        (status_host_done),
    .status_host_read_data   (status_host_read_data),
    .accept_enable           (accept_enable),
    .pair_enable             (pair_enable),
    .resampler_delay         (resampler_delay),
    .standard_first_carrier  (standard_first_carrier),
    .standard_last_carrier   (standard_last_carrier),
    .standard_frame_length   (standard_frame_length),
    .frame_length_write      (frame_length_write),
    .frame_length_standard   (frame_length_standard),
    .frame_length_value      (frame_length_value),
    .count_reduce_busy       (count_reduce_busy),
    .fit_a                   (fit_a),
    .fit_b                   (fit_b),
    .context_enable          (context_enable),
    .context_standard        (context_standard),
    .context_restart         (context_restart),
    .context_guard_ratio     (context_guard_ratio),
    .context_threshold       (context_threshold),
    .context_gains           (context_gains),
    .flags                   (flags),
    .lost_start_flag         (lost_start_flag),
    .lost_start_context      (lost_start_context),
    .flags_clear             (flags_clear),
    .status_state            (status_state),
    .search_status           (search_status),
    .search_last             (search_last)
  );

  // Scheduling and enables
  sequencer #(
    .COPY_BITS (COPY_BITS)
  ) u_sequencer (
    .clk                    (clk_core_root),
    .reset_n                (core_reset_n),
    .reset_pin_n            (rst_core_n),
    .start_request          (start_request),
    .start_context          (start_context),
    .start_carrier          (start_carrier),
    .lost_start             (lost_start),
    .lost_context           (lost_context),
    .drop_end               (drop_end),
    .drop_end_context       (drop_end_context),
    .grant_valid            (grant_valid),
    .grant_bank             (grant_bank),
    .take_valid             (take_valid),
    .take_bank              (take_bank),
    .take_carrier           (take_carrier),
    .take_end               (take_end),
    .take_end_bank          (take_end_bank),
    .taken_burst_next       (taken_burst_next),
    .flag_overrun           (flag_overrun),
    .flag_no_start          (flag_no_start),
    .flag_order             (flag_order),
    .cell_valid             (cell_valid),
    .cell_start             (cell_start),
    .cell_bank              (cell_bank),
    .cell_carrier           (cell_carrier),
    .cell_end               (cell_end),
    .cell_end_bank          (cell_end_bank),
    .cell_end_context       (cell_end_context),
    .cell_start_current     (cell_start_current),
    .cell_end_current       (cell_end_current),
    .estimate_valid         (estimate_valid),
    .estimate_bank          (estimate_bank),
    .estimate_tmcc_valid    (estimate_tmcc_valid),
    .estimate_tmcc_bit      (estimate_tmcc_bit),
    .estimate_failed        (estimate_failed),
    .estimate_failed_bank   (estimate_failed_bank),
    .estimate_rejected      (estimate_rejected),
    .estimator_busy         (estimator_busy),
    .list_known             (list_known),
    .list_last_found        (list_last_found),
    .list_last_carrier      (list_last_carrier),
    .bank_estimate_lost     (bank_estimate_lost),
    .rotation_valid         (rotation_valid),
    .rotation_bank          (rotation_bank),
    .rotation_context       (rotation_context),
    .context_tracking_gains (context_tracking_gains),
    .context_incoherent     (context_incoherent),
    .loops_busy             (loops_busy),
    .acquire_valid          (acquire_valid),
    .acquire_context        (acquire_context),
    .acquire_keep           (acquire_keep),
    .acquire_offset         (acquire_offset),
    .release_valid          (release_valid),
    .release_context        (release_context),
    .context_tracking       (context_tracking),
    .context_offset         (context_offset),
    .context_pilot_phase    (context_pilot_phase),
    .context_candidate      (context_candidate),
    .context_copy           (context_copy),
    .bank_waiting           (bank_waiting),
    .bank_context           (bank_context),
    .bank_offset            (bank_offset),
    .bank_frame             (bank_frame),
    .bank_first_carrier     (bank_first_carrier),
    .bank_last_carrier      (bank_last_carrier),
    .rotate_done            (rotate_done),
    .rotate_done_bank       (rotate_done_bank),
    .rotate_position        (rotate_position),
    .rotate_read            (rotate_read),
    .rotate_read_bank       (rotate_read_bank),
    .rotate_busy            (rotate_busy),
    .search_start           (search_start),
    .search_abort           (search_abort),
    .search_bank            (search_bank),
    .search_standard        (search_standard),
    .search_threshold       (search_threshold),
    .search_busy            (search_busy),
    .search_done            (search_done),
    .search_found           (search_found),
    .search_offset          (search_offset),
    .search_copy            (search_copy),
    .search_pass            (search_pass),
    .last_search_cycles     (last_search_cycles),
    .last_search_passes     (last_search_passes),
    .accept_enable          (accept_enable),
    .pair_enable            (pair_enable),
    .standard_first_carrier (standard_first_carrier),
    .standard_last_carrier  (standard_last_carrier),
    .standard_frame_length  (standard_frame_length),
    .frame_length_write     (frame_length_write),
    .frame_length_standard  (frame_length_standard),
    .frame_length_value     (frame_length_value),
    .count_reduce_busy      (count_reduce_busy),
    .context_enable         (context_enable),
    .context_standard       (context_standard),
    .context_restart        (context_restart),
    .context_threshold      (context_threshold),
    .flags_clear            (flags_clear),
    .flags                  (flags),
    .lost_start_flag        (lost_start_flag),
    .lost_start_context     (lost_start_context),
    .status_state           (status_state),
    .search_status          (search_status),
    .search_last            (search_last),
    .host_request_sync      (host_request_sync),
    .host_busy              (host_busy),
    .pattern_host_pending   (pattern_host_pending),
    .list_host_pending      (list_host_pending),
    .pattern_host_open      (pattern_host_open),
    .list_host_open         (list_host_open),
    .cell_in_valid          (cell_in_valid),
    .input_enable           (input_enable),
    .pilot_enable           (pilot_enable),
    .corr_enable            (corr_enable),
    .rot_enable             (rot_enable),
    .reg_enable             (reg_enable),
    .core_ready             (core_ready)
  );

endmodule
