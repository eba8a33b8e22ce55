// Phase, frequency and drift loops of the tracking contexts.
// Each bank has a slot that loads its context's four loop-state words when
// the symbol's first cell leaves the CORDIC, or takes them from the other
// slot when that slot holds an update of the same context still to be
// written back. The estimate runs down a seven-stage update that works on
// the slot in place: the second stage replaces the predictions with this
// symbol's angle and slope, which go to the rotator, the next stages replace
// each residual and west word as they finish it, and the last writes the new
// predictions, after which the state goes to the loop-state store. The phase advance
// that the loops predict for the latest symbol goes to the estimator for its
// TMCC decision. A symbol that the estimator finds incoherent, once the loops
// run on their tracking gains, coasts: its errors are taken as zero and it
// sends nothing new west. The host's status words are read from the store,
// in a cycle in which no update is in flight, so a read sees every update
// that has finished and none in part.
module loop_filters (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        cell_valid,
  input  logic        cell_start,
  input  logic        cell_bank,
  input  logic [3:0]  cell_context,
  input  logic [15:0] context_tracking,

  // acquisition events
  input  logic        acquire_valid,
  input  logic [3:0]  acquire_context,
  input  logic [6:0]  acquire_offset,
  input  logic        release_valid,
  input  logic [3:0]  release_context,

  // configuration
  input  logic [15:0][31:0] context_gains,
  input  logic [15:0][15:0] context_guard_ratio,
  input  logic [15:0][6:0]  context_offset,
  input  logic [3:0]        resampler_delay,

  // estimate from the pilot estimator
  input  logic        estimate_valid,
  input  logic        estimate_bank,
  input  logic [3:0]  estimate_context,
  input  logic [15:0] estimate_phase,
  input  logic [23:0] estimate_slope,
  input  logic [15:0] estimate_advance,
  input  logic        estimate_advance_valid,
  input  logic        estimate_incoherent,
  input  logic        estimate_failed,
  input  logic        estimate_failed_bank,

  // angle to the rotator
  output logic        rotation_valid,
  output logic        rotation_bank,
  output logic [3:0]  rotation_context,
  output logic [15:0] rotation_phase,
  output logic [23:0] rotation_slope,

  // predicted advance of the latest symbol, and each bank's guard term
  output logic [15:0] tmcc_advance,
  output logic [1:0][15:0] bank_guard_term,

  // west port registers
  output logic        corr_valid,
  output logic [3:0]  corr_context,
  output logic [23:0] corr_freq,
  output logic [23:0] corr_drift,

  // host status reads
  input  logic        status_host_request,
  input  logic [3:0]  status_host_context,
  input  logic [1:0]  status_host_word,
  output logic        status_host_taken,
  output logic        status_host_done,
  output logic [31:0] status_host_read_data,

  // status
  output logic [15:0][15:0] context_slope,
  output logic [15:0]       context_tracking_gains,
  output logic [15:0]       context_incoherent,
  output logic              loops_busy
);

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_LOADING,
    SLOT_WAITING,
    SLOT_READY,
    SLOT_UPDATING,
    SLOT_WRITING
  } slot_state_t;

  // Loop state of a symbol
  typedef struct packed {
    logic [23:0] phase;
    logic [31:0] slope;
    logic        primed;
    logic [23:0] frequency;
    logic [23:0] drift;
    logic [3:0]  hold;
    logic [7:0]  count;
    logic [23:0] west_frequency;
    logic [23:0] west_drift;
    logic [23:0] pending_frequency;
    logic [23:0] pending_drift;
    logic [15:0] common_phase;
  } loop_state_t;

  function automatic logic [23:0] saturate24(input logic signed [33:0] value);
    if (value > 34'sd8388607) begin
      saturate24 = 24'h7FFFFF;
    end else if (value < -34'sd8388608) begin
      saturate24 = 24'h800000;
    end else begin
      saturate24 = value[23:0];
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate16 = 16'h7FFF;
    end else if (value < -19'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  logic [15:0] state_valid;

  // Slots
  slot_state_t [1:0]       slot_state;
  logic [1:0][3:0]         slot_context;
  logic [1:0]              slot_discard;
  logic [1:0]              slot_failed;
  loop_state_t [1:0]       slot_loop;
  logic [1:0][6:0]         slot_offset;
  logic [1:0][15:0]        slot_guard_ratio;
  logic [1:0][15:0]        slot_guard_term;
  logic [1:0][31:0]        slot_gains;
  logic [1:0][3:0]         slot_delay;
  logic [1:0][2:0]         slot_reads;
  logic [1:0][2:0]         slot_received;
  logic [1:0][2:0]         slot_writes;
  logic [1:0]              slot_estimate;

  logic              start;
  logic              start_slot;
  logic              start_other_match;
  logic              start_other_done;
  logic [1:0]        update_ready;
  logic [1:0]        start_update;
  logic [15:0]       update_phase;
  logic [23:0]       update_slope;
  logic [15:0]       update_advance;
  logic              update_advance_valid;
  logic              update_incoherent;
  logic              update_coast;
  logic              update_slot;
  logic              forward;
  logic              forward_slot;
  logic [1:0]        take_other;

  // Loop-state store port
  logic              write_want;
  logic              write_slot;
  logic              read_want;
  logic              read_slot;
  logic              store_enable;
  logic              store_write;
  logic [5:0]        store_address;
  logic [63:0]       store_write_data;
  logic [63:0]       store_read_data;
  logic [63:0]       state_capture;
  logic [2:0]        read_tag_valid;
  logic [2:0]        read_tag_slot;
  logic [2:0][1:0]   read_tag_word;

  // Host status reads
  logic              update_quiet;
  logic              status_issue;
  logic              status_serviced;
  logic [2:0]        status_tag;
  logic [15:0]       status_known;

  // Update pipeline
  logic              u1_valid;
  logic              u1_slot;
  logic [3:0]        u1_gain_phase;
  logic [3:0]        u1_gain_frequency;
  logic [3:0]        u1_gain_drift;
  logic [23:0]       u1_phase_error;
  logic [31:0]       u1_slope_error;
  logic [15:0]       u1_advance;
  logic              u1_advance_valid;
  logic              u1_coast;
  logic              u2_valid;
  logic              u2_slot;
  logic [3:0]        u2_gain_frequency;
  logic signed [24:0] u2_frequency_error;
  logic              u2_frequency_update;
  logic              u2_coast;
  logic              u3_coast;
  logic              u4_coast;
  logic              u5_coast;
  logic              u6_coast;
  logic              u7_coast;
  logic              u3_valid;
  logic              u3_slot;
  logic              u3_land;
  logic              u3_send;
  logic              u4_valid;
  logic              u4_slot;
  logic              u4_send;
  logic              u5_valid;
  logic              u5_slot;
  logic              u5_send;
  logic              u6_valid;
  logic              u6_slot;
  logic [1:0][23:0]  slot_next_frequency;
  logic [23:0]       drift_integrated;
  logic [23:0]       drift_landed;
  logic [3:0]        hold_next;
  logic              send_next;
  logic [23:0]       frequency_tracked;
  logic [23:0]       frequency_landed;
  logic [23:0]       west_drift_next;
  logic [23:0]       pending_drift_next;
  logic [23:0]       drift_sent;
  logic [23:0]       west_frequency_next;
  logic [23:0]       pending_frequency_next;
  logic [23:0]       frequency_sent;
  logic [15:0]       u6_status_slope;
  logic [23:0]       theta;
  logic [31:0]       sigma;
  loop_state_t       next_loop;
  logic              u7_valid;
  logic              u7_slot;
  logic              u7_reported;

  logic [3:0]        delay_minus_one;
  logic              advance_slot;

  // Symbol start of a tracking context
  assign start = cell_valid && cell_start && context_tracking[cell_context];
  assign start_slot = cell_bank;
  assign start_other_match = slot_state[1-start_slot] != SLOT_IDLE && slot_context[1-start_slot] == cell_context && !slot_discard[1-start_slot];

  // The other slot hands its state over at the start itself when it is writing it back,
  // ends its update in this cycle, or failed and is ready. A failed ready slot goes idle in
  // this cycle, so a start that waited for it would never be forwarded the state.
  assign start_other_done = slot_state[1-start_slot] == SLOT_WRITING || u7_valid && u7_slot != start_slot
    || slot_state[1-start_slot] == SLOT_READY && slot_failed[1-start_slot];

  // Forwarding from a slot that has finished with its state
  always_comb begin
    forward = 1'b0;
    forward_slot = 1'b0;
    if (u7_valid && slot_state[1-u7_slot] == SLOT_WAITING) begin
      forward = 1'b1;
      forward_slot = !u7_slot;
    end
    for (int s = 0; s < 2; s++) begin
      if (slot_failed[s] && slot_state[s] == SLOT_READY && slot_state[1-s] == SLOT_WAITING) begin
        forward = 1'b1;
        forward_slot = 1'(1 - s);
      end
    end
  end

  // A slot takes the other slot's state at a start behind it or at a forward
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      take_other[s] = start && start_slot == 1'(s) && start_other_match && start_other_done
        || !(start && start_slot == 1'(s)) && forward && forward_slot == 1'(s);
    end
  end

  // Update start, one slot at a time, straight from the estimator when
  // the slot is ready
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      update_ready[s] = slot_state[s] == SLOT_READY && !slot_failed[s] && (slot_estimate[s] || (estimate_valid && estimate_bank == 1'(s)));
    end
    start_update = '0;
    if (update_ready[0]) begin
      start_update[0] = 1'b1;
    end else if (update_ready[1]) begin
      start_update[1] = 1'b1;
    end
    update_slot = start_update[1];
  end

  // A slot that is not ready when its estimate comes takes it later from the estimator,
  // which holds it. The next estimate belongs to a later symbol, whose pilots come after
  // this one's, and by then the slot has loaded or been forwarded its state.
  assign update_phase         = estimate_phase;
  assign update_slope         = estimate_slope;
  assign update_advance       = estimate_advance;
  assign update_advance_valid = estimate_advance_valid;
  assign update_incoherent    = estimate_incoherent;

  // The predicted advance is trusted only once the loops have left their acquisition gains
  assign update_coast = update_incoherent && slot_loop[update_slot].count >= slot_gains[update_slot][31:24];

  // Slot control
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_state    <= {SLOT_IDLE, SLOT_IDLE};
      slot_discard  <= '0;
      slot_failed   <= '0;
      slot_estimate <= '0;
      slot_reads    <= '0;
      slot_received <= '0;
      slot_writes   <= '0;
      state_valid   <= '0;
      context_tracking_gains <= '0;
      context_incoherent <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (start && start_slot == 1'(s)) begin
          slot_discard[s]  <= 1'b0;
          slot_failed[s]   <= 1'b0;
          slot_estimate[s] <= 1'b0;
          slot_reads[s]    <= '0;
          slot_received[s] <= '0;
          slot_writes[s]   <= '0;
          if (start_other_match && start_other_done) begin
            slot_state[s] <= SLOT_READY;
          end else if (start_other_match) begin
            slot_state[s] <= SLOT_WAITING;
          end else if (!state_valid[cell_context]) begin
            slot_state[s] <= SLOT_READY;
          end else begin
            slot_state[s] <= SLOT_LOADING;
          end
        end else begin
          if (estimate_valid && estimate_bank == 1'(s)) begin
            slot_estimate[s] <= 1'b1;
          end
          if (estimate_failed && estimate_failed_bank == 1'(s) && slot_state[s] != SLOT_IDLE) begin
            slot_failed[s] <= 1'b1;
          end
          if ((acquire_valid && acquire_context == slot_context[s]) || (release_valid && release_context == slot_context[s])) begin
            slot_discard[s] <= 1'b1;
          end
          if (read_want && read_slot == 1'(s)) begin
            slot_reads[s] <= slot_reads[s] + 3'd1;
          end
          if (read_tag_valid[2] && read_tag_slot[2] == 1'(s)) begin
            slot_received[s] <= slot_received[s] + 3'd1;
          end
          if (write_want && write_slot == 1'(s)) begin
            slot_writes[s] <= slot_writes[s] + 3'd1;
          end
          case (slot_state[s])
            SLOT_LOADING: begin
              if (read_tag_valid[2] && read_tag_slot[2] == 1'(s) && slot_received[s] == 3'd3) begin
                slot_state[s] <= SLOT_READY;
              end
            end
            SLOT_WAITING: begin
              if (forward && forward_slot == 1'(s)) begin
                slot_state[s] <= SLOT_READY;
              end
            end
            SLOT_READY: begin
              if (slot_failed[s]) begin
                slot_state[s] <= SLOT_IDLE;
              end else if (start_update[s]) begin
                slot_state[s]    <= SLOT_UPDATING;
                slot_estimate[s] <= 1'b0;
              end
            end
            SLOT_UPDATING: begin
              if (u7_valid && u7_slot == 1'(s)) begin
                slot_state[s] <= u7_reported ? SLOT_WRITING : SLOT_IDLE;
              end
            end
            SLOT_WRITING: begin
              if (write_want && write_slot == 1'(s) && slot_writes[s] == 3'd3) begin
                slot_state[s] <= SLOT_IDLE;
              end
            end
            default: begin
            end
          endcase
        end
      end

      // Valid flags and gain status per context
      for (int c = 0; c < 16; c++) begin
        if ((acquire_valid && acquire_context == 4'(c)) || (release_valid && release_context == 4'(c))) begin
          state_valid[c] <= 1'b0;
          context_tracking_gains[c] <= 1'b0;
          context_incoherent[c] <= 1'b0;
        end else begin
          if (write_want && slot_writes[write_slot] == 3'd3 && slot_context[write_slot] == 4'(c) && !slot_discard[write_slot]) begin
            state_valid[c] <= 1'b1;
          end
          if (u7_valid && !slot_discard[u7_slot] && slot_context[u7_slot] == 4'(c)) begin
            context_tracking_gains[c] <= slot_loop[u7_slot].count >= slot_gains[u7_slot][31:24];
            context_incoherent[c] <= u7_coast;
          end
        end
      end
    end
  end

  // Slot data
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (take_other[s]) begin
        slot_loop[s] <= slot_loop[1-s];
      end
      if (start && start_slot == 1'(s)) begin
        slot_context[s]     <= cell_context;
        slot_offset[s]      <= context_offset[cell_context];
        slot_guard_ratio[s] <= context_guard_ratio[cell_context];
        slot_gains[s]       <= context_gains[cell_context];
        slot_delay[s]       <= resampler_delay;
        if (!take_other[s] && !state_valid[cell_context]) begin
          slot_loop[s] <= '0;
        end
      end else begin
        if (u1_valid && u1_slot == 1'(s)) begin
          slot_loop[s].phase <= theta;
          slot_loop[s].slope <= sigma;
          slot_loop[s].drift <= drift_integrated;
        end
        if (u2_valid && u2_slot == 1'(s)) begin
          slot_loop[s].drift <= drift_landed;
          slot_loop[s].hold  <= hold_next;
          slot_next_frequency[s] <= frequency_tracked;
        end
        if (u3_valid && u3_slot == 1'(s)) begin
          slot_next_frequency[s] <= frequency_landed;
          slot_loop[s].west_drift    <= west_drift_next;
          slot_loop[s].pending_drift <= pending_drift_next;
        end
        if (u4_valid && u4_slot == 1'(s)) begin
          slot_loop[s].drift             <= drift_sent;
          slot_loop[s].west_frequency    <= west_frequency_next;
          slot_loop[s].pending_frequency <= pending_frequency_next;
        end
        if (u5_valid && u5_slot == 1'(s)) begin
          slot_next_frequency[s] <= frequency_sent;
        end
        if (u6_valid && u6_slot == 1'(s)) begin
          slot_loop[s].phase        <= next_loop.phase;
          slot_loop[s].slope        <= next_loop.slope;
          slot_loop[s].primed       <= 1'b1;
          slot_loop[s].frequency    <= slot_next_frequency[s];
          slot_loop[s].count        <= next_loop.count;
          slot_loop[s].common_phase <= next_loop.common_phase;
        end
        if (read_tag_valid[2] && read_tag_slot[2] == 1'(s) && slot_state[s] == SLOT_LOADING) begin
          case (read_tag_word[2])
            2'd0: begin
              slot_loop[s].phase  <= state_capture[23:0];
              slot_loop[s].slope  <= state_capture[55:24];
              slot_loop[s].primed <= state_capture[56];
            end
            2'd1: begin
              slot_loop[s].frequency <= state_capture[23:0];
              slot_loop[s].drift     <= state_capture[47:24];
              slot_loop[s].hold      <= state_capture[51:48];
              slot_loop[s].count     <= state_capture[59:52];
            end
            2'd2: begin
              slot_loop[s].west_frequency <= state_capture[23:0];
              slot_loop[s].west_drift     <= state_capture[47:24];
              slot_loop[s].common_phase   <= state_capture[63:48];
            end
            default: begin
              slot_loop[s].pending_frequency <= state_capture[23:0];
              slot_loop[s].pending_drift     <= state_capture[47:24];
            end
          endcase
        end
        if (acquire_valid && acquire_context == slot_context[s]) begin
          slot_offset[s] <= acquire_offset;
        end
      end
      slot_guard_term[s] <= 16'($signed(slot_offset[s]) * $signed({1'b0, slot_guard_ratio[s]}));
    end
  end

  // Predicted advance
  // It follows the slot of the latest start as its state is loaded or forwarded, and is
  // settled long before the symbol's first TMCC carrier leaves the CORDIC.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      advance_slot <= 1'b0;
      tmcc_advance <= '0;
    end else begin
      if (start) begin
        advance_slot <= start_slot;
      end
      tmcc_advance <= slot_loop[advance_slot].frequency[23:8] + slot_guard_term[advance_slot];
    end
  end

  assign bank_guard_term = slot_guard_term;

  // Loop-state store: write-back first, then loads
  always_comb begin
    write_want = 1'b0;
    write_slot = 1'b0;
    read_want = 1'b0;
    read_slot = 1'b0;
    if (slot_state[0] == SLOT_WRITING) begin
      write_want = 1'b1;
      write_slot = 1'b0;
    end else if (slot_state[1] == SLOT_WRITING) begin
      write_want = 1'b1;
      write_slot = 1'b1;
    end else if (slot_state[0] == SLOT_LOADING && slot_reads[0] != 3'd4) begin
      read_want = 1'b1;
      read_slot = 1'b0;
    end else if (slot_state[1] == SLOT_LOADING && slot_reads[1] != 3'd4) begin
      read_want = 1'b1;
      read_slot = 1'b1;
    end
  end

  // Host reads wait for the loads, and for every update and write-back to finish
  always_comb begin
    update_quiet = 1'b1;
    for (int s = 0; s < 2; s++) begin
      if (slot_state[s] == SLOT_UPDATING || slot_state[s] == SLOT_WRITING) begin
        update_quiet = 1'b0;
      end
    end
  end

  assign status_issue = status_host_request && !status_serviced && !(|status_tag) && !status_host_done && !read_want && update_quiet;
  // Taken pulse for the register file, one cycle after the issuing edge
  assign status_host_taken = status_tag[0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      store_enable    <= 1'b0;
      store_write     <= 1'b0;
      read_tag_valid  <= '0;
      status_tag      <= '0;
      status_serviced <= 1'b0;
      status_host_done <= 1'b0;
    end else begin
      store_enable    <= write_want || read_want || status_issue;
      store_write     <= write_want;
      read_tag_valid  <= {read_tag_valid[1:0], read_want};
      status_tag      <= {status_tag[1:0], status_issue};
      status_host_done <= status_tag[2];
      if (status_tag[2]) begin
        status_serviced <= 1'b1;
      end else if (!status_host_request) begin
        status_serviced <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    loop_state_t written;
    written = slot_loop[write_slot];
    read_tag_slot <= {read_tag_slot[1:0], read_slot};
    read_tag_word <= {read_tag_word[1:0], slot_reads[read_slot][1:0]};
    if (write_want) begin
      store_address <= {slot_context[write_slot], slot_writes[write_slot][1:0]};
      case (slot_writes[write_slot][1:0])
        2'd0: store_write_data <= {7'd0, written.primed, written.slope, written.phase};
        2'd1: store_write_data <= {4'd0, written.count, written.hold, written.drift, written.frequency};
        2'd2: store_write_data <= {written.common_phase, written.west_drift, written.west_frequency};
        default: store_write_data <= {16'd0, written.pending_drift, written.pending_frequency};
      endcase
    end else if (status_issue) begin
      store_address <= {status_host_context, 2'd2};
    end else begin
      store_address <= {slot_context[read_slot], slot_reads[read_slot][1:0]};
    end
  end

  sram_64x64 u_loop_state (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

  always_ff @(posedge clk) begin
    state_capture <= store_read_data;
  end

  // Status word for the host
  // The store keeps its words through a core reset, so a context that has written no
  // state since then reads 0, as a cleared register would.
  always_ff @(posedge clk) begin
    if (status_tag[2]) begin
      case (status_host_word)
        2'd1: status_host_read_data <= {8'd0, status_known[status_host_context] ? state_capture[23:0] : 24'd0};
        2'd2: status_host_read_data <= {8'd0, status_known[status_host_context] ? state_capture[47:24] : 24'd0};
        default: status_host_read_data <= {context_slope[status_host_context], status_known[status_host_context] ? state_capture[63:48] : 16'd0};
      endcase
    end
  end

  // Update stage 1: errors against the prediction
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      u1_valid <= 1'b0;
    end else begin
      u1_valid <= |start_update;
    end
  end

  always_ff @(posedge clk) begin
    logic [31:0] gains;
    loop_state_t loop;
    gains = slot_gains[update_slot];
    loop = slot_loop[update_slot];
    u1_slot <= update_slot;
    if (loop.count < gains[31:24]) begin
      u1_gain_phase     <= gains[3:0];
      u1_gain_frequency <= gains[7:4];
      u1_gain_drift     <= gains[11:8];
    end else begin
      u1_gain_phase     <= gains[15:12];
      u1_gain_frequency <= gains[19:16];
      u1_gain_drift     <= gains[23:20];
    end
    // An unprimed slot holds zero predictions, so its errors are the measurements
    u1_phase_error    <= update_coast && loop.primed ? 24'd0 : {update_phase, 8'd0} - loop.phase;
    u1_slope_error    <= update_coast && loop.primed ? 32'd0 : {update_slope, 8'd0} - loop.slope;
    u1_advance        <= update_advance - slot_guard_term[update_slot];
    u1_advance_valid  <= update_advance_valid && !update_coast;
    u1_coast          <= update_coast;
  end

  // Update stage 2: angle and slope of this symbol, drift
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      u2_valid <= 1'b0;
    end else begin
      u2_valid <= u1_valid;
    end
  end

  // From here on the update works on its slot in place. The slot keeps this symbol's angle
  // and slope in place of its predictions, and each residual and west word is replaced as
  // soon as no later stage reads its old value. Only the frequency goes to a field of its
  // own until stage 7, because the predicted advance reads the slot's frequency throughout.
  always_comb begin
    loop_state_t loop;
    loop = slot_loop[u1_slot];
    if (loop.primed) begin
      theta = loop.phase + 24'($signed(u1_phase_error) >>> u1_gain_phase);
      sigma = loop.slope + 32'($signed(u1_slope_error) >>> u1_gain_phase);
      drift_integrated = saturate24(34'($signed(loop.drift)) + 34'($signed(u1_slope_error) >>> u1_gain_drift));
    end else begin
      theta = u1_phase_error;
      sigma = u1_slope_error;
      drift_integrated = loop.drift;
    end
  end

  always_ff @(posedge clk) begin
    loop_state_t loop;
    loop = slot_loop[u1_slot];
    u2_slot             <= u1_slot;
    u2_gain_frequency   <= u1_gain_frequency;
    u2_frequency_error  <= 25'($signed({u1_advance, 8'd0})) - 25'($signed(loop.frequency));
    u2_frequency_update <= loop.primed && u1_advance_valid;
    u2_coast            <= u1_coast;
  end

  assign rotation_valid = u2_valid;
  assign rotation_bank = u2_slot;
  assign rotation_context = slot_context[u2_slot];
  assign rotation_phase = slot_loop[u2_slot].phase[23:8];
  assign rotation_slope = slot_loop[u2_slot].slope[31:8];

  // Update stage 3: frequency, landing of the drift correction
  assign delay_minus_one = (slot_delay[u2_slot] == 4'd0) ? 4'd0 : slot_delay[u2_slot] - 4'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      u3_valid <= 1'b0;
    end else begin
      u3_valid <= u2_valid;
    end
  end

  always_comb begin
    loop_state_t loop;
    logic [3:0] hold_after;
    loop = slot_loop[u2_slot];
    if (u2_frequency_update) begin
      frequency_tracked = loop.frequency + 24'(u2_frequency_error >>> u2_gain_frequency);
    end else begin
      frequency_tracked = loop.frequency;
    end
    if (loop.hold == 4'd1) begin
      drift_landed = saturate24(34'($signed(loop.drift)) - 34'($signed(loop.pending_drift)));
    end else begin
      drift_landed = loop.drift;
    end
    hold_after = (loop.hold == 4'd0) ? 4'd0 : loop.hold - 4'd1;
    send_next = hold_after == 4'd0 && !u2_coast;
    hold_next = send_next ? delay_minus_one : hold_after;
  end

  always_ff @(posedge clk) begin
    u3_slot  <= u2_slot;
    u3_land  <= slot_loop[u2_slot].hold == 4'd1;
    u3_send  <= send_next;
    u3_coast <= u2_coast;
  end

  // Update stage 4: landing of the frequency correction, drift word
  // The pending drift is the sent word less the old one, which is the residual itself
  // unless the sum saturates. At the limit it is the limit less the old word, whose
  // +0x7FFFFF form is the old word with its low 23 bits inverted.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      u4_valid <= 1'b0;
    end else begin
      u4_valid <= u3_valid;
    end
  end

  always_comb begin
    loop_state_t loop;
    logic signed [24:0] sum;
    logic [23:0] to_limit;
    loop = slot_loop[u3_slot];
    if (u3_land) begin
      frequency_landed = saturate24(34'($signed(slot_next_frequency[u3_slot])) - 34'($signed(loop.pending_frequency)));
    end else begin
      frequency_landed = slot_next_frequency[u3_slot];
    end
    sum = 25'($signed(loop.west_drift)) + 25'($signed(loop.drift));
    to_limit = {loop.west_drift[23], ~loop.west_drift[22:0]};
    if (!u3_send) begin
      west_drift_next    = loop.west_drift;
      pending_drift_next = loop.pending_drift;
    end else if (sum > 25'sd8388607) begin
      west_drift_next    = 24'h7FFFFF;
      pending_drift_next = to_limit;
    end else if (sum < -25'sd8388608) begin
      west_drift_next    = 24'h800000;
      pending_drift_next = to_limit + 24'd1;
    end else begin
      west_drift_next    = sum[23:0];
      pending_drift_next = loop.drift;
    end
  end

  always_ff @(posedge clk) begin
    u4_slot  <= u3_slot;
    u4_send  <= u3_send;
    u4_coast <= u3_coast;
  end

  // Update stage 5: frequency word, drift after a correction that lands at once
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      u5_valid <= 1'b0;
    end else begin
      u5_valid <= u4_valid;
    end
  end

  always_comb begin
    loop_state_t loop;
    logic signed [24:0] sum;
    logic [23:0] frequency;
    logic [23:0] to_limit;
    loop = slot_loop[u4_slot];
    frequency = slot_next_frequency[u4_slot];
    if (u4_send && loop.hold == 4'd0) begin
      drift_sent = loop.drift - loop.pending_drift;
    end else begin
      drift_sent = loop.drift;
    end
    sum = 25'($signed(loop.west_frequency)) + 25'($signed(frequency));
    to_limit = {loop.west_frequency[23], ~loop.west_frequency[22:0]};
    if (!u4_send) begin
      west_frequency_next    = loop.west_frequency;
      pending_frequency_next = loop.pending_frequency;
    end else if (sum > 25'sd8388607) begin
      west_frequency_next    = 24'h7FFFFF;
      pending_frequency_next = to_limit;
    end else if (sum < -25'sd8388608) begin
      west_frequency_next    = 24'h800000;
      pending_frequency_next = to_limit + 24'd1;
    end else begin
      west_frequency_next    = sum[23:0];
      pending_frequency_next = frequency;
    end
  end

  always_ff @(posedge clk) begin
    u5_slot  <= u4_slot;
    u5_send  <= u4_send;
    u5_coast <= u4_coast;
  end

  // Update stage 6: frequency after a correction that lands at once
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      u6_valid <= 1'b0;
    end else begin
      u6_valid <= u5_valid;
    end
  end

  always_comb begin
    loop_state_t loop;
    loop = slot_loop[u5_slot];
    if (u5_send && loop.hold == 4'd0) begin
      frequency_sent = slot_next_frequency[u5_slot] - loop.pending_frequency;
    end else begin
      frequency_sent = slot_next_frequency[u5_slot];
    end
  end

  always_ff @(posedge clk) begin
    u6_slot  <= u5_slot;
    u6_coast <= u5_coast;
  end

  // Update stage 7: phase prediction, new state, west words and status
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      u7_valid     <= 1'b0;
      corr_valid   <= 1'b0;
      corr_context <= '0;
      corr_freq    <= '0;
      corr_drift   <= '0;
    end else begin
      u7_valid   <= u6_valid;
      corr_valid <= u6_valid && !slot_discard[u6_slot];
      if (u6_valid) begin
        corr_context <= slot_context[u6_slot];
        corr_freq    <= slot_loop[u6_slot].west_frequency;
        corr_drift   <= slot_loop[u6_slot].west_drift;
      end
    end
  end

  // The slot holds theta and sigma here, and takes the new state at this edge
  always_comb begin
    loop_state_t loop;
    loop = slot_loop[u6_slot];
    next_loop                   = loop;
    next_loop.phase             = loop.phase + slot_next_frequency[u6_slot] + {slot_guard_term[u6_slot], 8'd0};
    next_loop.slope             = loop.slope + 32'($signed(loop.drift));
    next_loop.count             = (loop.count == 8'hFF) ? 8'hFF : loop.count + 8'd1;
    next_loop.common_phase      = loop.phase[23:8];
    u6_status_slope             = saturate16(19'($signed(loop.slope) >>> 13));
  end

  always_ff @(posedge clk) begin
    u7_slot <= u6_slot;
    u7_coast <= u6_coast;
    u7_reported <= !slot_discard[u6_slot];
  end

  // Status of each context, kept across acquisitions
  // An update that is reported here is also written back, even when a restart discards
  // it in the next cycle, because the host reads its words from the store.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      context_slope <= '0;
      status_known  <= '0;
    end else begin
      if (u6_valid && !slot_discard[u6_slot]) begin
        context_slope[slot_context[u6_slot]] <= u6_status_slope;
      end
      if (write_want && slot_writes[write_slot] == 3'd2) begin
        status_known[slot_context[write_slot]] <= 1'b1;
      end
    end
  end

  // Update checks
  // They also wait for a reset, because a simulation that starts from random register
  // values can show reset_n high before the reset has acted.
  bit reset_seen;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_n && reset_seen) begin
      for (int s = 0; s < 2; s++) begin
        held_estimate_kept: assert (!(estimate_valid && slot_estimate[s] && slot_state[s] != SLOT_IDLE && !slot_failed[s]));
      end
    end
  end

  // A waiting slot always has the other slot busy, to take its state from
  waiting_slot_has_source: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
      !(slot_state[0] == SLOT_WAITING && slot_state[1] == SLOT_IDLE
        || slot_state[1] == SLOT_WAITING && slot_state[0] == SLOT_IDLE)
  );

  assign loops_busy = slot_state[0] != SLOT_IDLE || slot_state[1] != SLOT_IDLE || |read_tag_valid || |status_tag || status_host_done || u1_valid || u2_valid || u3_valid || u4_valid || u5_valid || u6_valid || u7_valid || corr_valid;

endmodule
