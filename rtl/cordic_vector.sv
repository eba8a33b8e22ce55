// Vectoring CORDIC that turns each taken cell into magnitude and phase.
// Sixteen iterations drive y to zero, two per stage over eight stages, and the
// fold into the right half plane shares the first stage with iterations 0 and
// 1. The framing fields and the burst's end token ride alongside, so the bank
// write and the pilot walk see a cell and its tags on the same cycle.
module cordic_vector (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        take_valid,
  input  logic        take_start,
  input  logic        take_bank,
  input  logic [3:0]  take_context,
  input  logic [8:0]  take_carrier,
  input  logic [31:0] take_iq,
  input  logic        take_end,
  input  logic        take_end_bank,
  input  logic [3:0]  take_end_context,
  output logic        cell_valid,
  output logic        cell_start,
  output logic        cell_bank,
  output logic        cell_bank_next,
  output logic [3:0]  cell_context,
  output logic [8:0]  cell_carrier,
  output logic [15:0] cell_magnitude,
  output logic [15:0] cell_phase,
  output logic        cell_end,
  output logic        cell_end_bank,
  output logic [3:0]  cell_end_context
);

  localparam int STAGES = 8;

  typedef struct packed {
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic        [15:0] z;
  } vector_t;

  function automatic logic [15:0] atan_entry(input int step);
    case (step)
      0:       atan_entry = 16'd8192;
      1:       atan_entry = 16'd4836;
      2:       atan_entry = 16'd2555;
      3:       atan_entry = 16'd1297;
      4:       atan_entry = 16'd651;
      5:       atan_entry = 16'd326;
      6:       atan_entry = 16'd163;
      7:       atan_entry = 16'd81;
      8:       atan_entry = 16'd41;
      9:       atan_entry = 16'd20;
      10:      atan_entry = 16'd10;
      11:      atan_entry = 16'd5;
      12:      atan_entry = 16'd3;
      13:      atan_entry = 16'd1;
      14:      atan_entry = 16'd1;
      default: atan_entry = 16'd0;
    endcase
  endfunction

  function automatic vector_t vector_step(input vector_t value, input int step);
    vector_t result;
    if (!value.y[19]) begin
      result.x = value.x + (value.y >>> step);
      result.y = value.y - (value.x >>> step);
      result.z = value.z + atan_entry(step);
    end else begin
      result.x = value.x - (value.y >>> step);
      result.y = value.y + (value.x >>> step);
      result.z = value.z - atan_entry(step);
    end
    return result;
  endfunction

  // Fold and iteration 0
  // Iteration 0 adds or subtracts 4I and 4Q, each possibly negated by the
  // fold. A negated term goes in inverted and its +1 as a carry-in of the same
  // adder, so the fold costs no adder of its own. The two low bits of every
  // term are zero and are left out.
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic               fold;
  logic               y_negative;
  logic               negate_q_in_x;
  logic               negate_i_in_y;
  logic signed [17:0] wide_i;
  logic signed [17:0] wide_q;
  logic signed [17:0] first_x;
  logic signed [17:0] first_y;
  vector_t            after_first;

  assign in_i = take_iq[31:16];
  assign in_q = take_iq[15:0];
  assign wide_i = 18'(in_i);
  assign wide_q = 18'(in_q);

  // y after the fold is -4Q when I < 0, so its sign follows from Q alone
  assign fold          = in_i[15];
  assign y_negative    = fold ? (!in_q[15] && in_q != 16'sd0) : in_q[15];
  assign negate_q_in_x = fold ^ y_negative;
  assign negate_i_in_y = !(fold ^ y_negative);

  assign first_x = (wide_i ^ {18{fold}}) + (wide_q ^ {18{negate_q_in_x}})
                 + 18'(fold) + 18'(negate_q_in_x);
  assign first_y = (wide_q ^ {18{fold}}) + (wide_i ^ {18{negate_i_in_y}})
                 + 18'(fold) + 18'(negate_i_in_y);

  assign after_first.x = {first_x, 2'b00};
  assign after_first.y = {first_y, 2'b00};
  assign after_first.z = '0;

  // Iteration stages
  // z never steers an iteration, so the stages carry only the fold and the
  // direction of each iteration, and the last stage sums the table entries. The
  // sum is taken modulo 2^16 as z is, so it equals z bit for bit.
  vector_t     stage [1:STAGES-1];
  logic [15:0] last_magnitude;
  logic [15:0] last_phase;
  vector_t     last_first;
  vector_t     last_second;
  logic [15:0] phase_sum;

  // y shrinks as x grows, so stage k keeps only the bits of y that it can
  // reach and reads them back sign-extended. With u = x >>> i before iteration
  // i, |y| <= 2u + i holds at every iteration from 1 on, and x stays below 2^19,
  // so y needs 22 - 2k bits at stage k. At stage 1, |y| is at most 4 * 32768.
  // x starts at 4|I| and never falls, so its sign bit is always 0 and is not kept.
  for (genvar index = 1; index < STAGES; index++) begin : stage_register
    localparam int Y_WIDTH = (index == 1) ? 19 : 22 - 2 * index;

    vector_t                   middle;
    vector_t                   next;
    logic [18:0]               x;
    logic signed [Y_WIDTH-1:0] y;
    logic [2*index:0]          turns;

    if (index == 1) begin : first
      assign middle = after_first;
      assign next = vector_step(after_first, 1);
      always_ff @(posedge clk) begin
        turns <= {fold, !y_negative, !middle.y[19]};
      end
    end else begin : later
      assign middle = vector_step(stage[index - 1], 2 * index - 2);
      assign next = vector_step(middle, 2 * index - 1);
      always_ff @(posedge clk) begin
        turns <= {stage_register[index - 1].turns, !stage[index - 1].y[19], !middle.y[19]};
      end
    end

    always_ff @(posedge clk) begin
      x <= next.x[18:0];
      y <= next.y[Y_WIDTH-1:0];
    end

    assign stage[index].x = {1'b0, x};
    assign stage[index].y = {{(20 - Y_WIDTH){y[Y_WIDTH-1]}}, y};
    assign stage[index].z = '0;
  end

  // Phase: the fold's half turn, less every table entry, plus twice the entry
  // of each iteration that turned by +atan. Iteration 15's entry is 0. The
  // terms go in pairs into one sum, so synthesis builds a tree rather than a
  // chain of fifteen adders.
  function automatic logic [15:0] pair_term(input int step, input logic [1:0] positive);
    return (positive[1] ? 16'(2 * atan_entry(step)) : 16'd0)
         + (positive[0] ? 16'(2 * atan_entry(step + 1)) : 16'd0);
  endfunction

  logic [15:0] positive;

  assign positive  = {stage_register[STAGES - 1].turns[2*STAGES-3:0], !stage[STAGES - 1].y[19], 1'b0};
  assign phase_sum = {stage_register[STAGES - 1].turns[2*STAGES-2], 15'd0} - 16'd18182
                   + pair_term(0, positive[15:14]) + pair_term(2, positive[13:12])
                   + pair_term(4, positive[11:10]) + pair_term(6, positive[9:8])
                   + pair_term(8, positive[7:6]) + pair_term(10, positive[5:4])
                   + pair_term(12, positive[3:2]) + pair_term(14, positive[1:0]);

  // Last stage
  // x stays below 2^19 for any input, so x >>> 3 never exceeds 65535 and the
  // magnitude limit reduces to taking bits 18 to 3.
  assign last_first  = vector_step(stage[STAGES - 1], 2 * STAGES - 2);
  assign last_second = vector_step(last_first, 2 * STAGES - 1);

  always_ff @(posedge clk) begin
    last_magnitude <= last_second.x[18:3];
    last_phase     <= phase_sum;
  end

  // Tags alongside. The one-bit tags are packed vectors, indexed by stage
  // like the unpacked multi-bit ones: the sign-off equivalence check pairs
  // an unpacked array of one-bit registers with the netlist's registers in
  // reversed position, and a packed vector keeps the pairing by stage.
  logic [1:STAGES] tag_valid;
  logic [1:STAGES] tag_start;
  logic [1:STAGES] tag_bank;
  logic [3:0]      tag_context     [1:STAGES];
  logic [8:0]      tag_carrier     [1:STAGES];
  logic [1:STAGES] tag_end;
  logic [1:STAGES] tag_end_bank;
  logic [3:0]      tag_end_context [1:STAGES];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int index = 1; index <= STAGES; index++) begin
        tag_valid[index]       <= 1'b0;
        tag_start[index]       <= 1'b0;
        tag_bank[index]        <= 1'b0;
        tag_context[index]     <= 4'd0;
        tag_carrier[index]     <= 9'd0;
        tag_end[index]         <= 1'b0;
        tag_end_bank[index]    <= 1'b0;
        tag_end_context[index] <= 4'd0;
      end
    end else begin
      tag_valid[1]       <= take_valid;
      tag_start[1]       <= take_start;
      tag_bank[1]        <= take_bank;
      tag_context[1]     <= take_context;
      tag_carrier[1]     <= take_carrier;
      tag_end[1]         <= take_end;
      tag_end_bank[1]    <= take_end_bank;
      tag_end_context[1] <= take_end_context;
      for (int index = 2; index <= STAGES; index++) begin
        tag_valid[index]       <= tag_valid[index - 1];
        tag_start[index]       <= tag_start[index - 1];
        tag_bank[index]        <= tag_bank[index - 1];
        tag_context[index]     <= tag_context[index - 1];
        tag_carrier[index]     <= tag_carrier[index - 1];
        tag_end[index]         <= tag_end[index - 1];
        tag_end_bank[index]    <= tag_end_bank[index - 1];
        tag_end_context[index] <= tag_end_context[index - 1];
      end
    end
  end

  // Outputs
  assign cell_valid       = tag_valid[STAGES];
  assign cell_start       = tag_start[STAGES];
  assign cell_bank        = tag_bank[STAGES];
  assign cell_bank_next   = tag_bank[STAGES - 1];
  assign cell_context     = tag_context[STAGES];
  assign cell_carrier     = tag_carrier[STAGES];
  assign cell_magnitude   = last_magnitude;
  assign cell_phase       = last_phase;
  assign cell_end         = tag_end[STAGES];
  assign cell_end_bank    = tag_end_bank[STAGES];
  assign cell_end_context = tag_end_context[STAGES];

  // Checks
  // A bit variable starts at 0 in simulation while the registers may start
  // random, so the check waits until the reset has acted on this block.
  bit reset_seen;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  magnitude_in_range : assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
      !tag_valid[STAGES - 1] || !last_second.x[19]
  );

endmodule
