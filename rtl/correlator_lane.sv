// One candidate offset of the correlator bank, with an accumulator pair per slope copy.
// The lane keeps the level copy's last phase alone. A turned copy's error is the
// level error less the copy's turn over the span since the previous flagged
// word, which the delay line brings with the pattern word, so every copy sees
// exactly the error of a phase turned at each address.
module correlator_lane #(
  parameter int COPIES = 3,
  parameter logic [COPIES-1:0][15:0] COPY_SLOPE = {16'hF917, 16'h06E9, 16'h0000},
  localparam logic [15:0] TURN_SLOPE = COPIES > 1 ? COPY_SLOPE[1] : 16'd0
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          step_valid,
  input  logic                          step_first,
  input  logic [15:0]                   phase,
  input  logic                          pattern_flag,
  input  logic [11:0]                   pattern_difference,
  input  logic [15:0]                   pattern_turn,
  output logic [COPIES-1:0][17:0]       sum_cos,
  output logic [COPIES-1:0][17:0]       sum_sin
);

  logic                    have_last;
  logic                    contribute;
  logic                    clear;
  logic [15:0]             last_phase;
  logic [15:0]             level_error;
  logic [COPIES-1:0][15:0] error;
  logic [COPIES-1:0][5:0]  error_sector;

  // First quadrant of round(127 cos(2 pi (i + 0.5) / 64))
  function automatic logic [6:0] quadrant_cos(input logic [3:0] index);
    case (index)
      4'd0:  quadrant_cos = 7'd127;
      4'd1:  quadrant_cos = 7'd126;
      4'd2:  quadrant_cos = 7'd123;
      4'd3:  quadrant_cos = 7'd120;
      4'd4:  quadrant_cos = 7'd115;
      4'd5:  quadrant_cos = 7'd109;
      4'd6:  quadrant_cos = 7'd102;
      4'd7:  quadrant_cos = 7'd94;
      4'd8:  quadrant_cos = 7'd85;
      4'd9:  quadrant_cos = 7'd76;
      4'd10: quadrant_cos = 7'd65;
      4'd11: quadrant_cos = 7'd54;
      4'd12: quadrant_cos = 7'd43;
      4'd13: quadrant_cos = 7'd31;
      4'd14: quadrant_cos = 7'd19;
      default: quadrant_cos = 7'd6;
    endcase
  endfunction

  // Sum plus or minus a table magnitude, the negation folded into the adder's carry
  function automatic logic [17:0] add_term(input logic [17:0] sum, input logic [6:0] magnitude,
                                           input logic negative);
    return sum + ({11'd0, magnitude} ^ {18{negative}}) + 18'(negative);
  endfunction

  // Phase error against the pattern, per copy
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      have_last  <= 1'b0;
      contribute <= 1'b0;
      clear      <= 1'b0;
    end else begin
      clear      <= step_valid && step_first;
      contribute <= step_valid && !step_first && pattern_flag && have_last;
      if (step_valid && step_first) begin
        have_last <= pattern_flag;
      end else if (step_valid && pattern_flag) begin
        have_last <= 1'b1;
      end
    end
  end

  assign level_error = phase - last_phase - {pattern_difference, 4'd0};

  always_ff @(posedge clk) begin
    if (step_valid && pattern_flag) begin
      last_phase <= phase;
    end
  end

  for (genvar h = 0; h < COPIES; h++) begin : g_copy
    logic [5:0] sector;
    logic [3:0] fine;
    logic [3:0] mirror;
    logic [6:0] cos_magnitude;
    logic [6:0] sin_magnitude;
    logic       cos_negative;
    logic       sin_negative;

    // Copies 1 and 2 have opposite slopes, so one turn serves both
    if (COPY_SLOPE[h] == 16'd0) begin : g_level
      assign error[h] = level_error;
    end else if (COPY_SLOPE[h] == TURN_SLOPE) begin : g_turned
      assign error[h] = level_error - pattern_turn;
    end else if (COPY_SLOPE[h] == 16'(-TURN_SLOPE)) begin : g_mirrored
      assign error[h] = level_error + pattern_turn;
    end else begin : g_unsupported
      $error("correlator_lane: every slope copy must be 0 or plus or minus COPY_SLOPE[1]");
    end

    always_ff @(posedge clk) begin
      error_sector[h] <= error[h][15:10];
    end

    // Table by quadrant
    assign sector = error_sector[h];
    assign fine = sector[3:0];
    assign mirror = 4'd15 - fine;

    always_comb begin
      case (sector[5:4])
        2'd0: begin
          cos_magnitude = quadrant_cos(fine);
          sin_magnitude = quadrant_cos(mirror);
          cos_negative  = 1'b0;
          sin_negative  = 1'b0;
        end
        2'd1: begin
          cos_magnitude = quadrant_cos(mirror);
          sin_magnitude = quadrant_cos(fine);
          cos_negative  = 1'b1;
          sin_negative  = 1'b0;
        end
        2'd2: begin
          cos_magnitude = quadrant_cos(fine);
          sin_magnitude = quadrant_cos(mirror);
          cos_negative  = 1'b1;
          sin_negative  = 1'b1;
        end
        default: begin
          cos_magnitude = quadrant_cos(mirror);
          sin_magnitude = quadrant_cos(fine);
          cos_negative  = 1'b0;
          sin_negative  = 1'b1;
        end
      endcase
    end

    // Accumulate
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        sum_cos[h] <= '0;
        sum_sin[h] <= '0;
      end else if (clear) begin
        sum_cos[h] <= '0;
        sum_sin[h] <= '0;
      end else if (contribute) begin
        sum_cos[h] <= add_term(sum_cos[h], cos_magnitude, cos_negative);
        sum_sin[h] <= add_term(sum_sin[h], sin_magnitude, sin_negative);
      end
    end
  end

endmodule
