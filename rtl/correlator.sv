// Integer offset search over the buffered symbol.
// Each pass streams the bank once, addresses 0 to 511, and broadcasts every
// phase to LANES lanes, which correlate it in COPIES copies, copy h turned by
// -COPY_SLOPE[h] per address, one copy for each timing slope. The pattern is
// read LANES - 1 steps ahead of the bank and shifted down a delay line with
// the turn over its span, so lane j meets the pattern word of offset
// p*LANES + j - 32. While the next pass fills its delay line, a shared
// squarer walks copy 0 of the lanes of the pass just finished, and then the
// other copies from a row that takes them before the lanes clear and shifts
// one value a cycle to the squarer, and keeps the best power. Host access to the searched standard's pattern takes the one spare
// cycle between passes.
module correlator #(
  parameter int LANES = 16,
  parameter int COPIES = 3,
  parameter logic [COPIES-1:0][15:0] COPY_SLOPE = {16'hF917, 16'h06E9, 16'h0000},
  localparam int COPY_BITS = COPIES > 1 ? $clog2(COPIES) : 1,
  localparam logic [15:0] TURN_SLOPE = COPIES > 1 ? COPY_SLOPE[1] : 16'd0
) (
  input  logic        clk,
  input  logic        reset_n,

  // command from the sequencer
  input  logic        search_start,
  input  logic        search_abort,
  input  logic        search_bank,
  input  logic        search_standard,
  input  logic [31:0] search_threshold,

  // bank reads on port A
  output logic        search_read,
  output logic        search_read_bank,
  output logic [8:0]  search_address,
  input  logic [31:0] search_capture0,
  input  logic [31:0] search_capture1,

  // result
  output logic        search_busy,
  output logic        search_done,
  output logic        search_found,
  output logic [6:0]  search_offset,
  output logic [COPY_BITS-1:0] search_copy,
  output logic [4:0]  search_pass,
  output logic [15:0] last_search_cycles,
  output logic [4:0]  last_search_passes,

  // host access to the pattern SRAMs
  input  logic        pattern_host_request,
  input  logic        pattern_host_write,
  input  logic [9:0]  pattern_host_address,
  input  logic [15:0] pattern_host_write_data,
  output logic        pattern_host_taken,
  output logic        pattern_host_done,
  output logic [15:0] pattern_host_read_data
);

  localparam int PASSES = (64 + LANES - 1) / LANES;
  localparam int PASS_STEPS = 512 + LANES - 1;
  localparam int WALK_BITS = $clog2(LANES + 1);

  // Sequencing state
  logic        running;
  logic        in_gap;
  logic [4:0]  pass;
  logic [9:0]  step;
  logic signed [10:0] pattern_index;
  logic [15:0] cycle_count;
  logic        last_pass;
  logic        step_last;

  // Issue stage tags, then SRAM cycle and capture cycle
  logic        issue_valid;
  logic        issue_phase;
  logic        issue_first;
  logic        issue_in_range;
  logic        issue_end;
  logic        sample_valid;
  logic        sample_phase;
  logic        sample_first;
  logic        sample_bank;
  logic        capture_bank;
  logic        sample_in_range;
  logic        sample_end;
  logic        capture_valid;
  logic        capture_phase;
  logic        capture_first;
  logic        capture_in_range;
  logic        capture_end;

  // Pattern SRAMs
  logic        drm_enable;
  logic        drm_write;
  logic [8:0]  drm_address;
  logic        isdb_enable;
  logic        isdb_write;
  logic [8:0]  isdb_address;
  logic [15:0] pattern_write_data;
  logic [15:0] drm_read_data;
  logic [15:0] isdb_read_data;
  logic [15:0] pattern_capture_drm;
  logic [15:0] pattern_capture_isdb;

  // Broadcast and delay line
  logic [15:0] capture_phase_word;
  logic        broadcast_valid;
  logic        broadcast_first;
  logic        broadcast_end;
  logic [15:0] broadcast_phase;
  logic [LANES-1:0]       delay_flag;
  logic [LANES-1:0][11:0] delay_difference;
  logic [15:0]            span_turn;
  logic [LANES-1:0][15:0] delay_turn;
  logic        lane_done;
  logic [LANES-1:0][COPIES-1:0][17:0] lane_cos;
  logic [LANES-1:0][COPIES-1:0][17:0] lane_sin;

  // Held copies, in walk order
  logic [(COPIES-1)*LANES-1:0][17:0] hold_cos;
  logic [(COPIES-1)*LANES-1:0][17:0] hold_sin;
  logic                              hold_load;

  // Walk and squarer
  logic                 walking;
  logic [WALK_BITS-1:0] walk_lane;
  logic [COPY_BITS-1:0] walk_copy;
  logic                 walk_lane_last;
  logic                 walk_copy_last;
  logic [4:0]           walk_pass;
  logic signed [17:0]   walk_cos;
  logic signed [17:0]   walk_sin;
  logic signed [7:0]    walk_offset;
  logic        square_valid;
  logic        square_final;
  logic [15:0] cos_magnitude;
  logic [15:0] sin_magnitude;
  logic [6:0]  square_offset;
  logic [COPY_BITS-1:0] square_copy;
  logic        partial_valid;
  logic        partial_final;
  logic [6:0]  partial_offset;
  logic [COPY_BITS-1:0] partial_copy;
  logic [15:0] cos_held_magnitude;
  logic [15:0] sin_held_magnitude;
  logic        product_valid;
  logic        product_final;
  logic [6:0]  product_offset;
  logic [COPY_BITS-1:0] product_copy;
  logic [15:0] cos_high_high;
  logic [15:0] cos_high_low;
  logic [15:0] cos_low_low;
  logic [15:0] sin_high_high;
  logic [15:0] sin_high_low;
  logic [15:0] sin_low_low;
  logic        sum_valid;
  logic        sum_final;
  logic [6:0]  sum_offset;
  logic [COPY_BITS-1:0] sum_copy;
  logic [31:0] cos_square;
  logic [31:0] sin_square;
  logic        half_valid;
  logic        half_final;
  logic [6:0]  half_offset;
  logic [COPY_BITS-1:0] half_copy;
  logic [16:0] power_low;
  logic [16:0] power_high;
  logic        power_valid;
  logic        power_final;
  logic [6:0]  power_offset;
  logic [COPY_BITS-1:0] power_copy;
  logic [33:0] power;
  logic        power_wins;
  logic        finishing;
  logic        have_best;
  logic [33:0] best_power;
  logic [6:0]  best_offset;
  logic [COPY_BITS-1:0] best_copy;

  // Host access
  logic        host_serviced;
  logic        host_target;
  logic        host_can_go;
  logic        host_issue;
  logic        host_sample;
  logic        host_wait;
  logic        host_capture;
  logic        host_standard;
  logic        host_sample_standard;
  logic        host_wait_standard;

  assign last_pass = (pass == 5'(PASSES - 1));
  assign step_last = (step == 10'(PASS_STEPS - 1));

  // Pass and step counters
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running       <= 1'b0;
      in_gap        <= 1'b0;
      pass          <= '0;
      step          <= '0;
      pattern_index <= '0;
      cycle_count   <= '0;
    end else if (search_abort) begin
      running <= 1'b0;
      in_gap  <= 1'b0;
    end else if (search_start) begin
      running       <= 1'b1;
      in_gap        <= 1'b0;
      pass          <= '0;
      step          <= '0;
      pattern_index <= 11'sd33 - 11'(LANES);
      cycle_count   <= 16'd1;
    end else begin
      if (search_busy && cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (running) begin
        if (in_gap) begin
          in_gap        <= 1'b0;
          step          <= '0;
          pattern_index <= pattern_index - 11'(PASS_STEPS - 1) - 11'(LANES);
        end else if (step_last) begin
          if (last_pass) begin
            running <= 1'b0;
          end else begin
            in_gap <= 1'b1;
            pass   <= pass + 5'd1;
          end
        end else begin
          step          <= step + 10'd1;
          pattern_index <= pattern_index + 11'sd1;
        end
      end
    end
  end

  // Issue stage: bank read and pattern read of one step
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid      <= 1'b0;
      issue_phase      <= 1'b0;
      issue_first      <= 1'b0;
      issue_in_range   <= 1'b0;
      issue_end        <= 1'b0;
      search_read      <= 1'b0;
      search_read_bank <= 1'b0;
      search_address   <= '0;
    end else begin
      issue_valid      <= running && !in_gap && !search_abort && !search_start;
      issue_phase      <= running && !in_gap && !search_abort && !search_start && (step >= 10'(LANES - 1));
      issue_first      <= (step == 10'(LANES - 1));
      issue_in_range   <= (pattern_index >= 11'sd0) && (pattern_index <= 11'sd511);
      issue_end        <= step_last;
      search_read      <= running && !in_gap && !search_abort && !search_start && (step >= 10'(LANES - 1));
      search_read_bank <= search_bank;
      search_address   <= 9'(step - 10'(LANES - 1));
    end
  end

  // SRAM cycle and capture cycle tags
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid  <= 1'b0;
      sample_phase  <= 1'b0;
      capture_valid <= 1'b0;
      capture_phase <= 1'b0;
    end else begin
      sample_valid  <= issue_valid && !search_abort;
      sample_phase  <= issue_phase && !search_abort;
      capture_valid <= sample_valid && !search_abort;
      capture_phase <= sample_phase && !search_abort;
    end
  end

  always_ff @(posedge clk) begin
    sample_first     <= issue_first;
    sample_bank      <= search_read_bank;
    sample_in_range  <= issue_in_range;
    sample_end       <= issue_end;
    capture_first    <= sample_first;
    capture_bank     <= sample_bank;
    capture_in_range <= sample_in_range;
    capture_end      <= sample_end;
  end

  // Host request decode
  assign host_target = pattern_host_address[9];
  assign host_can_go = !running || in_gap || (host_target != search_standard);
  assign host_issue = pattern_host_request && !host_serviced && !host_sample && !host_wait && !host_capture && !pattern_host_done && host_can_go;

  // The register file withdraws a request that falls before we issue it, and learns from
  // this pulse, one cycle after the issuing edge, that the access was performed.
  assign pattern_host_taken = host_sample;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      host_serviced     <= 1'b0;
      host_sample       <= 1'b0;
      host_wait         <= 1'b0;
      host_capture      <= 1'b0;
      pattern_host_done <= 1'b0;
    end else begin
      host_sample       <= host_issue;
      host_wait         <= host_sample;
      host_capture      <= host_wait;
      pattern_host_done <= host_capture;
      if (host_capture) begin
        host_serviced <= 1'b1;
      end else if (!pattern_host_request) begin
        host_serviced <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    host_standard         <= host_target;
    host_sample_standard  <= host_standard;
    host_wait_standard    <= host_sample_standard;
    if (host_capture) begin
      pattern_host_read_data <= host_wait_standard ? pattern_capture_isdb : pattern_capture_drm;
    end
  end

  // Pattern SRAM inputs, registered; the search owns its standard's SRAM
  // except in the gap cycle between passes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drm_enable  <= 1'b0;
      drm_write   <= 1'b0;
      isdb_enable <= 1'b0;
      isdb_write  <= 1'b0;
    end else begin
      drm_enable  <= 1'b0;
      drm_write   <= 1'b0;
      isdb_enable <= 1'b0;
      isdb_write  <= 1'b0;
      if (host_issue && !host_target) begin
        drm_enable <= 1'b1;
        drm_write  <= pattern_host_write;
      end else if (running && !in_gap && !search_abort && !search_start && !search_standard) begin
        drm_enable <= 1'b1;
      end
      if (host_issue && host_target) begin
        isdb_enable <= 1'b1;
        isdb_write  <= pattern_host_write;
      end else if (running && !in_gap && !search_abort && !search_start && search_standard) begin
        isdb_enable <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pattern_write_data <= pattern_host_write_data;
    if (host_issue && !host_target) begin
      drm_address <= pattern_host_address[8:0];
    end else begin
      drm_address <= pattern_index[8:0];
    end
    if (host_issue && host_target) begin
      isdb_address <= pattern_host_address[8:0];
    end else begin
      isdb_address <= pattern_index[8:0];
    end
  end

  sram_512x16 u_pat_drm (
    .clk        (clk),
    .enable     (drm_enable),
    .write      (drm_write),
    .address    (drm_address),
    .write_data (pattern_write_data),
    .read_data  (drm_read_data)
  );

  sram_512x16 u_pat_isdb (
    .clk        (clk),
    .enable     (isdb_enable),
    .write      (isdb_write),
    .address    (isdb_address),
    .write_data (pattern_write_data),
    .read_data  (isdb_read_data)
  );

  // Capture rows
  always_ff @(posedge clk) begin
    pattern_capture_drm  <= drm_read_data;
    pattern_capture_isdb <= isdb_read_data;
  end

  // Selection into the broadcast register and the head of the delay line
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      broadcast_valid <= 1'b0;
      broadcast_first <= 1'b0;
      broadcast_end   <= 1'b0;
      delay_flag      <= '0;
    end else begin
      broadcast_valid <= capture_phase && !search_abort;
      broadcast_first <= capture_first;
      broadcast_end   <= capture_valid && capture_end && !search_abort;
      delay_flag[0]   <= capture_valid && capture_in_range && (search_standard ? pattern_capture_isdb[15] : pattern_capture_drm[15]);
      for (int j = 1; j < LANES; j++) begin
        delay_flag[j] <= delay_flag[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_difference[0] <= search_standard ? pattern_capture_isdb[11:0] : pattern_capture_drm[11:0];
    for (int j = 1; j < LANES; j++) begin
      delay_difference[j] <= delay_difference[j-1];
    end
  end

  // Turn over each pattern word's span
  // A word's turn is TURN_SLOPE times the addresses since the previous flagged
  // word. It travels down the delay line beside the word, and each lane takes
  // it from its own phase error in every turned copy, in place of a phase per
  // copy. A turn that follows no flagged word of the pass is never used,
  // because the lane has no last phase then.
  assign span_turn = (delay_flag[0] ? 16'd0 : delay_turn[0]) + TURN_SLOPE;

  always_ff @(posedge clk) begin
    delay_turn[0] <= span_turn;
    for (int j = 1; j < LANES; j++) begin
      delay_turn[j] <= delay_turn[j-1];
    end
  end

  // Broadcast phase
  // The bank tag travels with the read, so the select is a local register
  // beside the capture row and not the sequencer's bank bit across the die.
  assign capture_phase_word = capture_bank ? search_capture1[15:0] : search_capture0[15:0];

  always_ff @(posedge clk) begin
    broadcast_phase <= capture_phase_word;
  end

  // Lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    correlator_lane #(
      .COPIES     (COPIES),
      .COPY_SLOPE (COPY_SLOPE)
    ) u_lane (
      .clk                (clk),
      .reset_n            (reset_n),
      .step_valid         (broadcast_valid),
      .step_first         (broadcast_first),
      .phase              (broadcast_phase),
      .pattern_flag       (delay_flag[j]),
      .pattern_difference (delay_difference[j]),
      .pattern_turn       (delay_turn[j]),
      .sum_cos            (lane_cos[j]),
      .sum_sin            (lane_sin[j])
    );
  end

  // A lane's sum lags its broadcast by two edges. The walk starts at the
  // edge after the last sum and reads copy 0 of lane j j cycles later, while
  // the next pass clears every lane nine cycles after the walk starts. The
  // other copies are taken into the hold row at the end of copy 0's walk and
  // read after it, which makes the last pass 8 * (COPIES - 1) cycles longer.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_done <= 1'b0;
    end else begin
      lane_done <= broadcast_end && !search_abort;
    end
  end

  // Walk the lanes of the finished pass, copy by copy
  assign walk_lane_last = walk_lane == WALK_BITS'(LANES - 1);
  assign walk_copy_last = walk_copy == COPY_BITS'(COPIES - 1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      walking    <= 1'b0;
      walk_lane  <= '0;
      walk_copy  <= '0;
      walk_pass  <= '0;
    end else if (search_abort || search_start) begin
      walking    <= 1'b0;
      walk_lane  <= '0;
      walk_copy  <= '0;
      walk_pass  <= '0;
    end else if (lane_done) begin
      walking   <= 1'b1;
      walk_lane <= '0;
      walk_copy <= '0;
    end else if (walking) begin
      if (walk_lane_last) begin
        walk_lane <= '0;
        walk_copy <= walk_copy + 1'b1;
        if (walk_copy_last) begin
          walking   <= 1'b0;
          walk_pass <= walk_pass + 5'd1;
        end
      end else begin
        walk_lane <= walk_lane + 1'b1;
      end
    end
  end

  // Held copies
  // The row loads in the last cycle of copy 0's walk, before the next pass
  // clears the lanes, and shifts one place a cycle after that. The walk's
  // head is thus always the next held value, and no wide select is needed.
  assign hold_load = walking && walk_copy == '0 && walk_lane_last;

  if (COPIES > 1) begin : g_hold
    always_ff @(posedge clk) begin
      for (int k = 0; k < (COPIES - 1) * LANES; k++) begin
        if (hold_load) begin
          hold_cos[k] <= lane_cos[k % LANES][k / LANES + 1];
          hold_sin[k] <= lane_sin[k % LANES][k / LANES + 1];
        end else if (k < (COPIES - 1) * LANES - 1) begin
          hold_cos[k] <= hold_cos[k+1];
          hold_sin[k] <= hold_sin[k+1];
        end
      end
    end
  end

  always_comb begin
    walk_cos = lane_cos[0][0];
    walk_sin = lane_sin[0][0];
    for (int j = 1; j < LANES; j++) begin
      if (walk_lane == WALK_BITS'(j)) begin
        walk_cos = lane_cos[j][0];
        walk_sin = lane_sin[j][0];
      end
    end
    if (COPIES > 1 && walk_copy != '0) begin
      walk_cos = hold_cos[0];
      walk_sin = hold_sin[0];
    end
  end

  assign walk_offset = 8'(walk_pass * LANES) + 8'(walk_lane) - 8'sd32;

  // Squarer stage 1: magnitudes, masking lanes past +31. A lane sum has at
  // most 511 terms of at most 127, so its magnitude fits 16 bits.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      square_valid <= 1'b0;
      square_final <= 1'b0;
    end else begin
      square_valid <= walking && !search_abort && (walk_offset <= 8'sd31);
      square_final <= walking && !search_abort && walk_lane_last && walk_copy_last && (walk_pass == 5'(PASSES - 1));
    end
  end

  always_ff @(posedge clk) begin
    cos_magnitude <= walk_cos[17] ? 16'(-walk_cos) : 16'(walk_cos);
    sin_magnitude <= walk_sin[17] ? 16'(-walk_sin) : 16'(walk_sin);
    square_offset <= walk_offset[6:0];
    square_copy   <= walk_copy;
  end

  // Squarer stage 2: magnitudes held
  // The stage only delays. The walk cannot start later without the next pass
  // clearing the lanes first, and the result keeps its cycle, so the squarer
  // keeps six stages although products of whole bytes fit one.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
      partial_final <= 1'b0;
    end else begin
      partial_valid <= square_valid && !search_abort;
      partial_final <= square_final && !search_abort;
    end
  end

  always_ff @(posedge clk) begin
    cos_held_magnitude <= cos_magnitude;
    sin_held_magnitude <= sin_magnitude;
    partial_offset     <= square_offset;
    partial_copy       <= square_copy;
  end

  // Squarer stage 3: byte by byte products
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_final <= 1'b0;
    end else begin
      product_valid <= partial_valid && !search_abort;
      product_final <= partial_final && !search_abort;
    end
  end

  always_ff @(posedge clk) begin
    cos_high_high  <= cos_held_magnitude[15:8] * cos_held_magnitude[15:8];
    cos_high_low   <= cos_held_magnitude[15:8] * cos_held_magnitude[7:0];
    cos_low_low    <= cos_held_magnitude[7:0] * cos_held_magnitude[7:0];
    sin_high_high  <= sin_held_magnitude[15:8] * sin_held_magnitude[15:8];
    sin_high_low   <= sin_held_magnitude[15:8] * sin_held_magnitude[7:0];
    sin_low_low    <= sin_held_magnitude[7:0] * sin_held_magnitude[7:0];
    product_offset <= partial_offset;
    product_copy   <= partial_copy;
  end

  // Squarer stage 4: squares
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_final <= 1'b0;
    end else begin
      sum_valid <= product_valid && !search_abort;
      sum_final <= product_final && !search_abort;
    end
  end

  always_ff @(posedge clk) begin
    cos_square <= {cos_high_high, 16'd0} + {7'd0, cos_high_low, 9'd0} + {16'd0, cos_low_low};
    sin_square <= {sin_high_high, 16'd0} + {7'd0, sin_high_low, 9'd0} + {16'd0, sin_low_low};
    sum_offset <= product_offset;
    sum_copy   <= product_copy;
  end

  // Squarer stage 5: halves of the power, the high half without the carry
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      half_valid <= 1'b0;
      half_final <= 1'b0;
    end else begin
      half_valid <= sum_valid && !search_abort;
      half_final <= sum_final && !search_abort;
    end
  end

  always_ff @(posedge clk) begin
    power_low   <= {1'b0, cos_square[15:0]} + {1'b0, sin_square[15:0]};
    power_high  <= {1'b0, cos_square[31:16]} + {1'b0, sin_square[31:16]};
    half_offset <= sum_offset;
    half_copy   <= sum_copy;
  end

  // Squarer stage 6: power
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      power_valid <= 1'b0;
      power_final <= 1'b0;
    end else begin
      power_valid <= half_valid && !search_abort;
      power_final <= half_final && !search_abort;
    end
  end

  always_ff @(posedge clk) begin
    power        <= {1'b0, power_high + {16'd0, power_low[16]}, power_low[15:0]};
    power_offset <= half_offset;
    power_copy   <= half_copy;
  end

  // Best so far
  // At equal power the smaller offset wins, and at the same offset the copy
  // walked first, which is the copy nearer zero slope.
  assign power_wins = !have_best || power > best_power
    || power == best_power && $signed(power_offset) < $signed(best_offset);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      have_best   <= 1'b0;
      best_power  <= '0;
      best_offset <= '0;
      best_copy   <= '0;
    end else if (search_start) begin
      have_best <= 1'b0;
    end else if (power_valid && power_wins) begin
      have_best   <= 1'b1;
      best_power  <= power;
      best_offset <= power_offset;
      best_copy   <= power_copy;
    end
  end

  // Result
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      finishing <= 1'b0;
    end else begin
      finishing <= power_final && !search_abort;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      search_busy        <= 1'b0;
      search_done        <= 1'b0;
      search_found       <= 1'b0;
      search_offset      <= '0;
      search_copy        <= '0;
      search_pass        <= '0;
      last_search_cycles <= '0;
      last_search_passes <= '0;
    end else begin
      search_done <= 1'b0;
      search_pass <= pass;
      if (search_abort) begin
        search_busy <= 1'b0;
      end else if (search_start) begin
        search_busy <= 1'b1;
      end else if (search_busy && finishing) begin
        search_busy        <= 1'b0;
        search_done        <= 1'b1;
        search_found       <= have_best && (best_power[33:2] > search_threshold);
        search_offset      <= best_offset;
        search_copy        <= best_copy;
        last_search_cycles <= cycle_count;
        last_search_passes <= 5'(PASSES);
      end
    end
  end

endmodule
