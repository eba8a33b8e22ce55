// Bank, context and search scheduling, and the regional clock enables.
// A start cell is granted a bank that is free, or one whose rotation reader is already past
// the new burst's first carrier, or one whose search can be abandoned. A symbol of an
// acquired context waits for its estimate from the time its first output carrier is written
// and is then rotated, while a symbol of a context in acquisition is searched once filled if
// the search is free and no other context in acquisition ranks above it. Each regional gate
// opens from a copy of the state it needs, registered beside the gate.
module sequencer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_pin_n,

  // Input stage
  input  logic        start_request,
  input  logic [3:0]  start_context,
  input  logic [8:0]  start_carrier,
  output logic        grant_valid,
  output logic        grant_bank,
  input  logic        take_valid,
  input  logic        take_end,
  input  logic        taken_burst_next,
  input  logic        flag_overrun,
  input  logic        flag_no_start,
  input  logic        flag_order,

  // CORDIC output
  input  logic        cell_valid,
  input  logic        cell_bank,
  input  logic [8:0]  cell_carrier,
  input  logic        cell_end,
  input  logic        cell_end_bank,

  // Estimator and loops
  input  logic        estimate_failed,
  input  logic        estimate_failed_bank,
  input  logic        estimator_busy,
  input  logic        rotation_valid,
  input  logic        rotation_bank,
  input  logic [3:0]  rotation_context,
  input  logic [15:0] context_tracking_gains,
  input  logic        loops_busy,
  output logic        acquire_valid,
  output logic [3:0]  acquire_context,
  output logic [6:0]  acquire_offset,
  output logic        release_valid,
  output logic [3:0]  release_context,
  output logic [15:0] context_tracking,
  output logic [15:0][6:0] context_offset,
  output logic [15:0][1:0] context_pilot_phase,

  // Rotator
  output logic [1:0]  bank_waiting,
  output logic [1:0][3:0] bank_context,
  output logic [1:0][6:0] bank_offset,
  output logic [1:0]  bank_frame,
  output logic [1:0][8:0] bank_first_carrier,
  output logic [1:0][8:0] bank_last_carrier,
  input  logic        rotate_done,
  input  logic        rotate_done_bank,
  input  logic [8:0]  rotate_position,
  input  logic        rotate_read,
  input  logic        rotate_read_bank,
  input  logic        rotate_busy,

  // Correlator
  output logic        search_start,
  output logic        search_abort,
  output logic        search_bank,
  output logic        search_standard,
  output logic [31:0] search_threshold,
  input  logic        search_busy,
  input  logic        search_done,
  input  logic        search_found,
  input  logic [6:0]  search_offset,
  input  logic [4:0]  search_pass,
  input  logic [15:0] last_search_cycles,
  input  logic [4:0]  last_search_passes,

  // Configuration
  input  logic        accept_enable,
  input  logic        pair_enable,
  input  logic [1:0][8:0] standard_first_carrier,
  input  logic [1:0][8:0] standard_last_carrier,
  input  logic [1:0][7:0] standard_frame_length,
  input  logic [15:0] context_enable,
  input  logic [15:0] context_standard,
  input  logic [15:0] context_restart,
  input  logic [15:0][31:0] context_threshold,

  // Register file
  input  logic [4:0]  flags_clear,
  output logic [4:0]  flags,
  output logic [15:0][31:0] status_state,
  output logic [31:0] search_status,
  output logic [31:0] search_last,
  input  logic        host_request_sync,
  input  logic        host_busy,
  input  logic        pattern_host_pending,
  input  logic        list_host_pending,
  output logic        pattern_host_open,
  output logic        list_host_open,

  // Regional clock enables
  input  logic        cell_in_valid,
  output logic        input_enable,
  output logic        pilot_enable,
  output logic        corr_enable,
  output logic        rot_enable,
  output logic        reg_enable,
  output logic        core_ready
);

  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_ARM,
    SEARCH_RUN,
    SEARCH_APPLY
  } search_state_t;

  // Context state
  logic [15:0]      acquired;
  logic [15:0]      confirmed;
  logic [15:0][6:0] offset;
  logic [15:0][7:0] position;
  logic [15:0]      never_searched;
  logic [15:0]      acquire_pending;
  logic [15:0]      release_pending;
  logic             pair_latest;
  logic [1:0]       pair_close;
  logic [11:0]      pair_gap;

  // Bank state
  logic [1:0]       bank_filling;
  logic [1:0]       bank_rotate_wanted;
  logic [1:0]       bank_rotating;
  logic [1:0]       bank_rotation_queued;
  logic [1:0]       bank_standard;
  logic [1:0]       bank_superseded;

  // Search state
  search_state_t    search_state;
  logic [3:0]       search_context;
  logic [7:0]       search_position;
  logic [7:0]       search_position_before;
  logic [3:0]       last_context;
  logic             last_found;
  logic             result_new_offset;
  logic             result_partner_new_offset;

  function automatic logic [7:0] next_position(input logic [7:0] current, input logic [7:0] length);
    return current + 8'd1 == length ? 8'd0 : current + 8'd1;
  endfunction

  // Search order
  // The upper triangle of the recency matrix is kept, one bit for each pair of contexts
  // (120 flops): bit (low, high) is set while the lower-numbered context of the pair was
  // searched less recently. A context not searched since it entered acquisition ranks above
  // every searched one of its group whatever the matrix says, and such contexts rank among
  // themselves by number.
  function automatic int pair_index(input int low, input int high);
    return low * (31 - low) / 2 + high - low - 1;
  endfunction

  logic [119:0] older;

  // Order of contexts 0 and 1 as a pair, stepped at every search start of either
  logic [15:0]  pair_lfsr;

  function automatic logic less_recent(input logic [119:0] matrix, input int first, input int second);
    if (first < second) begin
      return matrix[pair_index(first, second)];
    end
    return !matrix[pair_index(second, first)];
  endfunction

  logic [15:0] search_due;
  logic [15:0] in_acquisition;
  logic [15:0] outranked;

  always_comb begin
    for (int context_number = 0; context_number < 16; context_number++) begin
      search_due[context_number] = acquired[context_number] && !confirmed[context_number]
        && context_tracking_gains[context_number];
      in_acquisition[context_number] = accept_enable && context_enable[context_number]
        && !acquired[context_number];
    end
  end

  // A context is outranked by any other context in acquisition of a higher group (contexts
  // 0 and 1 first) or of its own group and ahead of it in that group. With the pair bit set,
  // bit 0 of the pair LFSR alone orders contexts 0 and 1.
  always_comb begin
    for (int candidate = 0; candidate < 16; candidate++) begin
      outranked[candidate] = 1'b0;
      for (int other = 0; other < 16; other++) begin
        if (other != candidate && in_acquisition[other]) begin
          if (other < 2 && candidate >= 2) begin
            outranked[candidate] = 1'b1;
          end else if (other < 2 && candidate < 2 && pair_enable) begin
            if (pair_lfsr[0] == 1'(other)) begin
              outranked[candidate] = 1'b1;
            end
          end else if ((other < 2) == (candidate < 2)) begin
            if (never_searched[other] && never_searched[candidate]) begin
              if (other < candidate) begin
                outranked[candidate] = 1'b1;
              end
            end else if (never_searched[other]) begin
              outranked[candidate] = 1'b1;
            end else if (!never_searched[candidate] && less_recent(older, other, candidate)) begin
              outranked[candidate] = 1'b1;
            end
          end
        end
      end
    end
  end

  // Bank choice
  // A rotating bank may take a new burst once the rotator's next read lies beyond the
  // burst's first carrier, because writes and reads then both advance one carrier a cycle
  // with the writer behind. The rotator's position is trusted only while it is issuing
  // reads of that bank, because it still holds an older position between an estimate and
  // the first read of the bank.
  logic [1:0] bank_searched;
  logic [1:0] reader_clear;
  logic [1:0] bank_free;
  logic [1:0] bank_abortable;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_searched[bank] = (search_state == SEARCH_ARM || search_state == SEARCH_RUN)
        && search_bank == 1'(bank);
      reader_clear[bank] = !bank_rotating[bank]
        || !bank_rotation_queued[bank] && rotate_read && rotate_read_bank == 1'(bank)
        && rotate_position > start_carrier;
      bank_free[bank] = !bank_filling[bank] && !bank_rotate_wanted[bank] && !bank_waiting[bank]
        && !bank_searched[bank] && reader_clear[bank];
      bank_abortable[bank] = !bank_filling[bank] && !bank_rotate_wanted[bank] && !bank_waiting[bank]
        && bank_searched[bank] && reader_clear[bank];
    end
  end

  assign grant_valid = start_request && (|bank_free || |bank_abortable);
  assign grant_bank = bank_free[0] ? 1'b0 : bank_free[1] ? 1'b1 : !bank_abortable[0];

  logic       grant_abort;
  logic       start_standard;
  logic [7:0] start_position;
  logic       start_of_searched_context;

  assign grant_abort = grant_valid && !bank_free[grant_bank];
  assign start_standard = context_standard[start_context];
  assign start_position = next_position(position[start_context], standard_frame_length[start_standard]);
  assign start_of_searched_context = start_request && search_state != SEARCH_IDLE && start_context == search_context;

  // First output carrier of each bank, where the rotator starts reading
  logic [1:0][10:0] bank_read_start;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read_start[bank] = {2'b00, bank_first_carrier[bank]} + {{4{bank_offset[bank][6]}}, bank_offset[bank]};
    end
  end

  // Fill end and search choice
  logic       end_context_valid;
  logic [3:0] end_context;
  logic       end_wants_search;
  logic       end_starts_search;

  assign end_context_valid = cell_end && bank_filling[cell_end_bank];
  assign end_context = bank_context[cell_end_bank];
  assign end_wants_search = end_context_valid && context_enable[end_context]
    && (!acquired[end_context] || search_due[end_context] && bank_frame[cell_end_bank]);
  // A confirming search of an acquired context is not ranked against acquisitions.
  assign end_starts_search = end_wants_search && search_state == SEARCH_IDLE
    && (acquired[end_context] || !outranked[end_context]);

  // The end token trails the next start cell through the CORDIC, so the context's next
  // burst may already have been granted when the search is armed.
  logic       end_later_symbol;
  logic [7:0] end_frame_length;

  assign end_later_symbol = bank_superseded[cell_end_bank] || start_request && start_context == end_context;
  assign end_frame_length = standard_frame_length[bank_standard[cell_end_bank]];

  // Search result
  // The result is applied in a cycle after done, from offset comparisons registered at
  // done, to keep the context lookups and the state update in separate cycles. It waits
  // out a cycle with a grant to context 0 or 1, so the positions below need no bypass.
  logic       result_done;
  logic       result_valid;
  logic       result_taken;
  logic       result_hold;
  logic [7:0] result_frame_length;
  logic [3:0] partner;
  logic       partner_shares;
  logic       partner_latest;
  logic       partner_same_symbol;
  logic [7:0] partner_position;

  assign result_done = search_done && search_state == SEARCH_RUN;
  assign result_hold = start_request && start_context < 4'd2;
  assign result_valid = search_state == SEARCH_APPLY && !result_hold;
  assign result_taken = result_valid && last_found && result_new_offset;
  assign result_frame_length = standard_frame_length[search_standard];
  assign partner = search_context ^ 4'd1;
  assign partner_shares = result_valid && last_found && result_partner_new_offset;

  // Bursts of the pair that start less than 2,048 cycles apart are the two branches of one
  // symbol. The partner's latest symbol is the searched context's latest one, the one
  // after it, or the one before it.
  assign partner_latest = pair_latest == partner[0];
  assign partner_same_symbol = partner_latest ? pair_close[partner[0]] : pair_close[search_context[0]];
  assign partner_position = partner_same_symbol ? search_position
    : partner_latest ? next_position(search_position, result_frame_length) : search_position_before;

  // Abandoned search
  logic search_abandon;

  assign search_abandon = grant_abort && !result_done;

  // Bank state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_filling <= '0;
      bank_rotate_wanted <= '0;
      bank_waiting <= '0;
      bank_rotating <= '0;
      bank_rotation_queued <= '0;
      bank_standard <= '0;
      bank_superseded <= '0;
      bank_context <= '0;
      bank_offset <= '0;
      bank_frame <= '0;
      bank_first_carrier <= '0;
      bank_last_carrier <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (cell_valid && cell_bank == 1'(bank) && bank_filling[bank] && bank_rotate_wanted[bank]
            && $signed({2'b00, cell_carrier}) >= $signed(bank_read_start[bank])) begin
          bank_rotate_wanted[bank] <= 1'b0;
          bank_waiting[bank] <= 1'b1;
        end

        if (cell_end && cell_end_bank == 1'(bank)) begin
          bank_filling[bank] <= 1'b0;
          if (bank_rotate_wanted[bank]) begin
            bank_rotate_wanted[bank] <= 1'b0;
            bank_waiting[bank] <= 1'b1;
          end
        end

        // A symbol filled behind the reader can have its estimate before the rotator has
        // issued the last read of the symbol ahead of it, so the rotation is queued and the
        // bank stays rotating through both.
        if (rotation_valid && rotation_bank == 1'(bank)) begin
          bank_rotate_wanted[bank] <= 1'b0;
          bank_waiting[bank] <= 1'b0;
          bank_rotating[bank] <= 1'b1;
          if (bank_rotating[bank] && !(rotate_done && rotate_done_bank == 1'(bank))) begin
            bank_rotation_queued[bank] <= 1'b1;
          end
        end

        if (estimate_failed && estimate_failed_bank == 1'(bank)) begin
          bank_rotate_wanted[bank] <= 1'b0;
          bank_waiting[bank] <= 1'b0;
        end

        if (rotate_done && rotate_done_bank == 1'(bank)) begin
          if (bank_rotation_queued[bank]) begin
            bank_rotation_queued[bank] <= 1'b0;
          end else if (!(rotation_valid && rotation_bank == 1'(bank))) begin
            bank_rotating[bank] <= 1'b0;
          end
        end

        if (start_request && bank_filling[bank] && bank_context[bank] == start_context) begin
          bank_superseded[bank] <= 1'b1;
        end

        if (grant_valid && grant_bank == 1'(bank)) begin
          bank_superseded[bank] <= 1'b0;
          bank_filling[bank] <= 1'b1;
          bank_rotate_wanted[bank] <= acquired[start_context];
          bank_standard[bank] <= start_standard;
          bank_context[bank] <= start_context;
          bank_offset[bank] <= offset[start_context];
          bank_frame[bank] <= acquired[start_context] && start_position == 8'd0;
          bank_first_carrier[bank] <= standard_first_carrier[start_standard];
          bank_last_carrier[bank] <= standard_last_carrier[start_standard];
        end
      end
    end
  end

  // Search control
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      search_state <= SEARCH_IDLE;
      search_start <= 1'b0;
      search_abort <= 1'b0;
      search_bank <= 1'b0;
      search_context <= '0;
      search_standard <= 1'b0;
      search_threshold <= '0;
      search_position <= '0;
      search_position_before <= '0;
      last_context <= '0;
      last_found <= 1'b0;
      result_new_offset <= 1'b0;
      result_partner_new_offset <= 1'b0;
      older <= '1;
      pair_lfsr <= 16'hACE1;
    end else begin
      search_start <= 1'b0;
      search_abort <= 1'b0;

      if (start_of_searched_context) begin
        search_position <= next_position(search_position, result_frame_length);
        search_position_before <= search_position;
      end

      case (search_state)
        SEARCH_ARM: begin
          if (search_abandon) begin
            search_state <= SEARCH_IDLE;
          end else begin
            search_start <= 1'b1;
            search_state <= SEARCH_RUN;
          end
        end

        SEARCH_RUN: begin
          if (result_done) begin
            last_context <= search_context;
            last_found <= search_found;
            result_new_offset <= !acquired[search_context] || offset[search_context] != search_offset;
            result_partner_new_offset <= pair_enable && search_context < 4'd2
              && (!acquired[partner] || offset[partner] != search_offset);
            search_state <= SEARCH_APPLY;
          end else if (search_abandon) begin
            search_abort <= 1'b1;
            search_state <= SEARCH_IDLE;
          end
        end

        SEARCH_APPLY: begin
          if (!result_hold) begin
            search_state <= SEARCH_IDLE;
          end
        end

        default: begin
          if (end_starts_search) begin
            search_state <= SEARCH_ARM;
            search_bank <= cell_end_bank;
            search_context <= end_context;
            search_standard <= bank_standard[cell_end_bank];
            search_threshold <= context_threshold[end_context];
            search_position <= end_later_symbol ? next_position(8'd0, end_frame_length) : 8'd0;
            search_position_before <= end_later_symbol ? 8'd0 : end_frame_length - 8'd1;
            if (end_context < 4'd2) begin
              pair_lfsr <= {pair_lfsr[0] ^ pair_lfsr[2] ^ pair_lfsr[3] ^ pair_lfsr[5], pair_lfsr[15:1]};
            end
            for (int low = 0; low < 16; low++) begin
              for (int high = low + 1; high < 16; high++) begin
                if (end_context == 4'(high)) begin
                  older[pair_index(low, high)] <= 1'b1;
                end
                if (end_context == 4'(low)) begin
                  older[pair_index(low, high)] <= 1'b0;
                end
              end
            end
          end
        end
      endcase
    end
  end

  // Loop events, one a cycle
  logic       issue_release;
  logic       issue_acquire;
  logic [3:0] issue_context;

  always_comb begin
    issue_release = |release_pending;
    issue_acquire = !issue_release && |acquire_pending;
    issue_context = '0;
    for (int context_number = 15; context_number >= 0; context_number--) begin
      if (issue_release ? release_pending[context_number] : acquire_pending[context_number]) begin
        issue_context = 4'(context_number);
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acquire_valid <= 1'b0;
      acquire_context <= '0;
      acquire_offset <= '0;
      release_valid <= 1'b0;
      release_context <= '0;
    end else begin
      acquire_valid <= issue_acquire;
      acquire_context <= issue_context;
      acquire_offset <= offset[issue_context];
      release_valid <= issue_release;
      release_context <= issue_context;
    end
  end

  // Context state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acquired <= '0;
      confirmed <= '0;
      offset <= '0;
      position <= '0;
      never_searched <= '1;
      acquire_pending <= '0;
      release_pending <= '0;
      pair_latest <= 1'b0;
      pair_close <= '0;
      pair_gap <= 12'h800;
    end else begin
      if (issue_release) begin
        release_pending[issue_context] <= 1'b0;
      end
      if (issue_acquire) begin
        acquire_pending[issue_context] <= 1'b0;
      end

      // Symbols counted at their start
      // A burst dropped for want of a bank is still a symbol of its frame, so frame
      // positions and the pair's timing count every start that asks for a bank.
      if (start_request && acquired[start_context]) begin
        position[start_context] <= start_position;
      end
      if (start_request && start_context < 4'd2) begin
        pair_latest <= start_context[0];
        pair_close[start_context[0]] <= !pair_gap[11] && pair_latest != start_context[0];
        pair_gap <= '0;
      end else if (!pair_gap[11]) begin
        pair_gap <= pair_gap + 12'd1;
      end

      // Searched since entering acquisition
      if (end_starts_search) begin
        never_searched[end_context] <= 1'b0;
      end

      // Search outcome
      if (result_valid && acquired[search_context]) begin
        confirmed[search_context] <= 1'b1;
      end
      if (result_taken) begin
        acquired[search_context] <= 1'b1;
        confirmed[search_context] <= acquired[search_context];
        offset[search_context] <= search_offset;
        position[search_context] <= search_position;
        acquire_pending[search_context] <= 1'b1;
        release_pending[search_context] <= 1'b0;
      end
      if (partner_shares) begin
        acquired[partner] <= 1'b1;
        confirmed[partner] <= acquired[search_context];
        offset[partner] <= search_offset;
        position[partner] <= partner_position;
        acquire_pending[partner] <= 1'b1;
        release_pending[partner] <= 1'b0;
      end

      // Restart back to acquisition
      // A disabled context counts as not yet searched, so enabling it enters acquisition.
      for (int context_number = 0; context_number < 16; context_number++) begin
        if (!context_enable[context_number]) begin
          never_searched[context_number] <= 1'b1;
        end
        if (context_restart[context_number]) begin
          never_searched[context_number] <= 1'b1;
          acquired[context_number] <= 1'b0;
          confirmed[context_number] <= 1'b0;
          position[context_number] <= '0;
          acquire_pending[context_number] <= 1'b0;
          release_pending[context_number] <= acquired[context_number];
        end
      end
    end
  end

  assign context_tracking = acquired;
  assign context_offset = offset;

  always_comb begin
    for (int context_number = 0; context_number < 16; context_number++) begin
      context_pilot_phase[context_number] = position[context_number][1:0];
    end
  end

  // Sticky flags
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flags <= '0;
    end else begin
      flags <= flags & ~flags_clear
        | {search_abandon, estimate_failed, flag_order, flag_no_start, flag_overrun};
    end
  end

  // Status words
  // A context reads as tracking once its confirming search is done and the loops have moved
  // to the tracking gains, so a new offset from that search shows state 1 again for a while.
  logic [15:0] tracking_state;

  assign tracking_state = acquired & confirmed & context_tracking_gains;

  always_comb begin
    for (int context_number = 0; context_number < 16; context_number++) begin
      status_state[context_number] = {
        6'd0,
        position[context_number][1:0],
        position[context_number],
        1'b0,
        offset[context_number],
        5'd0,
        acquired[context_number],
        tracking_state[context_number],
        acquired[context_number] && !tracking_state[context_number]
      };
    end
  end

  assign search_status = {19'd0, search_pass, search_context, 3'd0, search_state != SEARCH_IDLE};
  assign search_last = {3'd0, last_found, last_context, 3'd0, last_search_passes, last_search_cycles};

  // Cells in the CORDIC
  // A cell or end token taken into the CORDIC leaves it after a fixed 8 edges, so a count
  // loaded at each take is nonzero exactly while the CORDIC holds one. The latency must
  // follow the stage count of cordic_vector.
  localparam int CORDIC_LATENCY = 8;

  logic       cordic_entry;
  logic [3:0] cordic_remaining;
  logic [3:0] cordic_remaining_next;
  logic       cordic_busy;
  logic       cordic_busy_next;

  assign cordic_entry = take_valid || take_end;
  assign cordic_remaining_next = cordic_entry ? 4'(CORDIC_LATENCY) : cordic_remaining - 4'(cordic_busy);
  assign cordic_busy = cordic_remaining != 4'd0;
  assign cordic_busy_next = cordic_remaining_next != 4'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cordic_remaining <= '0;
    end else begin
      cordic_remaining <= cordic_remaining_next;
    end
  end

  // Enable copies
  // These registers are placed at their gates' taps, which the layout finds by the
  // enable_copy in their names, and each enable decodes from its own copies alone. A cell
  // arrives unannounced, so the input and pilot gates each copy the cell_in_valid port as
  // the input register takes it. The gate is then open in the cycle in which the cell is
  // taken, and the CORDIC's first stage is clocked at the next edge. The input gate's burst
  // copy covers the cycle of a taken burst's end token.
  logic [1:0] input_enable_copy;
  logic       input_valid_enable_copy;
  logic       input_burst_enable_copy;
  logic       input_cordic_enable_copy;
  logic [4:0] pilot_enable_copy;
  logic       pilot_valid_enable_copy;
  logic       pilot_cordic_enable_copy;
  logic [2:0] corr_enable_copy;
  logic [3:0] rot_enable_copy;
  logic [1:0] reg_enable_copy;
  logic [4:0] reset_open;
  logic       search_active;

  assign search_active = search_state != SEARCH_IDLE;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_enable_copy <= '0;
      input_valid_enable_copy <= 1'b0;
      input_burst_enable_copy <= 1'b0;
      input_cordic_enable_copy <= 1'b0;
      pilot_enable_copy <= '0;
      pilot_valid_enable_copy <= 1'b0;
      pilot_cordic_enable_copy <= 1'b0;
      corr_enable_copy <= '0;
      rot_enable_copy <= '0;
      reg_enable_copy <= '0;
    end else begin
      input_enable_copy <= {search_active, search_busy};
      input_valid_enable_copy <= cell_in_valid;
      input_burst_enable_copy <= taken_burst_next;
      input_cordic_enable_copy <= cordic_busy_next;
      pilot_enable_copy <= {list_host_pending,
                            |acquire_pending || |release_pending || acquire_valid || release_valid,
                            estimator_busy, loops_busy, cordic_busy};
      pilot_valid_enable_copy <= cell_in_valid;
      pilot_cordic_enable_copy <= cordic_busy_next;
      corr_enable_copy <= {pattern_host_pending, search_active, search_busy};
      rot_enable_copy <= {|bank_waiting, |bank_rotating, rotate_busy, loops_busy};
      reg_enable_copy <= {host_request_sync, host_busy};
    end
  end

  // Every gate is held open while the core reset is asserted, so each region also takes the
  // reset on clock edges. A simulation that starts from random values can begin with the
  // reset already low, which gives no falling edge, and a register behind a closed gate would
  // then keep its start value. One bit of this row is placed at each gate.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset_open <= '1;
    end else begin
      reset_open <= '0;
    end
  end

  assign input_enable = input_valid_enable_copy || input_burst_enable_copy || input_cordic_enable_copy
    || |input_enable_copy || reset_open[0];
  assign pilot_enable = pilot_valid_enable_copy || pilot_cordic_enable_copy || |pilot_enable_copy
    || reset_open[1];
  assign corr_enable = |corr_enable_copy || reset_open[2];
  assign rot_enable = |rot_enable_copy || reset_open[3];
  assign reg_enable = |reg_enable_copy || reset_open[4];

  // The SRAM-window copies say that the gate is open now and stays open while the access
  // is pending, so the register file may issue it.
  assign pattern_host_open = corr_enable_copy[2];
  assign list_host_open = pilot_enable_copy[4];

  // Core ready for the register port
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Scheduling checks
  // They also wait for the reset pin, because a simulation that starts from random register
  // values can show reset_n high before the reset has acted.
  always @(posedge clk) begin
    if (reset_n && reset_pin_n) begin
      grant_of_free_bank: assert (!grant_valid
        || !bank_filling[grant_bank] && !bank_waiting[grant_bank] && !bank_rotate_wanted[grant_bank]);
      one_search: assert (!search_start || !search_busy);
      search_not_written: assert (!(|(bank_searched & bank_filling)));
      one_event: assert (!(acquire_valid && release_valid));
      foreground_first: assert (!end_starts_search || acquired[end_context] || end_context < 4'd2
        || !(in_acquisition[0] || in_acquisition[1]));
      estimate_of_bank_context: assert (!rotation_valid || rotation_context == bank_context[rotation_bank]);
      cordic_exit_counted: assert (!(cell_valid || cell_end) || cordic_busy);
    end
  end

endmodule
