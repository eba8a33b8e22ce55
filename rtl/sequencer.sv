// Bank, context and search scheduling, and the regional clock enables.
// A start cell is granted a bank that is free, or one whose rotation reader is already past
// the new burst's first carrier, or one whose search can be abandoned. A symbol of an
// acquired context waits for its estimate from the time its first output carrier is written
// and is then rotated, while a symbol of a context in acquisition is searched once filled if
// the search is free, unless a waiting context in acquisition ranks above it and its own
// context was not passed over for rank since its last search. An ISDB-Tsb context
// takes its frame from the TMCC synchronization word in its own decisions, and its searches
// skip the pilot phases that gave no peak. A match of the word at another count moves a known
// frame, and a first match that would change the pilot phase sets one, only once the other
// form matches at the same count a frame later, and such a move restarts the context's loops.
// A DRM+ peak makes its context a candidate, which its next estimated symbol confirms or sends
// back to acquisition, and a diversity partner takes the offset only at the confirmation.
// Each regional gate opens from a copy of the state it needs, registered beside the gate.
module sequencer #(
  parameter int COPY_BITS = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_pin_n,

  // Input stage
  input  logic        start_request,
  input  logic [3:0]  start_context,
  input  logic [8:0]  start_carrier,
  input  logic        lost_start,
  input  logic [3:0]  lost_context,
  input  logic        drop_end,
  input  logic [3:0]  drop_end_context,
  output logic        grant_valid,
  output logic        grant_bank,
  input  logic        take_valid,
  input  logic        take_bank,
  input  logic [8:0]  take_carrier,
  input  logic        take_end,
  input  logic        take_end_bank,
  input  logic        taken_burst_next,
  input  logic        flag_overrun,
  input  logic        flag_no_start,
  input  logic        flag_order,

  // CORDIC output
  input  logic        cell_valid,
  input  logic        cell_start,
  input  logic        cell_bank,
  input  logic [8:0]  cell_carrier,
  input  logic        cell_end,
  input  logic        cell_end_bank,
  input  logic [3:0]  cell_end_context,
  output logic        cell_start_current,
  output logic        cell_end_current,

  // Estimator and loops
  input  logic        estimate_valid,
  input  logic        estimate_bank,
  input  logic        estimate_tmcc_valid,
  input  logic        estimate_tmcc_bit,
  input  logic        estimate_failed,
  input  logic        estimate_failed_bank,
  input  logic        estimate_rejected,
  input  logic        estimator_busy,
  input  logic [1:0][3:0]      list_known,
  input  logic [1:0][3:0]      list_last_found,
  input  logic [1:0][3:0][8:0] list_last_carrier,
  output logic [1:0]  bank_estimate_lost,
  input  logic        rotation_valid,
  input  logic        rotation_bank,
  input  logic [3:0]  rotation_context,
  input  logic [15:0] context_tracking_gains,
  input  logic [15:0] context_incoherent,
  input  logic        loops_busy,
  output logic        acquire_valid,
  output logic [3:0]  acquire_context,
  output logic [1:0]  acquire_keep,
  output logic [6:0]  acquire_offset,
  output logic        release_valid,
  output logic [3:0]  release_context,
  output logic [15:0] context_tracking,
  output logic [15:0][6:0] context_offset,
  output logic [15:0][1:0] context_pilot_phase,
  output logic [15:0] context_candidate,
  output logic [15:0][COPY_BITS-1:0] context_copy,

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
  input  logic [COPY_BITS-1:0] search_copy,
  input  logic [4:0]  search_pass,
  input  logic [15:0] last_search_cycles,
  input  logic [4:0]  last_search_passes,

  // Configuration
  input  logic        accept_enable,
  input  logic        pair_enable,
  input  logic [1:0][8:0] standard_first_carrier,
  input  logic [1:0][8:0] standard_last_carrier,
  input  logic [1:0][7:0] standard_frame_length,
  input  logic        frame_length_write,
  input  logic        frame_length_standard,
  input  logic [7:0]  frame_length_value,
  output logic        count_reduce_busy,
  input  logic [15:0] context_enable,
  input  logic [15:0] context_standard,
  input  logic [15:0] context_restart,
  input  logic [15:0][31:0] context_threshold,

  // Register file
  input  logic [5:0]  flags_clear,
  output logic [4:0]  flags,
  output logic        lost_start_flag,
  output logic [3:0]  lost_start_context,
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

  // A cell or end token taken into the CORDIC leaves it after a fixed 8 edges. The latency
  // must follow the stage count of cordic_vector.
  localparam int CORDIC_LATENCY = 8;

  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_ARM,
    SEARCH_RUN,
    SEARCH_APPLY
  } search_state_t;

  // Context state
  logic [15:0]      acquired;
  logic [15:0]      confirmed;
  logic [15:0]      candidate;
  logic [15:0][COPY_BITS-1:0] copy;
  logic [15:0][6:0] offset;
  logic [15:0][7:0] position;
  logic [15:0]      frame_known;
  logic [15:0][3:0] ruled_out;
  logic [15:0]      never_searched;
  logic [15:0]      waiting;
  logic [15:0]      passed_over;
  logic [15:0]      acquire_pending;
  logic [15:0]      release_pending;
  logic             pair_latest;
  logic [11:0]      pair_gap;

  // Bank state
  logic [1:0]       bank_filling;
  logic [1:0]       bank_rotate_wanted;
  logic [1:0]       bank_rotating;
  logic [1:0]       bank_rotation_queued;
  logic [1:0]       bank_standard;
  logic [1:0]       bank_superseded;
  logic [1:0][7:0]  bank_count;
  logic [1:0]       bank_count_zero;
  logic [1:0]       bank_candidate;
  logic [1:0]       bank_follower;
  logic [1:0]       bank_quiet;
  logic [1:0]       bank_quiet_before;
  logic [1:0]       bank_ended;
  logic [1:0]       bank_run_later;
  logic [1:0]       bank_run_now;
  logic [1:0][3:0]  bank_recent;
  logic [1:0]       bank_fresh;
  logic [1:0]       bank_last_known;
  logic [1:0][9:0]  bank_last_pilot;
  logic [1:0]       bank_pilot_seen;
  logic [1:0]       bank_estimated;
  logic [1:0]       bank_search_owed;
  logic [1:0][1:0]  bank_owed_later;
  logic [1:0][2:0]  bank_pair_delta;

  // Search state
  search_state_t    search_state;
  logic [3:0]       search_context;
  logic             search_research;
  logic [7:0]       search_position;
  logic [1:0]       search_count;
  logic [3:0]       last_context;
  logic             last_found;
  logic [COPY_BITS-1:0] last_copy;
  logic             result_new_offset;

  // Symbol counts
  // Every count is below the length that it counts with, so a wrap at the last count is
  // exact. Length 0 counts modulo 256.
  function automatic logic [7:0] next_position(input logic [7:0] current, input logic [7:0] length);
    return current >= length - 8'd1 ? 8'd0 : current + 8'd1;
  endfunction

  // Counts above a lowered frame length
  // Slots 0 to 15 are the contexts' counts and slot 16 the running search's count. A slot
  // that may hold a count at or above a newly lowered length goes on counting with the old
  // length until its count is replaced by the remainder, one slot at a time.
  logic [16:0]      reduce_pending;
  logic [7:0]       reduce_length;
  logic             reduce_standard;
  logic [15:0]      position_written;
  logic             frame_length_lowered;
  logic [16:0]      reduce_mark;
  logic             reduce_running;
  logic [4:0]       reduce_slot;
  logic [4:0]       reduce_first;
  logic [2:0]       reduce_step;
  logic [7:0]       reduce_remainder;
  logic             reduce_disturbed;
  logic [7:0]       reduce_divisor;
  logic [7:0]       reduce_value;
  logic [8:0]       reduce_trial;
  logic [7:0]       reduce_next;
  logic             reduce_slot_written;
  logic             reduce_done;
  logic             search_count_written;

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
  logic [15:0] rank_waiting;
  logic [15:0] outranked;

  always_comb begin
    for (int context_number = 0; context_number < 16; context_number++) begin
      search_due[context_number] = acquired[context_number] && !confirmed[context_number]
        && context_tracking_gains[context_number];
      in_acquisition[context_number] = accept_enable && context_enable[context_number]
        && !acquired[context_number];
    end
  end

  assign rank_waiting = in_acquisition & waiting;

  // A context is outranked by any other waiting context in acquisition of a higher group
  // (contexts 0 and 1 first) or of its own group and ahead of it in that group. With the pair
  // bit set, bit 0 of the pair LFSR alone orders contexts 0 and 1. Only a context with a
  // burst left unsearched since its last search is waiting, so a silent one outranks nobody.
  always_comb begin
    for (int candidate = 0; candidate < 16; candidate++) begin
      outranked[candidate] = 1'b0;
      for (int other = 0; other < 16; other++) begin
        if (other != candidate && rank_waiting[other]) begin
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
  //
  // A burst ends at the west edge, eight cycles before its end token leaves the CORDIC. From
  // then on its bank is given up at once if the burst will not be searched, or if it is a
  // tracked burst that missed the cell of its last pilot, which the walk then cannot match.
  // Cells, start cells and end tokens of a bank that leave the CORDIC within eight cycles of
  // its grant belong to the bank's previous burst (bank_recent), and no state of the new
  // burst takes them. The estimator and the loops see only the filtered start cell, so a
  // short tracked burst whose bank is granted again before its start cell has left the CORDIC
  // never takes a loop slot, and its walk fails when the new start cuts it.
  logic [1:0] bank_searched;
  logic [1:0] reader_clear;
  logic [1:0] bank_free;
  logic [1:0] bank_abortable;
  logic [1:0] bank_west_end;
  logic [1:0] bank_arriving;
  logic [1:0] bank_tracked;
  logic [1:0] bank_lost_pilot;
  logic [1:0] bank_cut;
  logic [1:0] bank_unsearched_alone;
  logic [1:0] bank_unsearched;
  logic [1:0] bank_to_search_alone;
  logic [1:0] bank_to_search;
  logic [1:0] bank_held;
  logic       end_last_bank;
  logic       later_end_bank;
  logic [1:0] bank_own_cells;
  logic [1:0] bank_own_end;
  logic [1:0] bank_end;
  logic [1:0] bank_failed;

  // Bursts that will not be searched
  // This follows the search choice at the end token, evaluated in the current cycle. A
  // tracked burst that has lost its estimate is never searched, also when it is the
  // count-0 symbol that a confirming search waits for.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [3:0] owner;
      owner = bank_context[bank];
      bank_unsearched_alone[bank] = search_state != SEARCH_IDLE || !context_enable[owner] || bank_estimate_lost[bank]
        || !(!acquired[owner] && !(bank_standard[bank] && ruled_out[owner][bank_count[bank][1:0]])
        && !bank_candidate[bank] && (!outranked[owner] || passed_over[owner])
        || search_due[owner] && bank_count_zero[bank]);
    end
  end

  // Ended bursts still to be decided
  // An ended burst of a context in acquisition that is to be searched holds its bank as a
  // searched one from its end, eight cycles before the decision arms the search. Of two such
  // bursts the one that ended first is decided first, so its search runs and the later one
  // is not searched: the later bank is free from its own end.
  assign later_end_bank = take_end ? take_end_bank : end_last_bank;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      end_last_bank <= 1'b0;
    end else if (take_end) begin
      end_last_bank <= take_end_bank;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_to_search_alone[bank] = bank_filling[bank] && bank_west_end[bank] && !bank_unsearched_alone[bank]
        && !bank_tracked[bank];
    end
    for (int bank = 0; bank < 2; bank++) begin
      bank_unsearched[bank] = bank_unsearched_alone[bank]
        || bank_to_search_alone[1 - bank] && later_end_bank == 1'(bank);
      bank_to_search[bank] = bank_filling[bank] && bank_west_end[bank] && !bank_unsearched[bank]
        && !bank_tracked[bank];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_own_cells[bank] = bank_recent[bank] <= 4'd1;
      bank_own_end[bank] = bank_recent[bank] == 4'd0;
      bank_end[bank] = cell_end && cell_end_bank == 1'(bank) && bank_own_end[bank]
        && !(grant_valid && grant_bank == 1'(bank));
      bank_failed[bank] = estimate_failed && estimate_failed_bank == 1'(bank) && bank_own_end[bank];
      bank_west_end[bank] = bank_ended[bank] || take_end && take_end_bank == 1'(bank);
      bank_arriving[bank] = bank_filling[bank] && !bank_west_end[bank];
      bank_tracked[bank] = bank_rotate_wanted[bank] || bank_waiting[bank];
      bank_lost_pilot[bank] = bank_west_end[bank] && bank_tracked[bank] && acquired[bank_context[bank]]
        && bank_last_known[bank] && !bank_pilot_seen[bank];
      bank_cut[bank] = bank_lost_pilot[bank];
      bank_held[bank] = bank_arriving[bank] || bank_filling[bank] && !bank_unsearched[bank] && !bank_cut[bank]
        && !bank_to_search[bank] || bank_tracked[bank] && !bank_cut[bank];
      bank_searched[bank] = (search_state == SEARCH_ARM || search_state == SEARCH_RUN)
        && search_bank == 1'(bank);
      reader_clear[bank] = !bank_rotating[bank]
        || !bank_rotation_queued[bank] && rotate_read && rotate_read_bank == 1'(bank)
        && rotate_position > start_carrier;
      bank_free[bank] = !bank_held[bank] && !bank_searched[bank] && !bank_to_search[bank] && reader_clear[bank];
      bank_abortable[bank] = !bank_held[bank] && (bank_searched[bank] || bank_to_search[bank]) && reader_clear[bank];
    end
  end

  assign cell_start_current = cell_start && bank_own_cells[cell_bank];
  assign cell_end_current = cell_end && bank_own_end[cell_end_bank];

  assign grant_valid = start_request && (|bank_free || |bank_abortable);
  assign grant_bank = bank_free[0] ? 1'b0 : bank_free[1] ? 1'b1 : !bank_abortable[0];

  logic       grant_abort;
  logic       start_standard;
  logic [7:0] start_position;
  logic [7:0] start_count;
  logic       start_of_searched_context;

  assign grant_abort = grant_valid && !bank_free[grant_bank];
  assign start_standard = context_standard[start_context];

  // Counted runs with no burst open
  // The input stage sends a counted run from a register at its end, and we register it
  // again here, so only these registers and local state feed the count below.
  logic       lost_start_local;
  logic [3:0] lost_context_local;
  logic       lost_standard;
  logic [7:0] lost_position;
  logic [7:0] lost_position_twice;
  logic [15:0] start_select;
  logic [15:0] lost_select;
  logic       lost_before_start;
  logic       lost_of_searched_context;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lost_start_local <= 1'b0;
      lost_context_local <= '0;
    end else begin
      lost_start_local <= lost_start;
      lost_context_local <= lost_context;
    end
  end

  logic [7:0] lost_length;
  logic [7:0] start_length;

  assign lost_standard = context_standard[lost_context_local];
  assign lost_length = reduce_pending[lost_context_local] ? reduce_length : standard_frame_length[lost_standard];
  assign lost_position = next_position(position[lost_context_local], lost_length);
  assign lost_position_twice = next_position(lost_position, lost_length);

  // A start of the same context in the run's counting cycle came after the run, so it takes
  // the count after the run's. The start enters only through its own context's enable, which
  // arrives from the west edge in this cycle, so the run's side is decoded from local registers.
  assign start_length = reduce_pending[start_context] ? reduce_length : standard_frame_length[start_standard];
  assign start_position = next_position(position[start_context], start_length);

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      start_select[c] = start_request && start_context == 4'(c);
      lost_select[c] = lost_start_local && lost_context_local == 4'(c);
    end
  end

  assign lost_before_start = |(start_select & lost_select);
  assign start_count = lost_before_start ? lost_position_twice : start_position;

  assign start_of_searched_context = start_request && search_state != SEARCH_IDLE && start_context == search_context;
  assign lost_of_searched_context = lost_start_local && search_state != SEARCH_IDLE && lost_context_local == search_context;

  // First output carrier of each bank, where the rotator starts reading
  logic [1:0][10:0] bank_read_start;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read_start[bank] = {2'b00, bank_first_carrier[bank]} + {{4{bank_offset[bank][6]}}, bank_offset[bank]};
    end
  end

  // The end token trails the next start cell through the CORDIC, so the context's next
  // burst may already have been granted when the search is armed. A run of the context that
  // ended after the burst can have been counted by then too.
  logic       end_context_valid;
  logic [3:0] end_context;
  logic       end_later_symbol;
  logic       end_later_run;
  logic [7:0] end_frame_length;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_run_now[bank] = lost_start_local && lost_context_local == bank_context[bank]
        && bank_ended[bank] && bank_filling[bank];
    end
  end

  assign end_later_symbol = bank_superseded[cell_end_bank] || start_request && start_context == end_context;
  assign end_later_run = bank_run_later[cell_end_bank] || bank_run_now[cell_end_bank];
  assign end_frame_length = reduce_pending[end_context] ? reduce_length
    : standard_frame_length[bank_standard[cell_end_bank]];

  // End tokens
  // A burst's search decision is taken when its end token leaves the CORDIC, and a start
  // cell may have taken its bank by then, also in that very cycle. A delay line as long as
  // the CORDIC carries what the decision needs of each burst beside its token, so that a
  // burst whose bank was taken is still ranked, and leaves its rank marks, as the burst
  // that it was. A restart clears a candidate's mark in flight, as it clears bank_candidate.
  typedef struct packed {
    logic [3:0] context_number;
    logic       standard;
    logic [1:0] phase;
    logic       candidate;
  } end_record_t;

  end_record_t [CORDIC_LATENCY:1] end_record;
  end_record_t end_token;
  logic        restart_any;
  logic [3:0]  restart_context;

  // At most one context restarts in a cycle, so its number is the OR of the set bits
  always_comb begin
    restart_any = |context_restart;
    restart_context = '0;
    for (int c = 0; c < 16; c++) begin
      if (context_restart[c]) begin
        restart_context = restart_context | 4'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    end_record[1].context_number <= bank_context[take_end_bank];
    end_record[1].standard <= bank_standard[take_end_bank];
    end_record[1].phase <= bank_count[take_end_bank][1:0];
    end_record[1].candidate <= bank_candidate[take_end_bank]
      && !(restart_any && restart_context == bank_context[take_end_bank]);
    for (int stage = 2; stage <= CORDIC_LATENCY; stage++) begin
      end_record[stage] <= end_record[stage - 1];
      end_record[stage].candidate <= end_record[stage - 1].candidate
        && !(restart_any && restart_context == end_record[stage - 1].context_number);
    end
  end

  assign end_token = end_record[CORDIC_LATENCY];

  // Fill end and search choice
  // The ruled-out phases are read from the mask at the end, so a ruling, a restart or the
  // mask's clearing after the start cell all count. A confirming search needs the symbol's
  // estimate, and one still to come at the end arms the search when it completes. A burst
  // of a context in acquisition asks for a search whether or not its bank is still its
  // own, and is refused for rank or leaves its context waiting either way, but only a
  // burst that still holds its bank is searched.
  logic       end_ruled_out;
  logic       end_estimated;
  logic       end_research;
  logic       end_research_owed;
  logic       end_asks_search;
  logic       end_wants_search;
  logic       end_starts_search;
  logic       end_refused;

  assign end_context_valid = bank_end[cell_end_bank] && bank_filling[cell_end_bank];
  assign end_context = end_token.context_number;
  assign end_ruled_out = end_token.standard && ruled_out[end_context][end_token.phase];
  assign end_estimated = bank_estimated[cell_end_bank] || estimate_valid && estimate_bank == cell_end_bank;
  assign end_research = end_context_valid && context_enable[end_context]
    && search_due[end_context] && bank_count_zero[cell_end_bank];
  assign end_research_owed = end_research && !end_estimated;
  assign end_asks_search = cell_end && context_enable[end_context] && !acquired[end_context]
    && !end_ruled_out && !end_token.candidate;
  assign end_wants_search = end_context_valid && end_asks_search
    || end_research && end_estimated;

  // A confirming search of an acquired context is not ranked against acquisitions.
  assign end_starts_search = end_wants_search && search_state == SEARCH_IDLE
    && (acquired[end_context] || !outranked[end_context] || passed_over[end_context]);
  assign end_refused = end_asks_search && search_state == SEARCH_IDLE
    && outranked[end_context] && !passed_over[end_context];

  // Confirming search armed by its estimate
  // The bank counts the context's start cells and runs from the burst's end on, so the
  // search counts on from the searched symbol as one armed at the end does.
  logic       owed_starts_search;
  logic [3:0] owed_context;
  logic [2:0] owed_later;
  logic [7:0] owed_position;
  logic       arm_search;
  logic       arm_bank;
  logic [3:0] arm_context;

  assign owed_context = bank_context[estimate_bank];
  assign owed_starts_search = estimate_valid && bank_search_owed[estimate_bank] && !end_starts_search
    && search_state == SEARCH_IDLE && context_enable[owed_context] && search_due[owed_context];
  assign owed_later = 3'(bank_owed_later[estimate_bank]) + 3'(start_select[owed_context])
    + 3'(lost_select[owed_context]);

  logic [7:0] owed_length;

  assign owed_length = reduce_pending[owed_context] ? reduce_length
    : standard_frame_length[bank_standard[estimate_bank]];

  always_comb begin
    owed_position = 8'd0;
    for (int later = 1; later < 6; later++) begin
      if (owed_later >= 3'(later)) begin
        owed_position = next_position(owed_position, owed_length);
      end
    end
  end
  assign arm_search = end_starts_search || owed_starts_search;
  assign arm_bank = end_starts_search ? cell_end_bank : estimate_bank;
  assign arm_context = bank_context[arm_bank];

  // Search result
  // The result is applied in a cycle after done, from offset comparisons registered at
  // done, to keep the context lookups and the state update in separate cycles. It waits
  // out a cycle with a grant to context 0 or 1, the seven cycles after a start of the
  // searched pair (result_wait) and a reduction of counts. An acquisition search whose context has meanwhile followed
  // its diversity partner changes nothing.
  logic       result_done;
  logic       result_valid;
  logic       result_taken;
  logic       result_hold;
  logic [2:0] result_wait;
  logic [7:0] result_frame_length;

  assign result_done = search_done && search_state == SEARCH_RUN;
  assign result_hold = start_request && start_context < 4'd2 || result_wait != 3'd0 || count_reduce_busy;
  assign result_valid = search_state == SEARCH_APPLY && !result_hold;
  assign result_taken = result_valid && last_found && result_new_offset;
  assign result_frame_length = reduce_pending[16] ? reduce_length : standard_frame_length[search_standard];

  // DRM+ candidates
  // The estimate of a candidate's next walked symbol confirms it, and a rejected or failed
  // estimate, a burst dropped for want of a bank, or a counted run drops it. A dropped
  // candidate returns to acquisition as after a restart, and ranks as not yet searched.
  // The confirming symbol is the candidate's next symbol. While a burst of it waits for its
  // estimate, that estimate decides, so a later start dropped for want of a bank or a run
  // counted behind it rejects nothing.
  logic        confirm_valid;
  logic [3:0]  confirm_context;
  logic [15:0] candidate_drop;
  logic [15:0] confirm_pending;

  assign confirm_context = bank_context[estimate_bank];
  assign confirm_valid = estimate_valid && candidate[confirm_context];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      confirm_pending[c] = 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_candidate[bank] && !bank_follower[bank] && bank_tracked[bank] && bank_context[bank] == 4'(c)) begin
          confirm_pending[c] = 1'b1;
        end
      end
      candidate_drop[c] = candidate[c] && (
        estimate_failed && bank_own_end[estimate_failed_bank] && bank_context[estimate_failed_bank] == 4'(c)
        || take_end && bank_lost_pilot[take_end_bank] && bank_context[take_end_bank] == 4'(c)
        || (start_select[c] && !grant_valid || lost_select[c]) && !confirm_pending[c]);
    end
  end

  // Pair follow
  // With the pair bit set, the partner of a confirmed branch takes its offset and frame a
  // cycle later, and waits out a cycle in which context 0 or 1 starts or counts a run, so
  // its count needs no bypass. It also waits out a reduction of counts. The partner's burst that started less than 2,048 cycles from
  // the searched one carries the same symbol and becomes its frame position 0, so the
  // partner's count is the branch's count plus the symbols that the partner counted after
  // that burst less those that the branch counted after the searched one (follow_delta).
  // The partner acquires, so it also waits out the seven cycles after a start of the pair,
  // as the result does.
  logic       follow_pending;
  logic       follow_source;
  logic [2:0] follow_wait;
  logic       follow_hold;
  logic       follow_valid;
  logic [3:0] partner;
  logic [3:0] source;
  logic [7:0] source_length;
  logic signed [9:0] partner_sum;
  logic [7:0] partner_position;
  logic [1:0][2:0] follow_delta;

  assign source = {3'd0, follow_source};
  assign partner = {3'd0, !follow_source};
  assign follow_hold = start_request && start_context < 4'd2
    || lost_start_local && lost_context_local < 4'd2
    || follow_wait != 3'd0 || count_reduce_busy;
  assign follow_valid = follow_pending && !follow_hold;
  assign source_length = standard_frame_length[1'b0];
  assign partner_sum = $signed({2'b00, position[source]}) + 10'(signed'(follow_delta[follow_source]));

  always_comb begin
    if (source_length == 8'd0) begin
      partner_position = partner_sum[7:0];
    end else if (partner_sum < 0) begin
      partner_position = 8'(partner_sum + $signed({2'b00, source_length}));
    end else if (partner_sum >= $signed({2'b00, source_length})) begin
      partner_position = 8'(partner_sum - $signed({2'b00, source_length}));
    end else begin
      partner_position = partner_sum[7:0];
    end
  end

  // Searched context's count
  // The result writes the count with this cycle's start or run of the context already in it,
  // because the result overrides the count update of that cycle.
  logic [7:0] search_position_next;

  always_comb begin
    search_position_next = search_position;
    if (start_of_searched_context && lost_of_searched_context) begin
      search_position_next = next_position(next_position(search_position, result_frame_length), result_frame_length);
    end else if (start_of_searched_context || lost_of_searched_context) begin
      search_position_next = next_position(search_position, result_frame_length);
    end
  end

  // State of the starting context as its next cycle holds it
  // A search result or a candidate drop in the start's own cycle is taken into the grant,
  // because the estimator reads the context a cycle after the start and the loops eight.
  logic       start_result;
  logic       start_result_counts;
  logic       start_tracked;
  logic       start_candidate;
  logic       start_frame_known;
  logic [6:0] start_offset;
  logic [7:0] start_written_count;
  logic [9:0] start_last_pilot;

  assign start_result = result_taken && search_context == start_context;
  assign start_result_counts = start_result && (!search_standard || !acquired[search_context]);
  assign start_tracked = (acquired[start_context] || start_result) && !candidate_drop[start_context];
  assign start_candidate = (candidate[start_context] || start_result && !search_standard)
    && !candidate_drop[start_context];
  assign start_frame_known = frame_known[start_context] && !start_result_counts;
  assign start_offset = start_result ? search_offset : offset[start_context];
  assign start_written_count = start_result_counts ? search_position_next : start_count;
  // A list without a flagged entry has no last pilot, and 512 is a carrier that no cell has
  assign start_last_pilot = list_last_found[start_standard][start_written_count[1:0]]
    ? {1'b0, list_last_carrier[start_standard][start_written_count[1:0]]} + {{3{start_offset[6]}}, start_offset}
    : 10'd512;

  // Abandoned search
  // A start that takes the bank of a burst still to be armed abandons that search as well,
  // with no search running. The burst's own decision then leaves its context waiting.
  logic search_abandon;

  assign search_abandon = grant_abort && !result_done;

  // Symbols of the pair after a searched burst
  // Each bank starts from 0 when the partner started less than 2,048 cycles before its
  // burst and from -1 otherwise, so that the partner's next symbol is then frame position
  // 0. It adds each later symbol of the partner and takes off each of its own branch, start
  // cells and counted runs alike. A search of context 0 or 1 hands its bank's count to the
  // branch, which goes on counting up to the follow.
  logic [1:0][1:0] pair_symbols;

  always_comb begin
    for (int branch = 0; branch < 2; branch++) begin
      pair_symbols[branch] = 2'(start_select[branch]) + 2'(lost_select[branch]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_pair_delta <= '0;
      follow_delta <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (grant_valid && grant_bank == 1'(bank)) begin
          bank_pair_delta[bank] <= pair_latest != start_context[0] && !pair_gap[11] ? 3'd0 : 3'h7;
        end else begin
          bank_pair_delta[bank] <= bank_pair_delta[bank] + 3'(pair_symbols[!bank_context[bank][0]])
            - 3'(pair_symbols[bank_context[bank][0]]);
        end
      end
      for (int branch = 0; branch < 2; branch++) begin
        if (arm_search && arm_context == 4'(branch)) begin
          follow_delta[branch] <= bank_pair_delta[arm_bank] + 3'(pair_symbols[1 - branch])
            - 3'(pair_symbols[branch]);
        end else begin
          follow_delta[branch] <= follow_delta[branch] + 3'(pair_symbols[1 - branch])
            - 3'(pair_symbols[branch]);
        end
      end
    end
  end

  // Search wants of each bank
  logic [1:0][2:0] owed_later_next;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      owed_later_next[bank] = 3'(bank_owed_later[bank]) + 3'(start_select[bank_context[bank]])
        + 3'(lost_select[bank_context[bank]]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_estimated <= '0;
      bank_search_owed <= '0;
      bank_owed_later <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (estimate_valid && estimate_bank == 1'(bank)) begin
          bank_estimated[bank] <= 1'b1;
        end
        bank_owed_later[bank] <= owed_later_next[bank][2] ? 2'd3 : owed_later_next[bank][1:0];
        if (end_research_owed && cell_end_bank == 1'(bank)) begin
          bank_search_owed[bank] <= 1'b1;
          bank_owed_later[bank] <= 2'(end_later_symbol) + 2'(end_later_run);
        end
        if (estimate_valid && estimate_bank == 1'(bank)
            || estimate_failed && estimate_failed_bank == 1'(bank)) begin
          bank_search_owed[bank] <= 1'b0;
        end
        if (grant_valid && grant_bank == 1'(bank)) begin
          bank_estimated[bank] <= 1'b0;
          bank_search_owed[bank] <= 1'b0;
        end
      end
    end
  end

  // Search rank
  // A context is waiting from the end of a burst of it that ended in acquisition without a
  // search, and passed over from a burst refused for rank, both until a search of it starts
  // or it enters acquisition again. A search abandoned for its bank leaves its burst
  // unsearched, so it makes its context waiting too.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      waiting <= '0;
      passed_over <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (arm_search && arm_context == 4'(c)) begin
          waiting[c] <= 1'b0;
          passed_over[c] <= 1'b0;
        end
        if (in_acquisition[c] && (cell_end && end_context == 4'(c) && !end_starts_search
            && !end_ruled_out
            || drop_end && drop_end_context == 4'(c)
            || search_abandon && search_state != SEARCH_IDLE && !search_research && search_context == 4'(c))) begin
          waiting[c] <= 1'b1;
        end
        if (end_refused && end_context == 4'(c)) begin
          passed_over[c] <= 1'b1;
        end
        if (!accept_enable || !context_enable[c] || context_restart[c] || candidate_drop[c]) begin
          waiting[c] <= 1'b0;
          passed_over[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      follow_pending <= 1'b0;
      follow_source <= 1'b0;
      follow_wait <= '0;
    end else begin
      if (start_request && start_context < 4'd2) begin
        follow_wait <= 3'd7;
      end else if (follow_wait != 3'd0) begin
        follow_wait <= follow_wait - 3'd1;
      end

      if (confirm_valid && pair_enable && confirm_context < 4'd2 && !candidate_drop[confirm_context]) begin
        follow_pending <= 1'b1;
        follow_source <= confirm_context[0];
      end else if (follow_valid || !pair_enable || context_restart[source] || !acquired[source]) begin
        follow_pending <= 1'b0;
      end
    end
  end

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
      bank_count <= '0;
      bank_count_zero <= '0;
      bank_candidate <= '0;
      bank_follower <= '0;
      bank_quiet <= '0;
      bank_quiet_before <= '0;
      bank_ended <= '0;
      bank_run_later <= '0;
      bank_first_carrier <= '0;
      bank_last_carrier <= '0;
      bank_recent <= '0;
      bank_last_known <= '0;
      bank_last_pilot <= '0;
      bank_pilot_seen <= '0;
      bank_estimate_lost <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_recent[bank] != 4'd0) begin
          bank_recent[bank] <= bank_recent[bank] - 4'd1;
        end

        // Cell of the last pilot taken
        if (take_valid && take_bank == 1'(bank) && {1'b0, take_carrier} == bank_last_pilot[bank]) begin
          bank_pilot_seen[bank] <= 1'b1;
        end
        // A host write to the burst's list may move the last pilot under the walk
        if (!list_known[bank_standard[bank]][bank_count[bank][1:0]]) begin
          bank_last_known[bank] <= 1'b0;
        end

        if (cell_valid && cell_bank == 1'(bank) && bank_own_cells[bank] && bank_filling[bank]
            && bank_rotate_wanted[bank]
            && $signed({2'b00, cell_carrier}) >= $signed(bank_read_start[bank])) begin
          bank_rotate_wanted[bank] <= 1'b0;
          bank_waiting[bank] <= 1'b1;
        end

        if (bank_end[bank]) begin
          bank_filling[bank] <= 1'b0;
          if (bank_rotate_wanted[bank]) begin
            bank_rotate_wanted[bank] <= 1'b0;
            bank_waiting[bank] <= 1'b1;
          end
        end

        // The loops take a symbol only if its context still tracks when the start cell leaves
        // the CORDIC. A restart before that leaves no estimate to come, so the burst goes on
        // as one of a context in acquisition and its bank does not wait.
        if (cell_valid && cell_start && cell_bank == 1'(bank) && bank_own_cells[bank]
            && !acquired[bank_context[bank]]) begin
          bank_rotate_wanted[bank] <= 1'b0;
          bank_waiting[bank] <= 1'b0;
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

        // A failure of the bank's previous burst, which gave the bank up at its end, comes
        // within the first cycles after the grant and is not this burst's. A tracked burst
        // keeps the mark of its lost estimate up to the next grant, so that its bank stays
        // free after the cut or the failure.
        if (bank_failed[bank] || bank_cut[bank]) begin
          bank_rotate_wanted[bank] <= 1'b0;
          bank_waiting[bank] <= 1'b0;
        end
        if (bank_cut[bank] || bank_failed[bank] && bank_tracked[bank]) begin
          bank_estimate_lost[bank] <= 1'b1;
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

        // A burst that starts while its context is a candidate is not searched, also when
        // its own estimate drops the candidate before the burst ends, unless the host
        // restarts the context.
        if (context_restart[bank_context[bank]]) begin
          bank_candidate[bank] <= 1'b0;
        end

        // Burst behind a confirming burst
        // A start can follow the candidate's confirming burst before that burst's estimate
        // rejects the candidate, and the loops may already have taken it as tracked. At the
        // rejection it loses its estimate, so its walk fails and nothing of it is rotated or
        // sent west, and the failure sets no lost_pilot flag.
        if (bank_follower[bank] && candidate_drop[bank_context[bank]]) begin
          bank_rotate_wanted[bank] <= 1'b0;
          bank_waiting[bank] <= 1'b0;
          bank_estimate_lost[bank] <= 1'b1;
          bank_quiet[bank] <= 1'b1;
        end
        if (!candidate[bank_context[bank]]) begin
          bank_follower[bank] <= 1'b0;
        end

        // Runs counted after the burst's end at the west edge
        if (take_end && take_end_bank == 1'(bank)) begin
          bank_ended[bank] <= 1'b1;
        end
        if (bank_run_now[bank]) begin
          bank_run_later[bank] <= 1'b1;
        end

        if (grant_valid && grant_bank == 1'(bank)) begin
          bank_superseded[bank] <= 1'b0;
          bank_ended[bank] <= 1'b0;
          bank_run_later[bank] <= 1'b0;
          bank_recent[bank] <= 4'(CORDIC_LATENCY);
          bank_last_known[bank] <= list_known[start_standard][start_written_count[1:0]];
          bank_last_pilot[bank] <= start_last_pilot;
          bank_pilot_seen[bank] <= {1'b0, start_carrier} == start_last_pilot;
          bank_estimate_lost[bank] <= 1'b0;
          bank_filling[bank] <= 1'b1;
          bank_rotate_wanted[bank] <= start_tracked;
          bank_standard[bank] <= start_standard;
          bank_context[bank] <= start_context;
          bank_offset[bank] <= start_offset;
          bank_frame[bank] <= start_frame_known && start_written_count == 8'd0;
          bank_count[bank] <= start_written_count;
          bank_count_zero[bank] <= start_tracked && start_written_count == 8'd0;
          bank_candidate[bank] <= start_candidate;
          bank_follower[bank] <= start_candidate && bank_candidate[1 - bank] && bank_context[1 - bank] == start_context;
          bank_quiet[bank] <= 1'b0;
          bank_quiet_before[bank] <= bank_quiet[bank];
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
      search_count <= '0;
      result_wait <= '0;
      last_context <= '0;
      last_found <= 1'b0;
      last_copy <= '0;
      result_new_offset <= 1'b0;
      search_research <= 1'b0;
      older <= '1;
      pair_lfsr <= 16'hACE1;
    end else begin
      search_start <= 1'b0;
      search_abort <= 1'b0;

      search_position <= search_position_next;
      if (reduce_done && reduce_slot == 5'd16) begin
        search_position <= reduce_next;
      end

      // The estimator takes a symbol as tracked a cycle after its start and the loops do so eight
      // cycles after it, so an acquisition between the two would leave a loop slot waiting for an
      // estimate that never comes. A start of the searched pair holds the result for seven cycles.
      if (start_request && search_state != SEARCH_IDLE && start_context[3:1] == search_context[3:1]) begin
        result_wait <= 3'd7;
      end else if (result_wait != 3'd0) begin
        result_wait <= result_wait - 3'd1;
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
            last_copy <= search_copy;
            result_new_offset <= search_research ? offset[search_context] != search_offset : !acquired[search_context];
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
          if (arm_search) begin
            search_state <= SEARCH_ARM;
            search_bank <= arm_bank;
            search_context <= arm_context;
            search_research <= acquired[arm_context];
            search_standard <= bank_standard[arm_bank];
            search_threshold <= context_threshold[arm_context];
            if (end_starts_search && end_later_symbol && end_later_run) begin
              search_position <= next_position(next_position(8'd0, end_frame_length), end_frame_length);
            end else if (end_starts_search && (end_later_symbol || end_later_run)) begin
              search_position <= next_position(8'd0, end_frame_length);
            end else if (end_starts_search) begin
              search_position <= 8'd0;
            end else begin
              search_position <= owed_position;
            end
            search_count <= bank_count[arm_bank][1:0];
            if (arm_context < 4'd2) begin
              pair_lfsr <= {pair_lfsr[0] ^ pair_lfsr[2] ^ pair_lfsr[3] ^ pair_lfsr[5], pair_lfsr[15:1]};
            end
            for (int low = 0; low < 16; low++) begin
              for (int high = low + 1; high < 16; high++) begin
                if (arm_context == 4'(high)) begin
                  older[pair_index(low, high)] <= 1'b1;
                end
                if (arm_context == 4'(low)) begin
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

  // Bursts granted ahead of their acquisition's event
  // A start in the result's cycle, or while its context's acquisition waits for its event,
  // is granted with the new state, so the event marks its bank and the estimator keeps that
  // walk's pilot errors. A walk granted before the result is discarded at the event.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_fresh <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (grant_valid && grant_bank == 1'(bank)) begin
          bank_fresh[bank] <= start_result
            || acquire_pending[start_context] && !(issue_acquire && issue_context == start_context);
        end else if (issue_acquire && issue_context == bank_context[bank]) begin
          bank_fresh[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acquire_valid <= 1'b0;
      acquire_context <= '0;
      acquire_offset <= '0;
      acquire_keep <= '0;
      release_valid <= 1'b0;
      release_context <= '0;
    end else begin
      acquire_valid <= issue_acquire;
      acquire_context <= issue_context;
      acquire_offset <= offset[issue_context];
      for (int bank = 0; bank < 2; bank++) begin
        acquire_keep[bank] <= bank_fresh[bank] && bank_context[bank] == issue_context;
      end
      release_valid <= issue_release;
      release_context <= issue_context;
    end
  end

  // TMCC frame start
  // A decision is shifted into its context's word with the estimate. When sixteen valid
  // decisions in a row form either synchronization word, the decided symbol is frame position
  // 16, so its context's count moves by 16 - x modulo the frame one cycle later, x being the
  // count that the symbol carried in its bank. A start of that context in the same cycle holds
  // the move for a cycle, so the count needs no bypass. Each context keeps only its last 15
  // decisions, because the oldest bit of a word is compared once and never shifted again.
  logic [15:0][14:0] tmcc_word;
  logic [15:0][4:0]  tmcc_run;
  logic [15:0]       candidate_valid;
  logic [15:0]       candidate_form;
  logic [15:0][7:0]  candidate_count;
  logic [15:0]       recounted;
  logic              decision_sync;
  logic              decision_form;
  logic              decision_right;
  logic              decision_direct;
  logic              decision_confirmed;
  logic              frame_restart;
  logic              sync_seen;
  logic              sync_clears;
  logic [3:0]        sync_context;
  logic              sync_form;
  logic [7:0]        sync_count;
  logic [3:0]        decision_context;
  logic [15:0]       decision_word;
  logic [4:0]        decision_run;
  logic              decision_match;
  logic [7:0]        decision_count;
  logic [7:0]        decision_frame_length;
  logic              frame_pending;
  logic [3:0]        frame_context;
  logic [7:0]        frame_shift;
  logic [8:0]        frame_shift_wrapped;
  logic              frame_apply;
  logic [7:0]        frame_count_plain;
  logic [9:0]        frame_count_wrapped;

  assign decision_context = bank_context[estimate_bank];
  assign decision_word = {tmcc_word[decision_context], estimate_tmcc_bit};
  assign decision_run = tmcc_run[decision_context] == 5'd16 ? 5'd16 : tmcc_run[decision_context] + 5'd1;
  assign decision_count = bank_count[estimate_bank];
  assign decision_frame_length = reduce_pending[decision_context] ? reduce_length
    : standard_frame_length[bank_standard[estimate_bank]];

  // A match on count 16 (modulo the frame) confirms a known frame. A first frame that moves the
  // count by a multiple of 4 keeps the searched pilot phase and is taken at once. Any other
  // match waits as the context's candidate until the other form matches at the same count.
  // The two forms differ in their last bit.
  assign decision_sync = estimate_valid && estimate_tmcc_valid && decision_run == 5'd16
    && (decision_word == 16'h35EE || decision_word == 16'hCA11);
  assign decision_form = decision_word[0];
  assign decision_right = frame_known[decision_context]
    && (decision_count == 8'd16 || {1'b0, decision_count} + {1'b0, decision_frame_length} == 9'd16);
  assign decision_direct = !frame_known[decision_context] && decision_count[1:0] == 2'd0;
  assign decision_confirmed = candidate_valid[decision_context] && candidate_count[decision_context] == decision_count
    && candidate_form[decision_context] != decision_form;
  assign decision_match = decision_sync && !decision_right && (decision_direct || decision_confirmed);

  assign frame_apply = frame_pending && !(start_request && start_context == frame_context)
    && !(lost_start_local && lost_context_local == frame_context);
  assign frame_count_plain = position[frame_context] + frame_shift;
  assign frame_count_wrapped = {2'b00, position[frame_context]} + {frame_shift_wrapped[8], frame_shift_wrapped};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tmcc_word <= '0;
      tmcc_run <= '0;
      ruled_out <= '0;
      frame_pending <= 1'b0;
      frame_context <= '0;
      frame_shift <= '0;
      frame_shift_wrapped <= '0;
      frame_restart <= 1'b0;
      candidate_valid <= '0;
      candidate_form <= '0;
      candidate_count <= '0;
      sync_seen <= 1'b0;
      sync_clears <= 1'b0;
      sync_context <= '0;
      sync_form <= 1'b0;
      sync_count <= '0;
    end else begin
      // Word against both forms
      // A restart in the decision's own cycle drops the move, because the context is in
      // acquisition from the next cycle and a pending move would set its frame.
      if (decision_match && !context_restart[decision_context]) begin
        frame_pending <= 1'b1;
        frame_context <= decision_context;
        frame_restart <= !decision_direct;
        if (decision_count > 8'd16) begin
          frame_shift <= 8'd16 - decision_count + decision_frame_length;
          frame_shift_wrapped <= 9'd16 - {1'b0, decision_count};
        end else begin
          frame_shift <= 8'd16 - decision_count;
          frame_shift_wrapped <= 9'd16 - {1'b0, decision_count} - {1'b0, decision_frame_length};
        end
      end else if (frame_apply || context_restart[frame_context]) begin
        frame_pending <= 1'b0;
      end

      // Candidate match
      // The outcome is registered and written a cycle later, away from the decision lookups.
      // A context decides at most once a symbol, so no decision reads a candidate in flight.
      // A restart in the decision's own cycle drops the write, as it would have cleared it.
      sync_seen <= decision_sync && !context_restart[decision_context];
      sync_clears <= decision_right || decision_match;
      sync_context <= decision_context;
      sync_form <= decision_form;
      sync_count <= decision_count;
      if (sync_seen) begin
        if (sync_clears) begin
          candidate_valid[sync_context] <= 1'b0;
        end else begin
          candidate_valid[sync_context] <= 1'b1;
          candidate_form[sync_context] <= sync_form;
          candidate_count[sync_context] <= sync_count;
        end
      end

      // Decisions
      if (estimate_valid) begin
        if (estimate_tmcc_valid) begin
          tmcc_word[decision_context] <= decision_word[14:0];
          tmcc_run[decision_context] <= decision_run;
        end else begin
          tmcc_run[decision_context] <= '0;
        end
      end

      // Symbols that give no decision
      if (estimate_failed && bank_own_end[estimate_failed_bank]) begin
        tmcc_run[bank_context[estimate_failed_bank]] <= '0;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (take_end && take_end_bank == 1'(bank) && bank_lost_pilot[bank]) begin
          tmcc_run[bank_context[bank]] <= '0;
        end
      end
      if (start_request && !grant_valid) begin
        tmcc_run[start_context] <= '0;
      end

      // Ruled-out pilot phases
      if (result_valid && !last_found && search_standard && !acquired[search_context]) begin
        if ((ruled_out[search_context] | 4'(1 << search_count)) == 4'hF) begin
          ruled_out[search_context] <= '0;
        end else begin
          ruled_out[search_context][search_count] <= 1'b1;
        end
      end

      // Acquisition and restart
      if (result_taken) begin
        ruled_out[search_context] <= '0;
        if (!acquired[search_context]) begin
          tmcc_run[search_context] <= '0;
        end
      end
      for (int context_number = 0; context_number < 16; context_number++) begin
        if (context_restart[context_number] || candidate_drop[context_number]) begin
          tmcc_run[context_number] <= '0;
          ruled_out[context_number] <= '0;
          candidate_valid[context_number] <= 1'b0;
        end
      end
    end
  end

  // Reduction of counts
  // A write that lowers STD_FRAME marks every count of the standard that may be at or above
  // the new length, the search's count included. The marked slots are reduced one at a time
  // by a restoring division over eight cycles, from the live count, and the remainder is
  // written only if the count did not change meanwhile, else the slot is tried again.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      position_written[c] = start_select[c] || lost_select[c]
        || frame_apply && frame_context == 4'(c)
        || result_taken && search_context == 4'(c) && (!search_standard || !acquired[search_context])
        || follow_valid && partner == 4'(c);
    end
  end

  assign search_count_written = start_of_searched_context || lost_of_searched_context || arm_search;

  assign frame_length_lowered = frame_length_value != 8'd0
    && (standard_frame_length[frame_length_standard] == 8'd0
    || frame_length_value < standard_frame_length[frame_length_standard]);

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      reduce_mark[c] = context_standard[c] == frame_length_standard
        && (position[c] >= frame_length_value || position_written[c]
        || frame_pending && frame_context == 4'(c));
    end
    reduce_mark[16] = search_state != SEARCH_IDLE && search_standard == frame_length_standard
      || arm_search && bank_standard[arm_bank] == frame_length_standard;
  end

  always_comb begin
    reduce_first = 5'd0;
    for (int slot = 16; slot >= 0; slot--) begin
      if (reduce_pending[slot]) begin
        reduce_first = 5'(slot);
      end
    end
  end

  assign reduce_divisor = standard_frame_length[reduce_standard];
  assign reduce_value = reduce_slot[4] ? search_position : position[reduce_slot[3:0]];
  assign reduce_trial = {reduce_remainder, reduce_value[reduce_step]};
  assign reduce_next = reduce_trial >= {1'b0, reduce_divisor} ? 8'(reduce_trial - {1'b0, reduce_divisor})
    : reduce_trial[7:0];
  assign reduce_slot_written = reduce_slot[4] ? search_count_written : position_written[reduce_slot[3:0]]
    || frame_pending && frame_context == reduce_slot[3:0];
  assign reduce_done = reduce_running && reduce_step == 3'd0 && !reduce_disturbed && !reduce_slot_written;
  assign count_reduce_busy = |reduce_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reduce_pending <= '0;
      reduce_length <= '0;
      reduce_standard <= 1'b0;
      reduce_running <= 1'b0;
      reduce_slot <= '0;
      reduce_step <= '0;
      reduce_remainder <= '0;
      reduce_disturbed <= 1'b0;
    end else begin
      if (frame_length_write && frame_length_lowered) begin
        reduce_pending <= reduce_mark;
        reduce_length <= standard_frame_length[frame_length_standard];
        reduce_standard <= frame_length_standard;
      end else begin
        if (reduce_done) begin
          reduce_pending[reduce_slot] <= 1'b0;
        end
        if (arm_search) begin
          reduce_pending[16] <= reduce_pending[arm_context];
        end
      end

      if (reduce_running) begin
        reduce_remainder <= reduce_next;
        reduce_disturbed <= reduce_disturbed || reduce_slot_written;
        reduce_step <= reduce_step - 3'd1;
        if (reduce_step == 3'd0) begin
          reduce_running <= 1'b0;
        end
      end else if (|reduce_pending) begin
        reduce_running <= 1'b1;
        reduce_slot <= reduce_first;
        reduce_step <= 3'd7;
        reduce_remainder <= '0;
        reduce_disturbed <= 1'b0;
      end
    end
  end

  // Context state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acquired <= '0;
      confirmed <= '0;
      candidate <= '0;
      copy <= '0;
      offset <= '0;
      position <= '0;
      frame_known <= '0;
      never_searched <= '1;
      acquire_pending <= '0;
      release_pending <= '0;
      pair_latest <= 1'b0;
      pair_gap <= 12'h800;
      recounted <= '0;
    end else begin
      if (issue_release) begin
        release_pending[issue_context] <= 1'b0;
      end
      if (issue_acquire) begin
        acquire_pending[issue_context] <= 1'b0;
      end

      // Symbols counted at their start
      // A burst dropped for want of a bank is still a symbol of its frame, so symbol
      // counts and the pair's timing count every start that asks for a bank, in every state.
      // A counted run with no burst open counts as such a burst, and a start of the run's
      // context in the same cycle takes both counts.
      for (int c = 0; c < 16; c++) begin
        if (reduce_done && reduce_slot == 5'(c)) begin
          position[c] <= reduce_next;
        end
        if (start_select[c] && lost_before_start) begin
          position[c] <= lost_position_twice;
        end else if (start_select[c]) begin
          position[c] <= start_position;
        end else if (lost_select[c]) begin
          position[c] <= lost_position;
        end
      end
      if (frame_apply) begin
        position[frame_context] <= frame_count_wrapped[9] ? frame_count_plain : frame_count_wrapped[7:0];
        frame_known[frame_context] <= 1'b1;
        if (frame_restart) begin
          acquire_pending[frame_context] <= 1'b1;
          recounted[frame_context] <= 1'b1;
        end
      end
      if (start_request && start_context < 4'd2) begin
        pair_latest <= start_context[0];
        pair_gap <= '0;
      end else if (!pair_gap[11]) begin
        pair_gap <= pair_gap + 12'd1;
      end

      // Searched since entering acquisition
      if (arm_search) begin
        never_searched[arm_context] <= 1'b0;
      end

      // Search outcome
      if (result_valid && search_research && acquired[search_context]) begin
        confirmed[search_context] <= 1'b1;
      end
      if (result_taken) begin
        acquired[search_context] <= 1'b1;
        confirmed[search_context] <= acquired[search_context];
        offset[search_context] <= search_offset;
        acquire_pending[search_context] <= 1'b1;
        release_pending[search_context] <= 1'b0;
        if (!search_standard) begin
          position[search_context] <= search_position_next;
          frame_known[search_context] <= 1'b0;
          candidate[search_context] <= 1'b1;
          copy[search_context] <= last_copy;
        end else if (!acquired[search_context]) begin
          position[search_context] <= search_position_next;
          frame_known[search_context] <= 1'b0;
        end
      end

      // Candidate outcome
      if (confirm_valid) begin
        candidate[confirm_context] <= 1'b0;
        frame_known[confirm_context] <= 1'b1;
      end
      if (follow_valid) begin
        acquired[partner] <= 1'b1;
        confirmed[partner] <= confirmed[source];
        candidate[partner] <= 1'b0;
        offset[partner] <= offset[source];
        position[partner] <= partner_position;
        frame_known[partner] <= 1'b1;
        acquire_pending[partner] <= 1'b1;
        release_pending[partner] <= 1'b0;
      end
      for (int c = 0; c < 16; c++) begin
        if (candidate_drop[c]) begin
          never_searched[c] <= 1'b1;
          acquired[c] <= 1'b0;
          confirmed[c] <= 1'b0;
          candidate[c] <= 1'b0;
          frame_known[c] <= 1'b0;
          acquire_pending[c] <= 1'b0;
          release_pending[c] <= 1'b1;
          recounted[c] <= 1'b0;
        end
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
          candidate[context_number] <= 1'b0;
          frame_known[context_number] <= 1'b0;
          acquire_pending[context_number] <= 1'b0;
          release_pending[context_number] <= acquired[context_number];
          recounted[context_number] <= 1'b0;
        end
      end
    end
  end

  assign context_tracking = acquired;
  assign context_offset = offset;
  assign context_candidate = candidate;
  assign context_copy = copy;

  always_comb begin
    for (int context_number = 0; context_number < 16; context_number++) begin
      context_pilot_phase[context_number] = position[context_number][1:0];
    end
  end

  // Sticky flags
  // A failure that comes within the first cycles after a grant is the previous burst's.
  logic failure_quiet;
  logic flag_lost_pilot;

  assign failure_quiet = bank_own_end[estimate_failed_bank] ? bank_quiet[estimate_failed_bank]
    : bank_quiet_before[estimate_failed_bank];
  assign flag_lost_pilot = estimate_failed && !estimate_rejected && !failure_quiet;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flags <= '0;
    end else begin
      flags <= flags & ~flags_clear[4:0]
        | {search_abandon, flag_lost_pilot, flag_order, flag_no_start, flag_overrun};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lost_start_flag <= 1'b0;
      lost_start_context <= '0;
    end else begin
      lost_start_flag <= lost_start_flag & ~flags_clear[5] | lost_start_local;
      if (lost_start_local) begin
        lost_start_context <= lost_context_local;
      end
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
        2'd0,
        candidate_valid[context_number],
        recounted[context_number],
        context_incoherent[context_number],
        frame_known[context_number],
        tracking_state[context_number] || candidate[context_number],
        candidate[context_number] || acquired[context_number] && !tracking_state[context_number]
      };
    end
  end

  assign search_status = {19'd0, search_pass, search_context, 3'd0, search_state != SEARCH_IDLE};
  assign search_last = {3'(last_copy), last_found, last_context, 3'd0, last_search_passes, last_search_cycles};

  // Cells in the CORDIC
  // A count loaded at each take is nonzero exactly while the CORDIC holds a cell or token.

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
  // The port waits after the core reset until the estimator has read every pilot list, so
  // no register is written, CONTROL.enable included, before each list's last pilot is known.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else if (&list_known) begin
      core_ready <= 1'b1;
    end
  end

  // Scheduling checks
  // They also wait for the reset pin, because a simulation that starts from random register
  // values can show reset_n high before the reset has acted.
  always @(posedge clk) begin
    if (reset_n && reset_pin_n) begin
      grant_of_free_bank: assert (!grant_valid || !bank_arriving[grant_bank]
        && (bank_cut[grant_bank] || !bank_waiting[grant_bank] && !bank_rotate_wanted[grant_bank]));
      estimate_of_held_bank: assert (!rotation_valid
        || bank_waiting[rotation_bank] || bank_rotate_wanted[rotation_bank]);
      one_search: assert (!search_start || !search_busy);
      search_not_written: assert (!(|(bank_searched & bank_filling)));
      one_event: assert (!(acquire_valid && release_valid));
      foreground_first: assert (!end_starts_search || acquired[end_context] || end_context < 4'd2
        || passed_over[end_context] || !(rank_waiting[0] || rank_waiting[1]));
      estimate_of_bank_context: assert (!rotation_valid || rotation_context == bank_context[rotation_bank]);
      cordic_exit_counted: assert (!(cell_valid || cell_end) || cordic_busy);
      frame_of_tracking_context: assert (!frame_apply || acquired[frame_context]);
    end
  end

  // A tracked burst that lost its estimate holds its bank only while it still arrives
  lost_estimate_frees_bank: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_pin_n)
      !(bank_estimate_lost[0] && !bank_arriving[0] && bank_held[0]
        || bank_estimate_lost[1] && !bank_arriving[1] && bank_held[1])
  );

  // Each burst's record leaves the delay line with its end token, and a token whose bank is
  // still its own carries the bank's record
  end_record_in_step: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_pin_n)
      cell_end |-> end_context == cell_end_context
  );

  end_record_of_bank: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_pin_n)
      end_context_valid |-> end_context == bank_context[cell_end_bank]
        && end_token.standard == bank_standard[cell_end_bank] && end_token.phase == bank_count[cell_end_bank][1:0]
        && end_token.candidate == bank_candidate[cell_end_bank]
  );

  // A burst of a context in acquisition that is not searched leaves its context waiting, and
  // one refused for rank passes it over, whether or not a start has taken its bank
  unsearched_burst_waits: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_pin_n)
      cell_end && in_acquisition[end_context] && !end_starts_search && !end_ruled_out
        && !context_restart[end_context] && !candidate_drop[end_context]
      |=> waiting[$past(end_context)]
  );

  refusal_passes_over: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_pin_n)
      end_refused && accept_enable && context_enable[end_context]
        && !context_restart[end_context] && !candidate_drop[end_context]
      |=> passed_over[$past(end_context)]
  );

  estimator_and_loops_agree: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_pin_n)
      $past(start_request, 8) && ($past(acquired, 7) & 16'(1 << $past(start_context, 8))) == '0
      |-> (acquired & 16'(1 << $past(start_context, 8))) == '0
  );

  // No start cell is taken before every list's last pilot is known after the core reset
  lists_read_before_cells: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_pin_n)
      start_request |-> core_ready
  );

  untracked_symbol_not_waited: assert property (
    @(posedge clk) disable iff (!reset_n || !reset_pin_n)
      cell_valid && cell_start && bank_own_cells[cell_bank] && !acquired[bank_context[cell_bank]]
      && !(grant_valid && grant_bank == cell_bank)
      |=> !bank_rotate_wanted[$past(cell_bank)] && !bank_waiting[$past(cell_bank)]
  );

endmodule
