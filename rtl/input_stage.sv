// Registers the west cell input and frames it into bursts.
// In the cycle after the pin registers we decide whether the cell is taken,
// ask the sequencer for a bank at a start cell and flag a dropped cell.
// A taken cell goes straight to the first CORDIC stage, and the end of a taken
// burst follows as a token of its own. A run of cells with no burst open counts
// as a symbol of its context unless it continues the last burst where a gap cut
// it. The count is sent when the run ends, and dropped when a start flag of the
// run's own context ends it, so that such a late start counts the symbol alone.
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
  output logic        lost_start,
  output logic [3:0]  lost_context,
  output logic        drop_end,
  output logic [3:0]  drop_end_context,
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
  logic       burst_dropped;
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

  // Cells with no burst open
  // A cell of another context below the open burst's expected carrier belongs to a
  // burst that lost its start, so it ends the open burst as a gap would.
  logic intrude;
  logic headless_cell;
  logic run_continues;
  logic remainder_cell;
  logic remainder_first;
  logic headless_counts;
  logic remainder_possible;
  logic headless_open;
  logic [3:0] headless_context;
  logic headless_counted;
  logic run_ends;
  logic run_taken_over;

  assign intrude         = follow_cell & burst_open & (pin_context != burst_context)
                         & ({1'b0, pin_carrier} < expected_carrier);
  assign headless_cell   = follow_cell & (~burst_open | intrude);
  assign run_continues   = headless_open & (headless_context == pin_context);
  assign remainder_cell  = remainder_possible & (pin_context == burst_context);
  assign remainder_first = remainder_cell & ({1'b0, pin_carrier} == expected_carrier);
  assign headless_counts = headless_cell & ~run_continues & ~remainder_first & start_accepted;

  assign run_ends        = headless_open & headless_counted & ~(headless_cell & run_continues);
  assign run_taken_over  = start_request & (pin_context == headless_context);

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
      if (burst_open && burst_taken && !intrude) begin
        take_valid = follow_in_order;
        flag_order = ~follow_in_order;
      end else if (headless_cell) begin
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
  assign take_end         = burst_open & burst_taken & (~pin_valid | pin_start | intrude);
  assign take_end_bank    = burst_bank;
  assign take_end_context = burst_context;

  // End of a burst refused a bank, sent from a register as the counted runs are
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drop_end         <= 1'b0;
      drop_end_context <= 4'd0;
    end else begin
      drop_end         <= burst_open & burst_dropped & (~pin_valid | pin_start | intrude);
      drop_end_context <= burst_context;
    end
  end

  // Taken burst after the next edge
  // The input gate's copy of this covers the cycle of the end token, which comes only while
  // a taken burst is open.
  assign taken_burst_next = pin_valid & (pin_start ? take_start : burst_open & burst_taken);

  // Framing update
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      burst_open       <= 1'b0;
      burst_taken      <= 1'b0;
      burst_dropped    <= 1'b0;
      burst_bank       <= 1'b0;
      burst_context    <= 4'd0;
      expected_carrier <= 10'd0;
    end else if (!pin_valid) begin
      burst_open    <= 1'b0;
      burst_taken   <= 1'b0;
      burst_dropped <= 1'b0;
    end else if (pin_start) begin
      burst_open       <= 1'b1;
      burst_taken      <= start_request & grant_valid;
      burst_dropped    <= start_request & ~grant_valid;
      burst_context    <= pin_context;
      expected_carrier <= {1'b0, pin_carrier} + 10'd1;
      if (start_request && grant_valid) begin
        burst_bank <= grant_bank;
      end
    end else if (intrude) begin
      burst_open    <= 1'b0;
      burst_taken   <= 1'b0;
      burst_dropped <= 1'b0;
    end else if ((burst_open || remainder_cell) && !expected_carrier[9]) begin
      expected_carrier <= expected_carrier + 10'd1;
    end
  end

  // Runs with no burst open
  // A counted run is held until the cycle after its last cell and then sent from registers.
  // The sequencer registers it again on its side of the die before it counts.
  // The last burst's context and expected carrier stay in the framing registers, so a run
  // that continues them after a gap is that burst's remainder and is not counted.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      remainder_possible <= 1'b0;
      headless_open      <= 1'b0;
      headless_context   <= 4'd0;
      headless_counted   <= 1'b0;
      lost_start         <= 1'b0;
      lost_context       <= 4'd0;
    end else begin
      if (burst_open && !pin_valid) begin
        remainder_possible <= 1'b1;
      end else if (start_cell || intrude || headless_counts) begin
        remainder_possible <= 1'b0;
      end

      lost_start <= run_ends & ~run_taken_over;
      if (run_ends) begin
        lost_context <= headless_context;
      end

      headless_open <= headless_cell;
      if (headless_cell) begin
        headless_context <= pin_context;
        headless_counted <= run_continues ? headless_counted : headless_counts;
      end
    end
  end

endmodule
