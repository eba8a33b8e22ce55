// Registers the west cell input and frames it into bursts.
// In the cycle after the pin registers we decide whether the cell is taken,
// ask the sequencer for a bank at a start cell and flag a dropped cell.
// A taken cell goes straight to the first CORDIC stage, and the end of a taken
// burst follows as a token of its own.
module input_stage (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cell_in_valid,
  input  logic        cell_in_start,
  input  logic [3:0]  cell_in_context,
  input  logic [8:0]  cell_in_carrier,
  input  logic [31:0] cell_in_iq,
  input  logic        accept_enable,
  input  logic [15:0] context_enable,
  output logic        start_request,
  output logic [3:0]  start_context,
  output logic [8:0]  start_carrier,
  input  logic        grant_valid,
  input  logic        grant_bank,
  output logic        take_valid,
  output logic        take_start,
  output logic        take_bank,
  output logic [3:0]  take_context,
  output logic [8:0]  take_carrier,
  output logic [31:0] take_iq,
  output logic        take_end,
  output logic        take_end_bank,
  output logic [3:0]  take_end_context,
  output logic        taken_burst_next,
  output logic        flag_overrun,
  output logic        flag_no_start,
  output logic        flag_order
);

  // Pin registers
  logic        pin_valid;
  logic        pin_start;
  logic [3:0]  pin_context;
  logic [8:0]  pin_carrier;
  logic [31:0] pin_iq;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pin_valid   <= 1'b0;
      pin_start   <= 1'b0;
      pin_context <= 4'd0;
      pin_carrier <= 9'd0;
    end else begin
      pin_valid   <= cell_in_valid;
      pin_start   <= cell_in_start;
      pin_context <= cell_in_context;
      pin_carrier <= cell_in_carrier;
    end
  end

  always_ff @(posedge clk) begin
    pin_iq <= cell_in_iq;
  end

  // Burst state
  // A burst stays open while cells keep coming, whether it is being taken,
  // was refused a bank, or belongs to a disabled context. Only a taken burst
  // owns a bank and produces an end token.
  logic       burst_open;
  logic       burst_taken;
  logic       burst_bank;
  logic [3:0] burst_context;
  logic [9:0] expected_carrier;

  // Start cells
  logic start_cell;
  logic start_accepted;

  assign start_cell     = pin_valid & pin_start;
  assign start_accepted = accept_enable & context_enable[pin_context];

  assign start_request = start_cell & start_accepted;
  assign start_context = pin_context;
  assign start_carrier = pin_carrier;

  // Later cells
  // The expected carrier has a tenth bit so that a burst running past carrier
  // 511 is out of order rather than wrapping onto carrier 0.
  logic follow_cell;
  logic follow_in_order;

  assign follow_cell     = pin_valid & ~pin_start;
  assign follow_in_order = (pin_context == burst_context) & ({1'b0, pin_carrier} == expected_carrier);

  // Take decision
  always_comb begin
    take_valid    = 1'b0;
    take_start    = 1'b0;
    take_bank     = burst_bank;
    flag_overrun  = 1'b0;
    flag_no_start = 1'b0;
    flag_order    = 1'b0;

    if (start_request) begin
      take_valid   = grant_valid;
      take_start   = grant_valid;
      take_bank    = grant_bank;
      flag_overrun = ~grant_valid;
    end else if (follow_cell) begin
      if (burst_open && burst_taken) begin
        take_valid = follow_in_order;
        flag_order = ~follow_in_order;
      end else if (!burst_open) begin
        // A cell with no burst open has no context to check, so only
        // CONTROL.enable decides. After a core reset it is 0 and the rest of
        // a cut burst passes without a flag.
        flag_no_start = accept_enable;
      end
    end
  end

  assign take_context = pin_context;
  assign take_carrier = pin_carrier;
  assign take_iq      = pin_iq;

  // End token
  assign take_end         = burst_open & burst_taken & (~pin_valid | pin_start);
  assign take_end_bank    = burst_bank;
  assign take_end_context = burst_context;

  // Taken burst after the next edge
  // The input gate's copy of this covers the cycle of the end token, which comes only while
  // a taken burst is open.
  assign taken_burst_next = pin_valid & (pin_start ? take_start : burst_open & burst_taken);

  // Framing update
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      burst_open       <= 1'b0;
      burst_taken      <= 1'b0;
      burst_bank       <= 1'b0;
      burst_context    <= 4'd0;
      expected_carrier <= 10'd0;
    end else if (!pin_valid) begin
      burst_open  <= 1'b0;
      burst_taken <= 1'b0;
    end else if (pin_start) begin
      burst_open       <= 1'b1;
      burst_taken      <= start_request & grant_valid;
      burst_context    <= pin_context;
      expected_carrier <= {1'b0, pin_carrier} + 10'd1;
      if (start_request && grant_valid) begin
        burst_bank <= grant_bank;
      end
    end else if (burst_open && !expected_carrier[9]) begin
      expected_carrier <= expected_carrier + 10'd1;
    end
  end

endmodule
