// Rotation CORDIC that turns a gain-compensated magnitude by an angle into I and Q.
// Sixteen iterations drive z to zero, two per stage over eight stages. An
// angle in the left half plane starts from -4g with its top bit flipped, and
// since y starts at 0, iteration 0 only picks +4g or -4g for y. The last
// stage saturates I and Q, and its registers are the east port registers.
// Only the start flags ride along: a symbol's cells leave on consecutive
// cycles with consecutive carriers, so the last stage counts the carrier from
// the stream's first one and takes the stream's context with the start cell.
module cordic_rotate (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  input  logic [15:0] in_angle,
  input  logic [15:0] in_gain,
  input  logic [16:0] in_gain_negative,
  input  logic [1:0]  in_tag,
  input  logic [3:0]  stream_context,
  input  logic [8:0]  stream_first_carrier,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [1:0]  out_tag,
  output logic [3:0]  out_context,
  output logic [8:0]  out_carrier,
  output logic        start_in_flight,
  output logic        pipeline_busy
);

  localparam int STAGES = 8;

  typedef struct packed {
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [15:0] z;
  } vector_t;

  function automatic logic signed [15:0] atan_entry(input int step);
    case (step)
      0:       atan_entry = 16'sd8192;
      1:       atan_entry = 16'sd4836;
      2:       atan_entry = 16'sd2555;
      3:       atan_entry = 16'sd1297;
      4:       atan_entry = 16'sd651;
      5:       atan_entry = 16'sd326;
      6:       atan_entry = 16'sd163;
      7:       atan_entry = 16'sd81;
      8:       atan_entry = 16'sd41;
      9:       atan_entry = 16'sd20;
      10:      atan_entry = 16'sd10;
      11:      atan_entry = 16'sd5;
      12:      atan_entry = 16'sd3;
      13:      atan_entry = 16'sd1;
      14:      atan_entry = 16'sd1;
      default: atan_entry = 16'sd0;
    endcase
  endfunction

  function automatic vector_t rotate_step(input vector_t value, input int step);
    vector_t result;
    if (!value.z[15]) begin
      result.x = value.x - (value.y >>> step);
      result.y = value.y + (value.x >>> step);
      result.z = value.z - atan_entry(step);
    end else begin
      result.x = value.x + (value.y >>> step);
      result.y = value.y - (value.x >>> step);
      result.z = value.z + atan_entry(step);
    end
    return result;
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] scaled);
    if (scaled > 18'sd32767) begin
      saturate = 16'h7FFF;
    end else if (scaled < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = scaled[15:0];
    end
  endfunction

  // Fold and iteration 0
  // After the fold z's sign bit equals the angle's bit 14, so iteration 0
  // sets y to +4g or -4g by a choice between the two ready operands.
  logic signed [19:0] plus_x;
  logic signed [19:0] minus_x;
  logic               fold;
  logic               z_negative;
  vector_t            after_first;

  assign plus_x  = {2'b00, in_gain, 2'b00};
  assign minus_x = {in_gain_negative[16], in_gain_negative, 2'b00};

  assign fold       = in_angle[15] ^ in_angle[14];
  assign z_negative = in_angle[14];

  assign after_first.x = fold ? minus_x : plus_x;
  assign after_first.y = (fold ^ z_negative) ? minus_x : plus_x;
  assign after_first.z = z_negative ? {in_angle[14], in_angle[14:0]} + atan_entry(0)
                                    : {in_angle[14], in_angle[14:0]} - atan_entry(0);

  // Iteration stages
  // z converges on zero, so stage k keeps only its low 16 - 2k bits and reads
  // them back sign-extended. After iteration i, z lies within about atan[i] of
  // zero, for example in [-2, 1] after iteration 13, which stage 7 holds in 2 bits.
  vector_t stage [1:STAGES-1];

  for (genvar index = 1; index < STAGES; index++) begin : stage_register
    localparam int Z_WIDTH = 16 - 2 * index;

    vector_t                   next;
    logic signed [19:0]        x;
    logic signed [19:0]        y;
    logic signed [Z_WIDTH-1:0] z;

    if (index == 1) begin : first
      assign next = rotate_step(after_first, 1);
    end else begin : later
      assign next = rotate_step(rotate_step(stage[index - 1], 2 * index - 2), 2 * index - 1);
    end

    always_ff @(posedge clk) begin
      x <= next.x;
      y <= next.y;
      z <= next.z[Z_WIDTH-1:0];
    end

    assign stage[index].x = x;
    assign stage[index].y = y;
    assign stage[index].z = {{(16 - Z_WIDTH){z[Z_WIDTH-1]}}, z};
  end

  // Last stage and east registers
  vector_t     last_first;
  vector_t     last_second;
  logic [15:0] result_i;
  logic [15:0] result_q;

  assign last_first  = rotate_step(stage[STAGES - 1], 2 * STAGES - 2);
  assign last_second = rotate_step(last_first, 2 * STAGES - 1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_i <= 16'd0;
      result_q <= 16'd0;
    end else begin
      result_i <= saturate(last_second.x[19:2]);
      result_q <= saturate(last_second.y[19:2]);
    end
  end

  // Valid bits, start flags and the east context and carrier
  logic [STAGES:1] valid;
  logic [1:0]      tag [1:STAGES];
  logic [3:0]      east_context;
  logic [8:0]      east_carrier;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid        <= '0;
      east_context <= 4'd0;
      east_carrier <= 9'd0;
      for (int index = 1; index <= STAGES; index++) begin
        tag[index] <= 2'd0;
      end
    end else begin
      valid  <= {valid[STAGES-1:1], in_valid};
      tag[1] <= in_tag;
      for (int index = 2; index <= STAGES; index++) begin
        tag[index] <= tag[index - 1];
      end
      if (valid[STAGES-1] && tag[STAGES-1][0]) begin
        east_context <= stream_context;
        east_carrier <= stream_first_carrier;
      end else if (valid[STAGES-1]) begin
        east_carrier <= east_carrier + 9'd1;
      end
    end
  end

  // The stream's context and first carrier may change once its start cell is
  // in the last stage, not before.
  always_comb begin
    start_in_flight = 1'b0;
    for (int index = 1; index < STAGES - 1; index++) begin
      if (valid[index] && tag[index][0]) begin
        start_in_flight = 1'b1;
      end
    end
  end

  assign out_valid     = valid[STAGES];
  assign out_i         = result_i;
  assign out_q         = result_q;
  assign out_tag       = tag[STAGES];
  assign out_context   = east_context;
  assign out_carrier   = east_carrier;
  assign pipeline_busy = |valid;

endmodule
