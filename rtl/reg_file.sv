// Configuration and status registers, and host access to the pattern and pilot-list SRAMs.
// A synchronized request is taken with a copy of its address and data. Register accesses
// are performed in the next cycle, while an SRAM-window access waits until the sequencer
// reports the owning region's gate open and is then offered on the unit's host port. The
// offer is withdrawn as soon as the request falls, and an access that the unit had already
// taken is seen through to its done pulse with its result dropped. Reads of the loop status
// words go the same way to the loop filters, which keep them in the loop-state store.
module reg_file #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_pin_n,
  input  logic        host_request_sync,
  input  logic        host_write,
  input  logic [11:0] host_address,
  input  logic [31:0] host_write_data,
  output logic        host_done,
  output logic [31:0] host_read_data,
  output logic        host_busy,
  output logic        pattern_host_pending,
  output logic        list_host_pending,
  input  logic        pattern_host_open,
  input  logic        list_host_open,
  output logic        pattern_host_request,
  output logic        pattern_host_write,
  output logic [9:0]  pattern_host_address,
  output logic [15:0] pattern_host_write_data,
  input  logic        pattern_host_taken,
  input  logic        pattern_host_done,
  input  logic [15:0] pattern_host_read_data,
  output logic        list_host_request,
  output logic        list_host_write,
  output logic [8:0]  list_host_address,
  output logic [31:0] list_host_write_data,
  input  logic        list_host_taken,
  input  logic        list_host_done,
  input  logic [31:0] list_host_read_data,
  output logic        status_host_request,
  output logic [3:0]  status_host_context,
  output logic [1:0]  status_host_word,
  input  logic        status_host_taken,
  input  logic        status_host_done,
  input  logic [31:0] status_host_read_data,
  output logic        accept_enable,
  output logic        pair_enable,
  output logic [3:0]  resampler_delay,
  output logic [1:0][8:0] standard_first_carrier,
  output logic [1:0][8:0] standard_last_carrier,
  output logic [1:0][7:0] standard_frame_length,
  output logic        frame_length_write,
  output logic        frame_length_standard,
  output logic [7:0]  frame_length_value,
  input  logic        count_reduce_busy,
  output logic [1:0][3:0][31:0] fit_a,
  output logic [1:0][3:0][31:0] fit_b,
  output logic [15:0] context_enable,
  output logic [15:0] context_standard,
  output logic [15:0] context_restart,
  output logic [15:0][15:0] context_guard_ratio,
  output logic [15:0][31:0] context_threshold,
  output logic [15:0][31:0] context_gains,
  input  logic [4:0]  flags,
  input  logic        lost_start_flag,
  input  logic [3:0]  lost_start_context,
  output logic [5:0]  flags_clear,
  input  logic [15:0][31:0] status_state,
  input  logic [31:0] search_status,
  input  logic [31:0] search_last
);

  localparam int PASSES = (64 + LANES - 1) / LANES;
  localparam logic [31:0] INFO_WORD = {19'd0, 5'(PASSES), 8'(LANES)};

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_REGISTER,
    HOST_REGISTER_READ,
    HOST_WINDOW_WAIT,
    HOST_WINDOW_ISSUED,
    HOST_WINDOW_DRAIN,
    HOST_DONE
  } host_state_t;

  host_state_t state;

  // Copy of the request
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;

  // Address decode
  logic       new_pattern;
  logic       new_list;
  logic       new_status;
  logic       select_pattern;
  logic       select_list;
  logic       select_status;
  logic       select_standard;
  logic       select_context_config;
  logic       select_context_status;
  logic       standard_index;
  logic [3:0] standard_word;
  logic [1:0] fit_phase;
  logic [3:0] context_index;
  logic [1:0] context_word;

  assign new_pattern = host_address[11:10] == 2'b10;
  assign new_list = host_address[11:9] == 3'b010;
  assign new_status = host_address[11:6] == 6'd2 && host_address[1:0] != 2'd0 && !host_write;

  assign select_pattern = access_address[11:10] == 2'b10;
  assign select_list = access_address[11:9] == 3'b010;
  assign select_status = access_address[11:6] == 6'd2 && access_address[1:0] != 2'd0 && !access_write;
  assign select_standard = access_address[11:6] == 6'd0 && access_address[5] != access_address[4];
  assign select_context_config = access_address[11:6] == 6'd1;
  assign select_context_status = access_address[11:6] == 6'd2;
  assign standard_index = access_address[5];
  assign standard_word = access_address[3:0];
  assign fit_phase = 2'(standard_word[3:1] - 3'd1);
  assign context_index = access_address[5:2];
  assign context_word = access_address[1:0];

  // Fit words sit at standard words 2 to 9, FIT_A on even and FIT_B on odd
  logic select_fit;

  assign select_fit = standard_word >= 4'd2 && standard_word <= 4'd9;

  // Read data
  // The read multiplexer gathers status from every unit across the die, so it is split over
  // two cycles: the global and per-standard word and the per-context word are registered
  // first, then one of them is chosen.
  logic [31:0] control_read;
  logic [31:0] standard_read;
  logic [15:0][31:0] context_words;
  logic [31:0] context_read;
  logic [31:0] local_read_stage;
  logic [31:0] context_read_stage;
  logic        context_group;
  logic        context_group_stage;
  logic [31:0] register_read;

  always_comb begin
    control_read = '0;
    if (access_address == 12'h000) begin
      control_read = {24'd0, resampler_delay, 2'd0, pair_enable, accept_enable};
    end else if (access_address == 12'h001) begin
      control_read = {20'd0, lost_start_context, 2'd0, lost_start_flag, flags};
    end else if (access_address == 12'h002) begin
      control_read = INFO_WORD;
    end else if (access_address == 12'h003) begin
      control_read = search_status;
    end else if (access_address == 12'h004) begin
      control_read = search_last;
    end
  end

  always_comb begin
    standard_read = '0;
    if (select_standard) begin
      if (standard_word == 4'd0) begin
        standard_read = {7'd0, standard_last_carrier[standard_index], 7'd0, standard_first_carrier[standard_index]};
      end else if (standard_word == 4'd1) begin
        standard_read = {24'd0, standard_frame_length[standard_index]};
      end else if (select_fit && !standard_word[0]) begin
        standard_read = fit_a[standard_index][fit_phase];
      end else if (select_fit) begin
        standard_read = fit_b[standard_index][fit_phase];
      end
    end
  end

  // Each context's word is chosen first, so one multiplexer over the contexts serves both
  // the configuration and the status. Only CTX_STATE is read here: the other status words
  // are read through the loop filters, and a write to them, which is ignored, comes here.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      if (select_context_status) begin
        context_words[c] = context_word == 2'd0 ? status_state[c] : '0;
      end else begin
        case (context_word)
          2'd0: context_words[c] = {context_guard_ratio[c], 14'd0, context_standard[c], context_enable[c]};
          2'd1: context_words[c] = context_threshold[c];
          2'd2: context_words[c] = context_gains[c];
          default: context_words[c] = '0;
        endcase
      end
    end
  end

  assign context_read = context_words[context_index];
  assign context_group = select_context_status || select_context_config;

  // The global and per-standard words never overlap, so they share one register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      local_read_stage <= '0;
      context_read_stage <= '0;
      context_group_stage <= 1'b0;
    end else if (state == HOST_REGISTER) begin
      local_read_stage <= control_read | standard_read;
      context_read_stage <= context_read;
      context_group_stage <= context_group;
    end
  end

  assign register_read = context_group_stage ? context_read_stage : local_read_stage;

  // Access sequence
  // The offer on a unit's host port is gated by the synchronized request itself, so no unit
  // takes an access once the request has fallen. A unit's taken pulse comes in the cycle
  // after its issuing edge, so in the cycle in which we see the request low we also know
  // whether the unit has the access. Without it we abandon the access. With it we wait for
  // the done pulse and drop the result.
  logic register_write;
  logic window_offered;
  logic window_taken;
  logic taken_now;
  logic window_done;

  assign register_write = state == HOST_REGISTER && host_request_sync && access_write;
  assign taken_now = window_taken || select_pattern && pattern_host_taken || select_list && list_host_taken
    || select_status && status_host_taken;
  assign window_done = select_pattern && pattern_host_done || select_list && list_host_done
    || select_status && status_host_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= HOST_IDLE;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      host_done <= 1'b0;
      pattern_host_pending <= 1'b0;
      list_host_pending <= 1'b0;
      window_offered <= 1'b0;
      window_taken <= 1'b0;
    end else begin
      case (state)
        HOST_IDLE: begin
          if (host_request_sync && !count_reduce_busy) begin
            access_write <= host_write;
            access_address <= host_address;
            access_data <= host_write_data;
            pattern_host_pending <= new_pattern;
            // The loop-state store sits behind the pilot gate, as the pilot list does
            list_host_pending <= new_list || new_status;
            state <= new_pattern || new_list || new_status ? HOST_WINDOW_WAIT : HOST_REGISTER;
          end
        end

        HOST_REGISTER: begin
          if (!host_request_sync) begin
            state <= HOST_IDLE;
          end else begin
            state <= HOST_REGISTER_READ;
          end
        end

        // A write that lowers STD_FRAME is acknowledged once the sequencer has reduced the
        // counts above the new length, so that the host reads them reduced.
        HOST_REGISTER_READ: begin
          if (!host_request_sync) begin
            state <= HOST_IDLE;
          end else if (!count_reduce_busy) begin
            host_done <= 1'b1;
            state <= HOST_DONE;
          end
        end

        HOST_WINDOW_WAIT: begin
          if (!host_request_sync) begin
            pattern_host_pending <= 1'b0;
            list_host_pending <= 1'b0;
            state <= HOST_IDLE;
          end else if (select_pattern && pattern_host_open || (select_list || select_status) && list_host_open) begin
            window_offered <= 1'b1;
            window_taken <= 1'b0;
            state <= HOST_WINDOW_ISSUED;
          end
        end

        HOST_WINDOW_ISSUED: begin
          if (window_done) begin
            window_offered <= 1'b0;
            pattern_host_pending <= 1'b0;
            list_host_pending <= 1'b0;
            host_done <= host_request_sync;
            state <= host_request_sync ? HOST_DONE : HOST_IDLE;
          end else if (!host_request_sync) begin
            window_offered <= 1'b0;
            if (taken_now) begin
              state <= HOST_WINDOW_DRAIN;
            end else begin
              pattern_host_pending <= 1'b0;
              list_host_pending <= 1'b0;
              state <= HOST_IDLE;
            end
          end else if (taken_now) begin
            window_taken <= 1'b1;
          end
        end

        // A request that rises again while we drain is a new one from a reset port. It is
        // taken only once this access is gone, so it never gets this access's result.
        HOST_WINDOW_DRAIN: begin
          if (window_done) begin
            pattern_host_pending <= 1'b0;
            list_host_pending <= 1'b0;
            state <= HOST_IDLE;
          end
        end

        HOST_DONE: begin
          if (!host_request_sync) begin
            host_done <= 1'b0;
            state <= HOST_IDLE;
          end
        end

        default: begin
          state <= HOST_IDLE;
        end
      endcase
    end
  end

  assign host_busy = state != HOST_IDLE;

  // Read data for the port
  // The core reset leaves the word as the last access wrote it, because the port can still be
  // loading it at the clk_reg edge at which the reset takes effect.
  logic        read_data_load;
  logic [31:0] read_data_next;

  assign read_data_load = state == HOST_REGISTER_READ && host_request_sync || state == HOST_WINDOW_ISSUED && window_done;

  always_comb begin
    if (access_write) begin
      read_data_next = '0;
    end else if (state == HOST_REGISTER_READ) begin
      read_data_next = register_read;
    end else if (select_pattern) begin
      read_data_next = {16'd0, pattern_host_read_data};
    end else if (select_status) begin
      read_data_next = status_host_read_data;
    end else begin
      read_data_next = list_host_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_load) begin
      host_read_data <= read_data_next;
    end
  end

  // Window ports
  assign pattern_host_request = window_offered && select_pattern && host_request_sync;
  assign list_host_request = window_offered && select_list && host_request_sync;
  assign pattern_host_write = access_write;
  assign pattern_host_address = access_address[9:0];
  assign pattern_host_write_data = access_data[15:0];
  assign list_host_write = access_write;
  assign list_host_address = access_address[8:0];
  assign list_host_write_data = access_data;
  assign status_host_request = window_offered && select_status && host_request_sync;
  assign status_host_context = context_index;
  assign status_host_word = context_word;

  assign frame_length_write = register_write && select_standard && standard_word == 4'd1;
  assign frame_length_standard = standard_index;
  assign frame_length_value = access_data[7:0];

  // Global and per-standard registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accept_enable <= 1'b0;
      pair_enable <= 1'b0;
      resampler_delay <= '0;
      flags_clear <= '0;
      standard_first_carrier <= '0;
      standard_last_carrier <= '0;
      standard_frame_length <= '0;
      fit_a <= '0;
      fit_b <= '0;
    end else begin
      flags_clear <= '0;
      if (register_write && access_address == 12'h000) begin
        accept_enable <= access_data[0];
        pair_enable <= access_data[1];
        resampler_delay <= access_data[7:4];
      end
      if (register_write && access_address == 12'h001) begin
        flags_clear <= access_data[5:0];
      end
      if (register_write && select_standard && standard_word == 4'd0) begin
        standard_first_carrier[standard_index] <= access_data[8:0];
        standard_last_carrier[standard_index] <= access_data[24:16];
      end
      if (frame_length_write) begin
        standard_frame_length[standard_index] <= access_data[7:0];
      end
      if (register_write && select_standard && select_fit && !standard_word[0]) begin
        fit_a[standard_index][fit_phase] <= access_data;
      end
      if (register_write && select_standard && select_fit && standard_word[0]) begin
        fit_b[standard_index][fit_phase] <= access_data;
      end
    end
  end

  // Per-context registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      context_enable <= '0;
      context_standard <= '0;
      context_restart <= '0;
      context_guard_ratio <= '0;
      context_threshold <= '0;
      context_gains <= '0;
    end else begin
      context_restart <= '0;
      if (register_write && select_context_config && context_word == 2'd0) begin
        context_enable[context_index] <= access_data[0];
        context_standard[context_index] <= access_data[1];
        context_restart[context_index] <= access_data[2];
        context_guard_ratio[context_index] <= access_data[31:16];
      end
      if (register_write && select_context_config && context_word == 2'd1) begin
        context_threshold[context_index] <= access_data;
      end
      if (register_write && select_context_config && context_word == 2'd2) begin
        context_gains[context_index] <= access_data;
      end
    end
  end

  // Host port checks
  // They also wait for the reset pin, because a simulation that starts from random register
  // values can show reset_n high before the reset has acted.
  always @(posedge clk) begin
    if (reset_n && reset_pin_n) begin
      one_window: assert ($countones({pattern_host_request, list_host_request, status_host_request}) <= 1);
      window_pulse_expected: assert (!(pattern_host_taken || pattern_host_done || list_host_taken || list_host_done
        || status_host_taken || status_host_done) || state == HOST_WINDOW_ISSUED || state == HOST_WINDOW_DRAIN);
    end
  end

endmodule
