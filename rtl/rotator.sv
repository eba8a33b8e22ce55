// Corrects the cells of one bank at a time and sends them east.
// While a bank waits for its estimate we read its first cells on port B,
// compensate their gain and park them in a small queue. The edge that follows
// the estimate already takes the first cell's angle a = phase - theta into the
// rotation CORDIC, whose last stage is the east port register. From then on
// one cell leaves the queue per cycle and a new read is issued for each, with
// the angle advanced by the slope once per carrier.
module rotator (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [1:0]       bank_waiting,
  input  logic [1:0][3:0]  bank_context,
  input  logic [1:0][6:0]  bank_offset,
  input  logic [1:0]       bank_frame,
  input  logic [1:0][8:0]  bank_first_carrier,
  input  logic [1:0][8:0]  bank_last_carrier,
  input  logic             rotation_valid,
  input  logic             rotation_bank,
  input  logic [15:0]      rotation_phase,
  input  logic [23:0]      rotation_slope,
  output logic             rotate_read,
  output logic             rotate_read_bank,
  output logic [8:0]       rotate_address,
  input  logic [31:0]      rotate_capture0,
  input  logic [31:0]      rotate_capture1,
  output logic             cell_out_valid,
  output logic             cell_out_start,
  output logic             cell_out_frame,
  output logic [3:0]       cell_out_context,
  output logic [8:0]       cell_out_carrier,
  output logic [31:0]      cell_out_iq,
  output logic             rotate_busy,
  output logic             rotate_done,
  output logic             rotate_done_bank,
  output logic [8:0]       rotate_position
);

  // A read comes back into the queue six cycles after it is issued, so eight
  // entries keep the stream going while one cell leaves per cycle.
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);
  localparam logic [QUEUE_BITS:0] QUEUE_FULL = QUEUE_DEPTH[QUEUE_BITS:0];

  // 24167 / 32768 is 2 / K^2
  localparam logic [14:0] GAIN = 15'd24167;

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    STREAM
  } state_t;

  state_t state;
  logic   active_bank;
  logic   other_bank;

  assign other_bank = ~active_bank;

  // Estimates
  // An estimate for the bank being fetched is used in the cycle it arrives.
  // Any other one is kept per bank until its turn, for example one that
  // arrives while the other bank is still streaming.
  logic [1:0]  pending;
  logic [15:0] pending_phase [2];
  logic [23:0] pending_slope [2];
  logic [1:0]  rotation_arrives;
  logic [1:0]  active_select;
  logic        pop_first;

  assign rotation_arrives = {rotation_valid & rotation_bank, rotation_valid & ~rotation_bank};
  assign active_select    = {active_bank, ~active_bank};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (pop_first && active_select[bank]) begin
          pending[bank] <= 1'b0;
        end else if (rotation_arrives[bank]) begin
          pending[bank] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rotation_arrives[bank]) begin
        pending_phase[bank] <= rotation_phase;
        pending_slope[bank] <= rotation_slope;
      end
    end
  end

  // Bank choice
  logic       choose;
  logic       chosen_bank;
  logic       started;
  logic       abandon;
  logic [8:0] chosen_first;
  logic [8:0] chosen_last;
  logic [8:0] chosen_offset;

  always_comb begin
    choose      = 1'b0;
    chosen_bank = 1'b0;
    if (state == IDLE) begin
      if (pending[0]) begin
        choose = 1'b1;
      end else if (pending[1]) begin
        choose      = 1'b1;
        chosen_bank = 1'b1;
      end else if (bank_waiting[0]) begin
        choose = 1'b1;
      end else if (bank_waiting[1]) begin
        choose      = 1'b1;
        chosen_bank = 1'b1;
      end
    end
  end

  assign chosen_first  = bank_first_carrier[chosen_bank];
  assign chosen_last   = bank_last_carrier[chosen_bank];
  assign chosen_offset = {{2{bank_offset[chosen_bank][6]}}, bank_offset[chosen_bank]};

  // The done pulse never shares a cycle with its own estimate, because the
  // sequencer takes that as the end of an earlier rotation of the bank.
  assign started = (state == STREAM) | pending[active_bank];

  // A read-ahead is dropped when its bank is freed without an estimate, or
  // when the other bank's estimate comes first.
  assign abandon = (state == FETCH) & ~pending[active_bank] & ~rotation_arrives[active_bank]
                 & (~bank_waiting[active_bank] | pending[other_bank]);

  // Reads
  logic [8:0]            next_address;
  logic [8:0]            last_address;
  logic                  read_active;
  logic                  done_owed;
  logic [QUEUE_BITS:0]   credit_count;
  logic                  issue;
  logic                  issue_last;
  logic                  pop;
  logic                  pop_last;

  assign issue      = read_active & (credit_count < QUEUE_FULL) & ~abandon;
  assign issue_last = issue & (next_address == last_address);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_address     <= 9'd0;
      last_address     <= 9'd0;
      read_active      <= 1'b0;
      done_owed        <= 1'b0;
      credit_count     <= '0;
      rotate_read      <= 1'b0;
      rotate_address   <= 9'd0;
      rotate_done      <= 1'b0;
      rotate_done_bank <= 1'b0;
    end else begin
      rotate_read      <= issue;
      rotate_done      <= 1'b0;
      rotate_done_bank <= active_bank;

      if (choose) begin
        next_address <= chosen_first + chosen_offset;
        last_address <= chosen_last + chosen_offset;
        read_active  <= 1'b1;
      end else if (issue) begin
        next_address <= next_address + 9'd1;
        if (issue_last) begin
          read_active <= 1'b0;
        end
      end else if (abandon) begin
        read_active <= 1'b0;
      end

      if (issue) begin
        rotate_address <= next_address;
      end

      // The bank is released only once its estimate is in, even when a
      // short symbol was read completely ahead of it. A one-carrier symbol
      // pops its only cell in the estimate's own cycle and never streams, so
      // that pop releases it, with the pulse in the cycle after the estimate.
      if (abandon) begin
        done_owed <= 1'b0;
      end else if (issue_last && !started) begin
        done_owed <= 1'b1;
      end else if ((issue_last || done_owed) && (started || pop_last)) begin
        done_owed   <= 1'b0;
        rotate_done <= 1'b1;
      end

      if (abandon) begin
        credit_count <= '0;
      end else begin
        credit_count <= credit_count + (QUEUE_BITS + 1)'(issue) - (QUEUE_BITS + 1)'(pop);
      end
    end
  end

  assign rotate_read_bank = active_bank;
  assign rotate_position  = next_address;

  // Read pipeline
  // Issue, SRAM, capture row, product, gain, queue
  logic        sram_valid;
  logic        sram_bank;
  logic        capture_valid;
  logic        capture_bank;
  logic        product_valid;
  logic        gain_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sram_valid    <= 1'b0;
      sram_bank     <= 1'b0;
      capture_valid <= 1'b0;
      capture_bank  <= 1'b0;
      product_valid <= 1'b0;
      gain_valid    <= 1'b0;
    end else begin
      sram_valid    <= rotate_read & ~abandon;
      sram_bank     <= rotate_read_bank;
      capture_valid <= sram_valid & ~abandon;
      capture_bank  <= sram_bank;
      product_valid <= capture_valid & ~abandon;
      gain_valid    <= product_valid & ~abandon;
    end
  end

  // Gain compensation
  // g = (m * 24167) >> 15 over two stages: the bank choice, then the product.
  logic [31:0] captured;
  logic [15:0] product_magnitude;
  logic [15:0] product_phase;
  logic [30:0] product;
  logic [15:0] gain;
  logic [15:0] gain_phase;

  assign captured = capture_bank ? rotate_capture1 : rotate_capture0;

  always_ff @(posedge clk) begin
    product_magnitude <= captured[31:16];
    product_phase     <= captured[15:0];
  end

  assign product = product_magnitude * GAIN;

  always_ff @(posedge clk) begin
    gain       <= product[30:15];
    gain_phase <= product_phase;
  end

  // Queue
  logic [15:0]           queue_gain  [QUEUE_DEPTH];
  logic [15:0]           queue_phase [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] write_pointer;
  logic [QUEUE_BITS-1:0] read_pointer;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  push;

  assign push = gain_valid & ~abandon;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_gain[write_pointer]  <= gain;
      queue_phase[write_pointer] <= gain_phase;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else if (abandon) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(push) - (QUEUE_BITS + 1)'(pop);
    end
  end

  // Pops
  logic [8:0]  out_carrier;
  logic [8:0]  out_last;
  logic [3:0]  stream_context;
  logic        stream_frame;
  logic [15:0] first_phase;
  logic [23:0] first_slope;
  logic [23:0] angle;
  logic [23:0] slope;
  logic [23:0] angle_base;
  logic [23:0] angle_step;

  assign pop_first = (state == FETCH) & (queue_count != 0)
                   & (pending[active_bank] | rotation_arrives[active_bank]);
  assign pop       = pop_first | ((state == STREAM) & (queue_count != 0));
  assign pop_last  = pop & (out_carrier == out_last);

  assign first_phase = pending[active_bank] ? pending_phase[active_bank] : rotation_phase;
  assign first_slope = pending[active_bank] ? pending_slope[active_bank] : rotation_slope;
  assign angle_base  = pop_first ? {first_phase, 8'd0} : angle;
  assign angle_step  = pop_first ? first_slope : slope;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state          <= IDLE;
      active_bank    <= 1'b0;
      out_carrier    <= 9'd0;
      out_last       <= 9'd0;
      stream_context <= 4'd0;
      stream_frame   <= 1'b0;
    end else begin
      if (choose) begin
        state          <= FETCH;
        active_bank    <= chosen_bank;
        out_carrier    <= chosen_first;
        out_last       <= chosen_last;
        stream_context <= bank_context[chosen_bank];
        stream_frame   <= bank_frame[chosen_bank];
      end else if (abandon || pop_last) begin
        state <= IDLE;
      end else if (pop_first) begin
        state <= STREAM;
      end

      if (pop) begin
        out_carrier <= out_carrier + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      angle <= angle_base + angle_step;
    end
    if (pop_first) begin
      slope <= first_slope;
    end
  end

  // Hop and phase subtraction
  // These registers sit beside the CORDIC. The estimate reaches them straight
  // from the loop filters, so a = phase - theta of the first cell is formed on
  // the way. -g is formed from the queue's head while the cell waits there, so
  // the CORDIC's fold only picks +4g or -4g.
  logic        subtract_valid;
  logic [1:0]  subtract_tag;
  logic [3:0]  east_context;
  logic [8:0]  east_first_carrier;
  logic [15:0] subtract_angle;
  logic [15:0] subtract_gain;
  logic [16:0] subtract_gain_negative;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      subtract_valid     <= 1'b0;
      subtract_tag       <= 2'd0;
      east_context       <= 4'd0;
      east_first_carrier <= 9'd0;
    end else begin
      subtract_valid <= pop;
      subtract_tag   <= {pop_first & stream_frame, pop_first};
      if (pop_first) begin
        east_context       <= stream_context;
        east_first_carrier <= out_carrier;
      end
    end
  end

  always_ff @(posedge clk) begin
    subtract_angle         <= queue_phase[read_pointer] - angle_base[23:8];
    subtract_gain          <= queue_gain[read_pointer];
    subtract_gain_negative <= -{1'b0, queue_gain[read_pointer]};
  end

  // Rotation and east port
  logic        rotated_valid;
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;
  logic [1:0]  rotated_tag;
  logic [3:0]  rotated_context;
  logic [8:0]  rotated_carrier;
  logic        start_in_flight;
  logic        cordic_busy;

  cordic_rotate u_cordic (
    .clk                  (clk),
    .reset_n              (reset_n),
    .in_valid             (subtract_valid),
    .in_angle             (subtract_angle),
    .in_gain              (subtract_gain),
    .in_gain_negative     (subtract_gain_negative),
    .in_tag               (subtract_tag),
    .stream_context       (east_context),
    .stream_first_carrier (east_first_carrier),
    .out_valid            (rotated_valid),
    .out_i                (rotated_i),
    .out_q                (rotated_q),
    .out_tag              (rotated_tag),
    .out_context          (rotated_context),
    .out_carrier          (rotated_carrier),
    .start_in_flight      (start_in_flight),
    .pipeline_busy        (cordic_busy)
  );

  assign cell_out_valid   = rotated_valid;
  assign cell_out_frame   = rotated_tag[1];
  assign cell_out_start   = rotated_tag[0];
  assign cell_out_context = rotated_context;
  assign cell_out_carrier = rotated_carrier;
  assign cell_out_iq      = {rotated_i, rotated_q};

  assign rotate_busy = (state != IDLE) | (|pending) | rotate_read | sram_valid | capture_valid
                     | product_valid | gain_valid | subtract_valid | cordic_busy;

  // Checks
  // A bit variable starts at 0 in simulation while the registers may start
  // random, so the checks wait until the reset has acted on this block.
  // Synthesis drops it together with the checks.
  bit reset_seen;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  stream_without_gap : assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
      (state != STREAM) || (queue_count != 0)
  );

  queue_within_credit : assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
      (queue_count <= credit_count) && (credit_count <= QUEUE_FULL)
  );

  one_estimate_per_bank : assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
      !rotation_valid || !pending[rotation_bank]
  );

  // The next stream's first pop comes at least eight cycles after this one's last,
  // by which time this one's start cell has reached the CORDIC's last stage.
  start_reaches_last_stage : assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
      !pop_first || (!(subtract_valid && subtract_tag[0]) && !start_in_flight)
  );

  start_only_when_valid : assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
      cell_out_valid || (!cell_out_start && !cell_out_frame)
  );

endmodule
