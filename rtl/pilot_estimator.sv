// Pilot measurement of a tracking context's symbol.
// Each bank has its own walker, which reads the pilot list ahead into a
// four-entry queue and the previous symbol's pilot errors ahead into a
// three-pair queue, so pilots on adjacent carriers are taken at one a
// cycle. Matched pilots run down a short pipeline (error, history
// difference and unwrap, products, sums), and the last pilot's sums go
// through a three-stage fit with the host-supplied constants. TMCC entries
// ride the same pipeline outside the fit, and their differences from the
// previous symbol, less the loops' predicted advance, sum to one decision.
// A step of more than 12 carriers between pilots is unwrapped about the step
// before it, scaled by the ratio of the gaps. The pilots' history differences,
// less the loops' guard term, sum to a coherence that tells a symbol walked on
// the wrong pilot phase. For a DRM+ candidate, which has no history, the same
// sum takes each step between neighbouring pilots less the candidate's copy
// slope over the gap, and a symbol that fails it leaves as a rejected estimate.
// A reader finds the last pilot of each list in the cycles that the walks and the host
// leave free on the list's port.
module pilot_estimator #(
  parameter int COPIES = 3,
  parameter logic [COPIES-1:0][15:0] COPY_SLOPE = {16'hF917, 16'h06E9, 16'h0000},
  localparam int COPY_BITS = COPIES > 1 ? $clog2(COPIES) : 1
) (
  input  logic        clk,
  input  logic        reset_n,

  // early notice of a start cell
  input  logic        take_valid,
  input  logic        take_start,
  input  logic        take_bank,
  input  logic [3:0]  take_context,
  input  logic        take_dropped,

  // CORDIC output stream
  input  logic        cell_valid,
  input  logic        cell_start,
  input  logic        cell_bank,
  input  logic        cell_bank_next,
  input  logic [3:0]  cell_context,
  input  logic [8:0]  cell_carrier,
  input  logic [15:0] cell_phase,
  input  logic        cell_end,
  input  logic        cell_end_bank,
  input  logic [3:0]  cell_end_context,

  // context state
  input  logic [15:0]       context_tracking,
  input  logic [15:0][6:0]  context_offset,
  input  logic [15:0]       context_standard,
  input  logic [15:0][1:0]  context_pilot_phase,
  input  logic [15:0]       context_candidate,
  input  logic [15:0][COPY_BITS-1:0] context_copy,
  input  logic              acquire_valid,
  input  logic [3:0]        acquire_context,
  input  logic [1:0]        acquire_keep,
  input  logic [1:0][8:0]   standard_first_carrier,
  input  logic [15:0][15:0] context_slope,
  input  logic [15:0]       tmcc_advance,
  input  logic [1:0][15:0]  bank_guard_term,

  // fit constants
  input  logic [1:0][3:0][31:0] fit_a,
  input  logic [1:0][3:0][31:0] fit_b,

  // estimate to the loop filters
  output logic        estimate_valid,
  output logic        estimate_bank,
  output logic [3:0]  estimate_context,
  output logic [15:0] estimate_phase,
  output logic [23:0] estimate_slope,
  output logic [15:0] estimate_advance,
  output logic        estimate_advance_valid,
  output logic        estimate_tmcc_valid,
  output logic        estimate_tmcc_bit,
  output logic        estimate_incoherent,

  // outcome to the sequencer and the loop filters
  output logic        estimate_failed,
  output logic        estimate_failed_bank,
  output logic        estimate_rejected,
  output logic        estimator_busy,

  // host access to the pilot list
  input  logic        list_host_request,
  input  logic        list_host_write,
  input  logic [8:0]  list_host_address,
  input  logic [31:0] list_host_write_data,
  output logic        list_host_taken,
  output logic        list_host_done,
  output logic [31:0] list_host_read_data,

  // last pilot of each list, as the list holds it
  output logic [1:0][3:0]      list_known,
  output logic [1:0][3:0]      list_last_found,
  output logic [1:0][3:0][8:0] list_last_carrier,

  // bursts whose estimate the sequencer has given up
  input  logic [1:0]  bank_estimate_lost
);

  // Per-context history state
  logic [15:0]      history_valid;
  logic [15:0][1:0] history_phase;

  // Start notice
  logic       start_seen;
  logic       start_bank;
  logic [3:0] start_context;

  // Walkers, one per bank
  logic [1:0]        walk_active;
  logic [1:0][3:0]   walk_context;
  logic [1:0]        walk_standard;
  logic [1:0][1:0]   walk_phase;
  logic [1:0][6:0]   walk_offset;
  logic [1:0][8:0]   walk_first;
  logic [15:0]       match_slope;
  logic [1:0]        walk_discard;
  logic [1:0]        walk_broken;
  logic [1:0][5:0]   walk_pilot;
  logic [1:0]        walk_fitted;
  logic [1:0]        walk_tmcc;
  logic              walk_older;
  logic [1:0]        walk_candidate;
  logic [1:0][COPY_BITS-1:0] walk_copy;
  logic [1:0]        walk_live;
  logic [1:0]        walk_cut;

  // List queues
  logic [1:0][3:0]        list_valid;
  logic [1:0][3:0][31:0]  list_word;
  logic [1:0][3:0]        list_tmcc;
  logic                   capture_tmcc;
  logic [1:0][6:0]        list_next;
  logic [1:0]             list_stop;
  logic [1:0][2:0]        list_outstanding;
  logic [1:0]             list_want;
  logic [1:0][2:0]        list_in_hand;
  logic                   list_grant_walker;
  logic                   list_grant;
  logic [2:0]             list_tag_valid;
  logic [2:0]             list_tag_cut;
  logic [2:0]             list_tag_walker;
  logic [2:0]             list_tag_host;
  logic [2:0]             list_tag_reader;
  logic [2:0]             list_tag_walk;
  logic                   list_enable;
  logic                   list_write;
  logic [8:0]             list_address;
  logic [31:0]            list_read_data;
  logic [31:0]            list_capture;
  logic                   list_host_serviced;
  logic                   list_host_issue;
  logic                   list_host_busy;

  // List reader
  logic [7:0]             list_stale;
  logic                   reader_active;
  logic [2:0]             reader_list;
  logic [6:0]             reader_next;
  logic                   reader_found;
  logic [8:0]             reader_carrier;
  logic                   reader_issue;
  logic                   reader_restart;
  logic                   reader_capture;
  logic [2:0]             reader_first_stale;
  logic [2:0]             list_tag_final;
  logic                   list_host_writes;
  logic [2:0]             list_host_list;

  // History queues
  logic [1:0]             history_busy;
  logic [1:0]             history_decided;
  logic [1:0]             history_usable;
  logic [1:0][2:0]        history_queue_valid;
  logic [1:0][2:0][31:0]  history_queue_word;
  logic [1:0][5:0]        history_next;
  logic [1:0][2:0]        history_outstanding;
  logic [1:0]             history_want;
  logic [1:0]             history_blocked;
  logic                   history_grant_walker;
  logic                   history_read_grant;
  logic [2:0]             history_tag_valid;
  logic [2:0]             history_tag_cut;
  logic [2:0]             history_tag_walker;
  logic                   history_enable;
  logic                   history_write;
  logic [8:0]             history_address;
  logic [31:0]            history_write_data;
  logic [31:0]            history_read_data;
  logic [31:0]            history_capture;

  // History write buffer
  logic              write_valid;
  logic [8:0]        write_address;
  logic [31:0]       write_data;
  logic              write_final;
  logic              write_set_valid;
  logic              write_walker;
  logic [3:0]        write_context;
  logic [1:0]        write_phase;
  logic              write_issue;
  logic              write_push;
  logic [8:0]        push_address;
  logic [31:0]       push_data;
  logic              push_final;
  logic              push_set_valid;
  logic [15:0]       pending_low;

  // Match stage
  logic              match;
  logic              match_walker;
  logic [31:0]       head_word;
  logic [9:0]        head_target;
  logic              head_last;
  logic              head_tmcc;
  logic [5:0]        match_pilot;
  logic signed [20:0] shift_product;
  logic [8:0]        match_gap;
  logic [15:0]       match_turn;
  logic [8:0]        last_carrier;
  logic [8:0]        last_gap;

  // Reference difference stage
  logic              ref_valid;
  logic              ref_walker;
  logic [3:0]        ref_context;
  logic [1:0]        ref_phase;
  logic              ref_first;
  logic              ref_last;
  logic [5:0]        ref_pilot;
  logic              ref_partner;
  logic              ref_tmcc;
  logic              ref_tmcc_first;
  logic [15:0]       ref_error;
  logic [9:0]        ref_position;
  logic [15:0]       ref_shift;
  logic [15:0]       ref_turn;
  logic [15:0]       step_delta;
  logic              step_same;
  logic              step_double;
  logic [15:0]       base_error;
  logic [21:0]       base_plain;
  logic [21:0]       base_same;
  logic [21:0]       base_double;
  logic [21:0]       match_base;
  logic [15:0]       match_error;
  logic              match_borrow;
  logic [5:0]        high_before;
  logic [5:0]        high_plain;
  logic [5:0]        high_carry;
  logic [5:0]        ref_high;
  logic [5:0]        last_high;
  logic              ref_pops_pair;
  logic              ref_needs_history;
  logic [31:0]       ref_pair_word;
  logic [15:0]       ref_stored;

  // History difference and unwrap stage
  logic              unwrap_valid;
  logic              unwrap_walker;
  logic [3:0]        unwrap_context;
  logic              unwrap_first;
  logic              unwrap_last;
  logic              unwrap_partner;
  logic [15:0]       unwrap_history;
  logic [21:0]       unwrap_value;
  logic [9:0]        unwrap_position;
  logic              unwrap_tmcc;
  logic              unwrap_tmcc_first;
  logic [5:0]        unwrap_tmcc_sector;
  logic [15:0]       tmcc_delta;
  logic [15:0]       previous_error;
  logic [21:0]       previous_step;
  logic              unwrap_step;
  logic [5:0]        unwrap_step_sector;

  // Product stage
  logic              product_valid;
  logic              product_walker;
  logic [3:0]        product_context;
  logic              product_first;
  logic              product_last;
  logic              product_partner;
  logic [15:0]       product_history;
  logic signed [21:0] product_value;
  logic signed [26:0] product_high;
  logic signed [27:0] product_low;
  logic              product_tmcc;
  logic              product_tmcc_first;
  logic signed [7:0] product_tmcc_cosine;
  logic [15:0]       coherence_delta;
  logic signed [7:0] product_coherence_cosine;
  logic              product_step;
  logic              product_counted;

  // Sums
  logic              sum_valid;
  logic              sum_walker;
  logic [3:0]        sum_context;
  logic signed [27:0] sum_u;
  logic signed [37:0] sum_xu;
  logic signed [21:0] sum_history;
  logic [6:0]        sum_partners;
  logic [11:0]       tmcc_sum;
  logic signed [15:0] coherence_sum;
  logic              step_seen;

  // Fit
  logic [1:0][31:0]   walk_fit_a;
  logic [1:0][31:0]   walk_fit_b;
  logic [31:0]        fit_a_word;
  logic [31:0]        fit_b_word;
  logic signed [29:0] multiply_t;
  logic signed [27:0] multiply_u;
  logic signed [21:0] multiply_h;
  logic [7:0]         multiply_m1;
  logic [7:0]         multiply_m2;
  logic [7:0]         multiply_m3;
  logic [5:0]         multiply_m4;
  logic              fit1_valid;
  logic              fit1_broken;
  logic              fit1_walker;
  logic [3:0]        fit1_context;
  logic              fit1_advance_valid;
  logic              fit1_tmcc_valid;
  logic              fit1_tmcc_bit;
  logic              fit1_incoherent;
  logic              fit1_rejected;
  logic signed [29:0] fit1_t;
  logic signed [27:0] fit1_u;
  logic signed [21:0] fit1_h;
  logic signed [37:0] fit1_t_m1;
  logic signed [37:0] fit1_t_m2;
  logic signed [35:0] fit1_u_m2;
  logic signed [35:0] fit1_u_m3;
  logic signed [28:0] fit1_h_m4;
  logic              fit2_valid;
  logic              fit2_walker;
  logic [3:0]        fit2_context;
  logic              fit2_advance_valid;
  logic              fit2_tmcc_valid;
  logic              fit2_tmcc_bit;
  logic              fit2_incoherent;
  logic              fit3_valid;
  logic              fit3_walker;
  logic [3:0]        fit3_context;
  logic              fit3_advance_valid;
  logic              fit3_tmcc_valid;
  logic              fit3_tmcc_bit;
  logic              fit3_incoherent;
  logic [3:0]        fit3_exponent;
  logic signed [45:0] fit3_t_m1;
  logic signed [45:0] fit3_t_m2;
  logic signed [43:0] fit3_u_m2;
  logic signed [43:0] fit3_u_m3;
  logic signed [34:0] fit3_h_m4;
  logic [1:0]        fail_pending;
  logic [1:0]        reject_pending;

  // round(127 cos(2 pi (i + 0.5) / 64)), the correlator's table
  function automatic logic signed [7:0] cosine(input logic [5:0] sector);
    logic [3:0] fine;
    logic [6:0] magnitude;
    fine = sector[4] ? ~sector[3:0] : sector[3:0];
    case (fine)
      4'd0:  magnitude = 7'd127;
      4'd1:  magnitude = 7'd126;
      4'd2:  magnitude = 7'd123;
      4'd3:  magnitude = 7'd120;
      4'd4:  magnitude = 7'd115;
      4'd5:  magnitude = 7'd109;
      4'd6:  magnitude = 7'd102;
      4'd7:  magnitude = 7'd94;
      4'd8:  magnitude = 7'd85;
      4'd9:  magnitude = 7'd76;
      4'd10: magnitude = 7'd65;
      4'd11: magnitude = 7'd54;
      4'd12: magnitude = 7'd43;
      4'd13: magnitude = 7'd31;
      4'd14: magnitude = 7'd19;
      default: magnitude = 7'd6;
    endcase
    if (sector[5] ^ sector[4]) begin
      return -$signed({1'b0, magnitude});
    end
    return $signed({1'b0, magnitude});
  endfunction

  // Start notice, one edge after the take so the sequencer's context
  // state already describes the arriving symbol
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_seen    <= 1'b0;
      start_bank    <= 1'b0;
      start_context <= '0;
    end else begin
      start_seen    <= take_valid && take_start;
      start_bank    <= take_bank;
      start_context <= take_context;
    end
  end

  // Match at the CORDIC output
  assign head_word = list_word[cell_bank][0];
  assign head_target = {1'b0, head_word[8:0]} + {{3{walk_offset[cell_bank][6]}}, walk_offset[cell_bank]};
  assign head_last = head_word[9];
  assign head_tmcc = list_tmcc[cell_bank][0];
  assign match_walker = cell_bank;
  assign match = cell_valid && (walk_live[cell_bank] || cell_start) && !(start_seen && start_bank == cell_bank) && walk_active[cell_bank] && list_valid[cell_bank][0] && cell_context == walk_context[cell_bank] && head_target == {1'b0, cell_carrier};
  assign match_pilot = walk_pilot[cell_bank];
  assign shift_product = $signed(head_word[15:11]) * $signed(match_slope);
  assign match_gap = head_word[8:0] - last_carrier;

  // Turn of the walker's slope copy over the gap, modulo one turn
  always_comb begin
    match_turn = '0;
    for (int h = 0; h < COPIES; h++) begin
      if (walk_copy[match_walker] == COPY_BITS'(h)) begin
        match_turn = 16'(match_gap * COPY_SLOPE[h]);
      end
    end
  end

  // Gaps between fitted pilots, for the unwrap of the next pilot
  always_ff @(posedge clk) begin
    if (match && !head_tmcc) begin
      last_carrier <= head_word[8:0];
      last_gap <= walk_fitted[match_walker] ? match_gap : 9'd0;
    end
  end

  // Walkers
  // A bank can be granted again while the last cells of its previous burst are still in
  // the CORDIC, so a walk takes cells only from its own start cell on. A walk that is
  // still short of its last pilot when the next start of its bank comes has lost that
  // pilot, and it fails as at the end of its burst.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      walk_cut[w] = start_seen && start_bank == 1'(w) && walk_active[w];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      walk_live <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (start_seen && start_bank == 1'(w)) begin
          walk_live[w] <= 1'b0;
        end else if (cell_valid && cell_start && cell_bank == 1'(w)) begin
          walk_live[w] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      walk_active  <= '0;
      walk_discard <= '0;
      walk_broken  <= '0;
      walk_pilot   <= '0;
      walk_fitted  <= '0;
      walk_tmcc    <= '0;
      walk_older   <= 1'b0;
      history_busy <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (start_seen && start_bank == 1'(w)) begin
          walk_active[w]  <= context_tracking[start_context];
          walk_discard[w] <= 1'b0;
          walk_broken[w]  <= 1'b0;
          walk_pilot[w]   <= '0;
          walk_fitted[w]  <= 1'b0;
          walk_tmcc[w]    <= 1'b0;
          history_busy[w] <= context_tracking[start_context];
          if (walk_active[1-w]) begin
            walk_older <= 1'(1 - w);
          end else begin
            walk_older <= 1'(w);
          end
        end else begin
          if (match && match_walker == 1'(w)) begin
            walk_pilot[w] <= walk_pilot[w] + 6'd1;
            if (head_tmcc) begin
              walk_tmcc[w] <= 1'b1;
            end else begin
              walk_fitted[w] <= 1'b1;
            end
            if (head_last) begin
              walk_active[w] <= 1'b0;
            end
          end
          if (cell_end && cell_end_bank == 1'(w) && walk_active[w]) begin
            walk_active[w]  <= 1'b0;
            history_busy[w] <= 1'b0;
          end
          // A walk granted with the acquisition's state keeps its errors, unless it has
          // already decided to use the history from before the acquisition.
          if (acquire_valid && acquire_context == walk_context[w]
              && !(acquire_keep[w] && !(history_decided[w] && history_usable[w]))) begin
            walk_discard[w] <= 1'b1;
          end
          if (ref_valid && ref_walker == 1'(w) && ref_needs_history && !(history_decided[w] && history_queue_valid[w][0])) begin
            walk_broken[w] <= 1'b1;
          end
          // A walk whose bank the sequencer has freed for a lost last pilot fails, also if
          // a host write has meanwhile moved the list's flag onto a pilot that it took.
          if (bank_estimate_lost[w]) begin
            walk_broken[w] <= 1'b1;
          end
          if (write_issue && write_final && write_walker == 1'(w)) begin
            history_busy[w] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (start_seen && start_bank == 1'(w)) begin
        walk_context[w]  <= start_context;
        walk_standard[w] <= context_standard[start_context];
        walk_phase[w]    <= context_pilot_phase[start_context];
        walk_offset[w]   <= context_offset[start_context];
        walk_first[w]    <= standard_first_carrier[context_standard[start_context]];
        walk_candidate[w] <= context_candidate[start_context];
        walk_copy[w]     <= context_copy[start_context];
      end
    end
  end

  // Previous slope of the walker whose cell leaves the CORDIC next, one register for both
  // walkers because only the cell at the output is matched
  always_ff @(posedge clk) begin
    match_slope <= context_slope[walk_context[cell_bank_next]];
  end

  // List reads: the walker with fewer words in hand goes first
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      list_in_hand[w] = list_outstanding[w] + 3'(list_valid[w][0]) + 3'(list_valid[w][1]) + 3'(list_valid[w][2]) + 3'(list_valid[w][3]);
      list_want[w] = walk_active[w] && !list_stop[w] && list_in_hand[w] < 3'd4;
    end
    if (list_want[0] && list_want[1]) begin
      if (list_in_hand[0] == list_in_hand[1]) begin
        list_grant_walker = walk_older;
      end else begin
        list_grant_walker = list_in_hand[1] < list_in_hand[0];
      end
    end else begin
      list_grant_walker = list_want[1];
    end
    list_grant = |list_want;
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      list_outstanding[w] = 3'(list_tag_valid[0] && list_tag_walk[0] && list_tag_walker[0] == 1'(w)) + 3'(list_tag_valid[1] && list_tag_walk[1] && list_tag_walker[1] == 1'(w)) + 3'(list_tag_valid[2] && list_tag_walk[2] && list_tag_walker[2] == 1'(w));
    end
  end

  // Reads in flight for a walker that starts a new symbol are of its old walk, and dropped,
  // and so are the reader's reads of a list that the host writes meanwhile
  assign list_tag_walk = ~list_tag_host & ~list_tag_reader;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      list_tag_cut[i] = start_seen && list_tag_valid[i] && list_tag_walk[i] && list_tag_walker[i] == start_bank
        || reader_restart && list_tag_reader[i];
      history_tag_cut[i] = start_seen && history_tag_valid[i] && history_tag_walker[i] == start_bank;
    end
    list_tag_cut[2] = start_seen && list_grant && list_grant_walker == start_bank;
    history_tag_cut[2] = start_seen && history_read_grant && history_grant_walker == start_bank;
  end

  assign list_host_busy = |(list_tag_valid & list_tag_host) || list_host_done;
  // Taken pulse for the register file, one cycle after the issuing edge
  assign list_host_taken = list_tag_valid[0] && list_tag_host[0];
  assign list_host_issue = list_host_request && !list_host_serviced && !list_host_busy && !list_grant;
  assign reader_issue = reader_active && !reader_next[6] && !list_grant && !list_host_issue;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      list_enable        <= 1'b0;
      list_write         <= 1'b0;
      list_tag_valid     <= '0;
      list_tag_host      <= '0;
      list_tag_walker    <= '0;
      list_next          <= '0;
      list_stop          <= '0;
      list_host_serviced <= 1'b0;
      list_host_done     <= 1'b0;
    end else begin
      list_enable        <= list_grant || list_host_issue || reader_issue;
      list_write         <= !list_grant && list_host_issue && list_host_write;
      list_tag_valid     <= {list_tag_valid[1:0] & ~list_tag_cut[1:0], (list_grant || list_host_issue || reader_issue) && !list_tag_cut[2]};
      list_tag_host      <= {list_tag_host[1:0], list_host_issue};
      list_tag_walker    <= {list_tag_walker[1:0], list_grant_walker};
      list_host_done     <= list_tag_valid[2] && list_tag_host[2];
      if (list_tag_valid[2] && list_tag_host[2]) begin
        list_host_serviced <= 1'b1;
      end else if (!list_host_request) begin
        list_host_serviced <= 1'b0;
      end
      for (int w = 0; w < 2; w++) begin
        if (start_seen && start_bank == 1'(w)) begin
          list_next[w] <= '0;
          list_stop[w] <= 1'b0;
        end else begin
          if (list_grant && list_grant_walker == 1'(w)) begin
            list_next[w] <= list_next[w] + 7'd1;
            if (list_next[w] == 7'd63) begin
              list_stop[w] <= 1'b1;
            end
          end
          if (list_tag_valid[2] && list_tag_walk[2] && list_tag_walker[2] == 1'(w) && list_capture[9]) begin
            list_stop[w] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_grant) begin
      list_address <= {walk_standard[list_grant_walker], walk_phase[list_grant_walker], list_next[list_grant_walker][5:0]};
    end else if (reader_issue) begin
      list_address <= {reader_list, reader_next[5:0]};
    end else begin
      list_address <= list_host_address;
    end
    if (list_tag_valid[2] && list_tag_host[2]) begin
      list_host_read_data <= list_capture;
    end
  end

  // The register file holds the host's write data for the whole access, so it goes to
  // the list without a register of its own
  sram_512x32 u_pilot_list (
    .clk        (clk),
    .enable     (list_enable),
    .write      (list_write),
    .address    (list_address),
    .write_data (list_host_write_data),
    .read_data  (list_read_data)
  );

  always_ff @(posedge clk) begin
    list_capture <= list_read_data;
  end

  // List queues: pop at a match, push from the capture row
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      list_valid <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        logic [3:0] valid_after_pop;
        logic       push;
        logic [2:0] slot;
        push = list_tag_valid[2] && list_tag_walk[2] && list_tag_walker[2] == 1'(w) && walk_active[w];
        if (match && match_walker == 1'(w)) begin
          valid_after_pop = {1'b0, list_valid[w][3:1]};
        end else begin
          valid_after_pop = list_valid[w];
        end
        slot = 3'(valid_after_pop[0]) + 3'(valid_after_pop[1]) + 3'(valid_after_pop[2]) + 3'(valid_after_pop[3]);
        if (start_seen && start_bank == 1'(w)) begin
          list_valid[w] <= '0;
        end else begin
          list_valid[w] <= valid_after_pop;
          if (push && slot < 3'd4) begin
            list_valid[w][slot[1:0]] <= 1'b1;
          end
        end
      end
    end
  end

  // A TMCC entry is a no-partner entry with shift -16. Its reference is
  // dropped as it enters the queue, so its error is its raw phase.
  assign capture_tmcc = list_capture[10] && list_capture[15:11] == 5'b10000;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      logic [3:0] valid_after_pop;
      logic       push;
      logic [2:0] slot;
      push = list_tag_valid[2] && list_tag_walk[2] && list_tag_walker[2] == 1'(w);
      if (match && match_walker == 1'(w)) begin
        valid_after_pop = {1'b0, list_valid[w][3:1]};
        for (int e = 0; e < 3; e++) begin
          list_word[w][e] <= list_word[w][e+1];
          list_tmcc[w][e] <= list_tmcc[w][e+1];
        end
      end else begin
        valid_after_pop = list_valid[w];
      end
      slot = 3'(valid_after_pop[0]) + 3'(valid_after_pop[1]) + 3'(valid_after_pop[2]) + 3'(valid_after_pop[3]);
      if (push && slot < 3'd4) begin
        list_word[w][slot[1:0]] <= capture_tmcc ? {16'd0, list_capture[15:0]} : list_capture;
        list_tmcc[w][slot[1:0]] <= capture_tmcc;
      end
    end
  end

  // History reads wait while the other walker still owes writes of the
  // same context, and take the usable decision when they start
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      history_outstanding[w] = 3'(history_tag_valid[0] && history_tag_walker[0] == 1'(w)) + 3'(history_tag_valid[1] && history_tag_walker[1] == 1'(w)) + 3'(history_tag_valid[2] && history_tag_walker[2] == 1'(w));
    end
    for (int w = 0; w < 2; w++) begin
      history_blocked[w] = history_busy[1-w] && walk_context[1-w] == walk_context[w];
      history_want[w] = walk_active[w] && history_decided[w] && history_usable[w] && history_next[w] < 6'd32 && (history_outstanding[w] + 3'(history_queue_valid[w][0]) + 3'(history_queue_valid[w][1]) + 3'(history_queue_valid[w][2]) < 3'd3);
    end
    if (history_want[0] && history_want[1]) begin
      history_grant_walker = walk_older;
    end else begin
      history_grant_walker = history_want[1];
    end
  end

  assign write_issue = write_valid;
  assign history_read_grant = !write_issue && |history_want;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history_decided   <= '0;
      history_usable    <= '0;
      history_next      <= '0;
      history_enable    <= 1'b0;
      history_write     <= 1'b0;
      history_tag_valid <= '0;
      history_tag_walker <= '0;
    end else begin
      history_enable     <= write_issue || history_read_grant;
      history_write      <= write_issue;
      history_tag_valid  <= {history_tag_valid[1:0] & ~history_tag_cut[1:0], history_read_grant && !history_tag_cut[2]};
      history_tag_walker <= {history_tag_walker[1:0], history_grant_walker};
      for (int w = 0; w < 2; w++) begin
        if (start_seen && start_bank == 1'(w)) begin
          history_decided[w] <= 1'b0;
          history_usable[w]  <= 1'b0;
          history_next[w]    <= '0;
        end else begin
          if (walk_active[w] && !history_decided[w] && !history_blocked[w]) begin
            history_decided[w] <= 1'b1;
            history_usable[w]  <= history_valid[walk_context[w]] && history_phase[walk_context[w]] == walk_phase[w] - 2'd1 && !walk_discard[w]
              && !(acquire_valid && acquire_context == walk_context[w]);
          end
          if (history_read_grant && history_grant_walker == 1'(w)) begin
            history_next[w] <= history_next[w] + 6'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      history_address    <= write_address;
      history_write_data <= write_data;
    end else begin
      history_address <= {walk_context[history_grant_walker], history_next[history_grant_walker][4:0]};
    end
  end

  sram_512x32 u_pilot_hist (
    .clk        (clk),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_write_data),
    .read_data  (history_read_data)
  );

  always_ff @(posedge clk) begin
    history_capture <= history_read_data;
  end

  // History queues: pop when the pair's last pilot leaves the reference stage
  assign ref_pops_pair = ref_valid && (ref_pilot[0] || ref_last);
  assign ref_needs_history = (ref_partner || ref_tmcc) && (history_usable[ref_walker] || !history_decided[ref_walker]);
  assign ref_pair_word = history_queue_word[ref_walker][0];
  assign ref_stored = ref_pilot[0] ? ref_pair_word[31:16] : ref_pair_word[15:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history_queue_valid <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        logic [2:0] valid_after_pop;
        logic [1:0] slot;
        if (ref_pops_pair && ref_walker == 1'(w)) begin
          valid_after_pop = {1'b0, history_queue_valid[w][2:1]};
        end else begin
          valid_after_pop = history_queue_valid[w];
        end
        slot = 2'(valid_after_pop[0]) + 2'(valid_after_pop[1]) + 2'(valid_after_pop[2]);
        if (start_seen && start_bank == 1'(w)) begin
          history_queue_valid[w] <= '0;
        end else begin
          history_queue_valid[w] <= valid_after_pop;
          if (history_tag_valid[2] && history_tag_walker[2] == 1'(w) && walk_active[w] && slot < 2'd3) begin
            history_queue_valid[w][slot] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      logic [2:0] valid_after_pop;
      logic [1:0] slot;
      if (ref_pops_pair && ref_walker == 1'(w)) begin
        valid_after_pop = {1'b0, history_queue_valid[w][2:1]};
        history_queue_word[w][0] <= history_queue_word[w][1];
        history_queue_word[w][1] <= history_queue_word[w][2];
      end else begin
        valid_after_pop = history_queue_valid[w];
      end
      slot = 2'(valid_after_pop[0]) + 2'(valid_after_pop[1]) + 2'(valid_after_pop[2]);
      if (history_tag_valid[2] && history_tag_walker[2] == 1'(w) && slot < 2'd3) begin
        history_queue_word[w][slot] <= history_capture;
      end
    end
  end

  // Unwrap base of the matched pilot
  // The base is the previous pilot's error plus the scaled step before it, less half a
  // turn. Both scaled sums are registered a cycle after the step. This is early enough,
  // because a step longer than 12 carriers leaves at least 13 cycles between two pilots.
  // A pilot still in the reference stage writes its error at this edge, so the unscaled
  // base takes that error directly.
  always_ff @(posedge clk) begin
    base_same   <= {6'd0, previous_error} + previous_step - 22'd32768;
    base_double <= {6'd0, previous_error} + {previous_step[20:0], 1'b0} - 22'd32768;
  end

  // The gap tests compare the carrier with sums of registers, to keep the
  // gap's subtractor off the base.
  assign step_same   = last_gap > 9'd12 && head_word[8:0] == last_carrier + last_gap;
  assign step_double = last_gap > 9'd6 && !last_gap[8] && head_word[8:0] == last_carrier + {last_gap[7:0], 1'b0};
  assign base_error  = (ref_valid && !ref_tmcc) ? ref_error : previous_error;
  assign base_plain  = {6'd0, base_error} - 22'd32768;
  assign match_base  = step_double ? base_double : step_same ? base_same : base_plain;

  // Turn count of the matched pilot
  // The step is wrapped into half a turn about the base, so the turns that the wrap
  // removes are the high part of the base plus a borrow from its low part. The count is
  // finished here, beside the reference registers, because the unwrap stage sits far
  // from them and takes the unwrapped error from registers alone.
  assign match_error  = cell_phase - head_word[31:16];
  assign match_borrow = match_error < match_base[15:0];
  assign high_before  = (ref_valid && !ref_tmcc) ? ref_high : last_high;
  assign high_plain   = high_before + match_base[21:16];
  assign high_carry   = high_before + match_base[21:16] + 6'd1;

  // Reference difference
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ref_valid <= 1'b0;
    end else begin
      ref_valid <= match;
    end
  end

  always_ff @(posedge clk) begin
    ref_walker   <= match_walker;
    ref_context  <= walk_context[match_walker];
    ref_phase    <= walk_phase[match_walker];
    ref_first    <= !walk_fitted[match_walker];
    ref_tmcc     <= head_tmcc;
    ref_tmcc_first <= !walk_tmcc[match_walker];
    ref_last     <= head_last;
    ref_pilot    <= match_pilot;
    ref_partner  <= !head_word[10];
    ref_error    <= match_error;
    ref_position <= {1'b0, head_word[8:0]} - {1'b0, walk_first[match_walker]};
    ref_shift    <= shift_product[18:3];
    ref_turn     <= match_turn;
    if (!walk_fitted[match_walker]) begin
      ref_high <= {6{match_error[15]}};
    end else begin
      ref_high <= match_borrow ? high_carry : high_plain;
    end
  end

  // TMCC turn since the previous symbol, after the predicted advance
  assign tmcc_delta = ref_error - ref_stored - tmcc_advance;

  // Step from the previous fitted pilot, less the copy's turn over the gap
  assign step_delta = ref_error - previous_error - ref_turn;

  // History difference and unwrap. The unwrapped error keeps the new
  // error as its low half and the turn count of the reference stage above it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unwrap_valid <= 1'b0;
    end else begin
      unwrap_valid <= ref_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_valid && !ref_tmcc) begin
      previous_error <= ref_error;
      last_high      <= ref_high;
      previous_step  <= {ref_high, ref_error} - {last_high, previous_error};
    end
    unwrap_walker   <= ref_walker;
    unwrap_context  <= ref_context;
    unwrap_first    <= ref_first;
    unwrap_last     <= ref_last;
    unwrap_partner  <= ref_partner && history_decided[ref_walker] && history_usable[ref_walker];
    unwrap_history  <= ref_error - ref_stored - ref_shift;
    unwrap_position <= ref_position;
    unwrap_tmcc     <= ref_tmcc;
    unwrap_tmcc_first <= ref_tmcc_first;
    unwrap_tmcc_sector <= tmcc_delta[15:10];
    unwrap_step     <= !ref_tmcc && !ref_first;
    unwrap_step_sector <= step_delta[15:10];
    unwrap_value    <= {ref_high, ref_error};
  end

  // Pilot errors into the history, two to a word
  always_comb begin
    write_push = 1'b0;
    push_address = {ref_context, ref_pilot[5:1]};
    push_data = {ref_error, pending_low};
    push_final = ref_last;
    push_set_valid = ref_last && !walk_discard[ref_walker] && !walk_broken[ref_walker] && !(ref_needs_history && !(history_decided[ref_walker] && history_queue_valid[ref_walker][0]));
    if (ref_valid && ref_pilot[0]) begin
      write_push = 1'b1;
    end else if (ref_valid && ref_last) begin
      write_push = 1'b1;
      push_data = {16'd0, ref_error};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_valid       <= 1'b0;
      history_valid     <= '0;
      history_phase     <= '0;
    end else begin
      write_valid <= write_push;

      for (int c = 0; c < 16; c++) begin
        if (!context_tracking[c] || (acquire_valid && acquire_context == 4'(c))) begin
          history_valid[c] <= 1'b0;
        end else if (write_issue && write_final && write_context == 4'(c)) begin
          history_valid[c] <= write_set_valid;
          history_phase[c] <= write_phase;
        end
      end
      for (int w = 0; w < 2; w++) begin
        if (cell_end && cell_end_bank == 1'(w) && walk_active[w] || walk_cut[w]) begin
          history_valid[walk_context[w]] <= 1'b0;
        end
      end
      if (take_dropped) begin
        history_valid[take_context] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_valid && !ref_pilot[0]) begin
      pending_low <= ref_error;
    end
    // A pushed pair is written in the next cycle, ahead of every read, so one entry
    // is enough
    if (write_push) begin
      write_address   <= push_address;
      write_data      <= push_data;
      write_final     <= push_final;
      write_set_valid <= push_set_valid;
      write_walker    <= ref_walker;
      write_context   <= ref_context;
      write_phase     <= ref_phase;
    end
  end

  // Pilot turn since the previous symbol, after the guard term, which is known
  // from the symbol's first cell on
  assign coherence_delta = unwrap_history - bank_guard_term[unwrap_walker];

  // Products of position and unwrapped error, split at bit 5
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= unwrap_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_walker  <= unwrap_walker;
    product_context <= unwrap_context;
    product_first   <= unwrap_first;
    product_last    <= unwrap_last;
    product_partner <= unwrap_partner;
    product_history <= unwrap_history;
    product_value   <= $signed(unwrap_value);
    product_high    <= $signed(unwrap_position[9:5]) * $signed(unwrap_value);
    product_low     <= $signed({1'b0, unwrap_position[4:0]}) * $signed(unwrap_value);
    product_tmcc    <= unwrap_tmcc;
    product_tmcc_first <= unwrap_tmcc_first;
    product_tmcc_cosine <= cosine(unwrap_tmcc_sector);
    product_step    <= unwrap_step;
    if (walk_candidate[unwrap_walker]) begin
      product_coherence_cosine <= cosine(unwrap_step_sector);
      product_counted <= unwrap_step;
    end else begin
      product_coherence_cosine <= cosine(coherence_delta[15:10]);
      product_counted <= unwrap_partner;
    end
  end

  // Sums, restarted by a symbol's first pilot
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    logic signed [37:0] xu_term;
    logic signed [21:0] history_term;
    logic signed [15:0] coherence_term;
    xu_term = 38'(product_high) * 38'sd32 + 38'(product_low);
    history_term = product_partner ? 22'($signed(product_history)) : 22'sd0;
    if (product_valid) begin
      sum_walker  <= product_walker;
      sum_context <= product_context;
    end
    if (product_valid && product_tmcc) begin
      if (product_tmcc_first) begin
        tmcc_sum <= 12'(product_tmcc_cosine);
      end else begin
        tmcc_sum <= tmcc_sum + 12'(product_tmcc_cosine);
      end
    end
    // Each partner, or each step of a candidate, adds its cosine less half of full scale,
    // so the sign of the sum alone tells an incoherent symbol or a rejected candidate, and
    // the sum never reads the partner or step count.
    coherence_term = product_counted ? 16'(product_coherence_cosine) - 16'sd64 : 16'sd0;
    if (product_valid && !product_tmcc) begin
      if (product_first) begin
        sum_u        <= 28'(product_value);
        sum_xu       <= xu_term;
        sum_history  <= history_term;
        sum_partners <= 7'(product_partner);
        coherence_sum <= coherence_term;
        step_seen    <= product_step;
      end else begin
        sum_u        <= sum_u + 28'(product_value);
        sum_xu       <= sum_xu + xu_term;
        sum_history  <= sum_history + history_term;
        sum_partners <= sum_partners + 7'(product_partner);
        coherence_sum <= coherence_sum + coherence_term;
        step_seen    <= step_seen || product_step;
      end
    end
  end

  // Fit stage 1 takes the low byte of each constant and stage 2 the high
  // byte on the same multipliers, so the sums are held for stage 2
  assign fit_a_word = fit1_valid ? walk_fit_a[fit1_walker] : walk_fit_a[sum_walker];
  assign fit_b_word = fit1_valid ? walk_fit_b[fit1_walker] : walk_fit_b[sum_walker];
  assign multiply_t = fit1_valid ? fit1_t : 30'(sum_xu >>> 8);
  assign multiply_u = fit1_valid ? fit1_u : sum_u;
  assign multiply_h = fit1_valid ? fit1_h : sum_history;
  assign multiply_m1 = fit1_valid ? fit_a_word[15:8] : fit_a_word[7:0];
  assign multiply_m2 = fit1_valid ? fit_a_word[31:24] : fit_a_word[23:16];
  assign multiply_m3 = fit1_valid ? fit_b_word[15:8] : fit_b_word[7:0];
  assign multiply_m4 = fit1_valid ? fit_b_word[27:22] : fit_b_word[21:16];

  always_ff @(posedge clk) begin
    if (start_seen) begin
      walk_fit_a[start_bank] <= fit_a[context_standard[start_context]][context_pilot_phase[start_context]];
      walk_fit_b[start_bank] <= fit_b[context_standard[start_context]][context_pilot_phase[start_context]];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fit1_valid <= 1'b0;
      fit2_valid <= 1'b0;
      fit3_valid <= 1'b0;
    end else begin
      fit1_valid <= sum_valid;
      fit2_valid <= fit1_valid && !fit1_broken && !fit1_rejected;
      fit3_valid <= fit2_valid;
    end
  end

  always_ff @(posedge clk) begin
    fit1_walker        <= sum_walker;
    fit1_context       <= sum_context;
    fit1_broken        <= walk_broken[sum_walker];
    fit1_advance_valid <= history_usable[sum_walker] && sum_partners != 7'd0;
    fit1_tmcc_valid    <= history_usable[sum_walker] && walk_tmcc[sum_walker] && !walk_discard[sum_walker];
    fit1_tmcc_bit      <= tmcc_sum[11];
    fit1_incoherent    <= coherence_sum[15];
    fit1_rejected      <= walk_candidate[sum_walker] && (coherence_sum[15] || !step_seen);
    fit1_t             <= 30'(sum_xu >>> 8);
    fit1_u             <= sum_u;
    fit1_h             <= sum_history;
    fit1_t_m1          <= multiply_t * $signed({1'b0, multiply_m1});
    fit1_t_m2          <= multiply_t * $signed({1'b0, multiply_m2});
    fit1_u_m2          <= multiply_u * $signed({1'b0, multiply_m2});
    fit1_u_m3          <= multiply_u * $signed({1'b0, multiply_m3});
    fit1_h_m4          <= multiply_h * $signed({1'b0, multiply_m4});
  end

  // Fit stage 2: high bytes
  always_ff @(posedge clk) begin
    fit2_walker        <= fit1_walker;
    fit2_context       <= fit1_context;
    fit2_advance_valid <= fit1_advance_valid;
    fit2_tmcc_valid    <= fit1_tmcc_valid;
    fit2_tmcc_bit      <= fit1_tmcc_bit;
    fit2_incoherent    <= fit1_advance_valid && fit1_incoherent;
  end

  // Fit stage 3: whole products
  // The stage 3 registers keep the low-byte products for a cycle and then add the
  // high-byte products to them.
  always_ff @(posedge clk) begin
    fit3_walker        <= fit2_walker;
    fit3_context       <= fit2_context;
    fit3_advance_valid <= fit2_advance_valid;
    fit3_tmcc_valid    <= fit2_tmcc_valid;
    fit3_tmcc_bit      <= fit2_tmcc_bit;
    fit3_incoherent    <= fit2_incoherent;
    fit3_exponent      <= walk_fit_b[fit2_walker][31:28];
    if (fit2_valid) begin
      fit3_t_m1 <= 46'(fit1_t_m1) * 46'sd256 + fit3_t_m1;
      fit3_t_m2 <= 46'(fit1_t_m2) * 46'sd256 + fit3_t_m2;
      fit3_u_m2 <= 44'(fit1_u_m2) * 44'sd256 + fit3_u_m2;
      fit3_u_m3 <= 44'(fit1_u_m3) * 44'sd256 + fit3_u_m3;
      fit3_h_m4 <= 35'(fit1_h_m4) * 35'sd64 + fit3_h_m4;
    end else begin
      fit3_t_m1 <= 46'(fit1_t_m1);
      fit3_t_m2 <= 46'(fit1_t_m2);
      fit3_u_m2 <= 44'(fit1_u_m2);
      fit3_u_m3 <= 44'(fit1_u_m3);
      fit3_h_m4 <= 35'(fit1_h_m4);
    end
  end

  // Fit stage 4: shifts and differences
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= fit3_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic signed [45:0] slope_plus;
    logic signed [43:0] slope_minus;
    logic signed [45:0] phase_minus;
    // The fixed part of the shift goes first, so that synthesis sees which product bits
    // can reach the estimate.
    slope_plus  = (fit3_t_m1 >>> 4) >>> fit3_exponent;
    slope_minus = (fit3_u_m2 >>> 4) >>> fit3_exponent;
    phase_minus = (fit3_t_m2 >>> 4) >>> fit3_exponent;
    // The estimate is held until the next one, because a slot that is still loading or
    // waiting for its state takes it later.
    if (fit3_valid) begin
      estimate_bank          <= fit3_walker;
      estimate_context       <= fit3_context;
      estimate_advance_valid <= fit3_advance_valid;
      estimate_tmcc_valid    <= fit3_tmcc_valid;
      estimate_tmcc_bit      <= fit3_tmcc_bit;
      estimate_incoherent    <= fit3_incoherent;
      estimate_slope         <= slope_plus[23:0] - slope_minus[23:0];
      estimate_phase         <= fit3_u_m3[29:14] - phase_minus[15:0];
      estimate_advance       <= fit3_h_m4[26:11];
    end
  end

  // Last pilot of each list
  // The reader reads every entry of a list in cycles that neither a walk nor the host takes,
  // and keeps the carrier of its first flagged entry, where a walk stops. All eight lists
  // are read after the core reset, and a list again after each host write to it. A write
  // to the list being read starts it over and drops the reads in flight. A list is known
  // from the end of its reading to the next write to it.
  assign list_host_writes = list_host_issue && list_host_write;
  assign list_host_list = list_host_address[8:6];
  assign reader_restart = list_host_writes && reader_active && list_host_list == reader_list;
  assign reader_capture = list_tag_valid[2] && list_tag_reader[2] && !reader_restart;

  always_comb begin
    reader_first_stale = '0;
    for (int l = 7; l >= 0; l--) begin
      if (list_stale[l]) begin
        reader_first_stale = 3'(l);
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      list_stale <= '1;
      list_last_found <= '0;
      reader_active <= 1'b0;
      reader_list <= '0;
      reader_next <= '0;
      reader_found <= 1'b0;
      list_tag_reader <= '0;
      list_tag_final <= '0;
    end else begin
      list_tag_reader <= {list_tag_reader[1:0], reader_issue};
      list_tag_final <= {list_tag_final[1:0], reader_issue && reader_next[5:0] == 6'd63};
      if (reader_issue) begin
        reader_next <= reader_next + 7'd1;
      end
      if (reader_capture && list_capture[9]) begin
        reader_found <= 1'b1;
      end

      if (reader_capture && list_tag_final[2]) begin
        reader_active <= 1'b0;
        list_stale[reader_list] <= 1'b0;
        list_last_found[reader_list[2]][reader_list[1:0]] <= 1'b0;
        if (reader_found || list_capture[9]) begin
          list_last_found[reader_list[2]][reader_list[1:0]] <= 1'b1;
        end
      end else if (!reader_active && |list_stale) begin
        reader_active <= 1'b1;
        reader_list <= reader_first_stale;
        reader_next <= '0;
        reader_found <= 1'b0;
      end

      if (reader_restart) begin
        reader_next <= '0;
        reader_found <= 1'b0;
      end
      if (list_host_writes) begin
        list_stale[list_host_list] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reader_capture && !reader_found && list_capture[9]) begin
      reader_carrier <= list_capture[8:0];
    end
    if (reader_capture && list_tag_final[2]) begin
      list_last_carrier[reader_list[2]][reader_list[1:0]] <= reader_found ? reader_carrier : list_capture[8:0];
    end
  end

  assign list_known = ~list_stale;

  // Clock demand
  // The pilot gate must stay open until every walker, queue read, history write, fit
  // stage and failure pulse has finished, also after the symbol's cells have left the
  // CORDIC. The SRAM enables are included because each macro acts one edge after them.
  assign estimator_busy = start_seen || |walk_active || |history_busy || |list_tag_valid
    || |history_tag_valid || list_enable || history_enable || write_valid
    || ref_valid || unwrap_valid || product_valid || sum_valid
    || fit1_valid || fit2_valid || fit3_valid || estimate_valid
    || |fail_pending || estimate_failed || list_host_done || |list_stale;

  // Failures: burst end before the last pilot, a history word too late, or a
  // candidate's step coherence below the bar
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fail_pending         <= '0;
      reject_pending       <= '0;
      estimate_failed      <= 1'b0;
      estimate_failed_bank <= 1'b0;
      estimate_rejected    <= 1'b0;
    end else begin
      logic [1:0] pending;
      logic [1:0] rejected;
      pending = fail_pending;
      rejected = reject_pending;
      for (int w = 0; w < 2; w++) begin
        if (cell_end && cell_end_bank == 1'(w) && walk_active[w] || walk_cut[w]) begin
          pending[w] = 1'b1;
        end
      end
      if (fit1_valid && (fit1_broken || fit1_rejected)) begin
        pending[fit1_walker] = 1'b1;
        rejected[fit1_walker] = !fit1_broken;
      end
      estimate_failed <= |pending;
      estimate_failed_bank <= !pending[0];
      estimate_rejected <= pending[0] ? rejected[0] : pending[1] && rejected[1];
      if (pending[0]) begin
        pending[0] = 1'b0;
        rejected[0] = 1'b0;
      end else begin
        pending[1] = 1'b0;
        rejected[1] = 1'b0;
      end
      fail_pending <= pending;
      reject_pending <= rejected;
    end
  end

endmodule
