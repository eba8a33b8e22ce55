--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -2,7 +2,10 @@
 // In the cycle after the pin registers we decide whether the cell is taken,
 // ask the sequencer for a bank at a start cell and flag a dropped cell.
 // A taken cell goes straight to the first CORDIC stage, and the end of a taken
-// burst follows as a token of its own.
+// burst follows as a token of its own. A run of cells with no burst open counts
+// as a symbol of its context unless it continues the last burst where a gap cut
+// it. The count is sent when the run ends, and dropped when a start flag of the
+// run's own context ends it, so that such a late start counts the symbol alone.
 module input_stage (
   input  logic        clk,
   input  logic        reset_n,
@@ -16,6 +19,8 @@
   output logic        start_request,
   output logic [3:0]  start_context,
   output logic [8:0]  start_carrier,
+  output logic        lost_start,
+  output logic [3:0]  lost_context,
   input  logic        grant_valid,
   input  logic        grant_bank,
   output logic        take_valid,
@@ -88,6 +93,33 @@
   assign follow_cell     = pin_valid & ~pin_start;
   assign follow_in_order = (pin_context == burst_context) & ({1'b0, pin_carrier} == expected_carrier);
 
+  // Cells with no burst open
+  // A cell of another context below the open burst's expected carrier belongs to a
+  // burst that lost its start, so it ends the open burst as a gap would.
+  logic intrude;
+  logic headless_cell;
+  logic run_continues;
+  logic remainder_cell;
+  logic remainder_first;
+  logic headless_counts;
+  logic remainder_possible;
+  logic headless_open;
+  logic [3:0] headless_context;
+  logic headless_counted;
+  logic run_ends;
+  logic run_taken_over;
+
+  assign intrude         = follow_cell & burst_open & (pin_context != burst_context)
+                         & ({1'b0, pin_carrier} < expected_carrier);
+  assign headless_cell   = follow_cell & (~burst_open | intrude);
+  assign run_continues   = headless_open & (headless_context == pin_context);
+  assign remainder_cell  = remainder_possible & (pin_context == burst_context);
+  assign remainder_first = remainder_cell & ({1'b0, pin_carrier} == expected_carrier);
+  assign headless_counts = headless_cell & ~run_continues & ~remainder_first & start_accepted;
+
+  assign run_ends        = headless_open & headless_counted & ~(headless_cell & run_continues);
+  assign run_taken_over  = start_request & (pin_context == headless_context);
+
   // Take decision
   always_comb begin
     take_valid    = 1'b0;
@@ -103,10 +135,10 @@
       take_bank    = grant_bank;
       flag_overrun = ~grant_valid;
     end else if (follow_cell) begin
-      if (burst_open && burst_taken) begin
+      if (burst_open && burst_taken && !intrude) begin
         take_valid = follow_in_order;
         flag_order = ~follow_in_order;
-      end else if (!burst_open) begin
+      end else if (headless_cell) begin
         // A cell with no burst open has no context to check, so only
         // CONTROL.enable decides. After a core reset it is 0 and the rest of
         // a cut burst passes without a flag.
@@ -120,7 +152,7 @@
   assign take_iq      = pin_iq;
 
   // End token
-  assign take_end         = burst_open & burst_taken & (~pin_valid | pin_start);
+  assign take_end         = burst_open & burst_taken & (~pin_valid | pin_start | intrude);
   assign take_end_bank    = burst_bank;
   assign take_end_context = burst_context;
 
@@ -148,9 +180,45 @@
       if (start_request && grant_valid) begin
         burst_bank <= grant_bank;
       end
-    end else if (burst_open && !expected_carrier[9]) begin
+    end else if (intrude) begin
+      burst_open  <= 1'b0;
+      burst_taken <= 1'b0;
+    end else if ((burst_open || remainder_cell) && !expected_carrier[9]) begin
       expected_carrier <= expected_carrier + 10'd1;
     end
   end
 
+  // Runs with no burst open
+  // A counted run is held until the cycle after its last cell and then sent from registers.
+  // The sequencer registers it again on its side of the die before it counts.
+  // The last burst's context and expected carrier stay in the framing registers, so a run
+  // that continues them after a gap is that burst's remainder and is not counted.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      remainder_possible <= 1'b0;
+      headless_open      <= 1'b0;
+      headless_context   <= 4'd0;
+      headless_counted   <= 1'b0;
+      lost_start         <= 1'b0;
+      lost_context       <= 4'd0;
+    end else begin
+      if (burst_open && !pin_valid) begin
+        remainder_possible <= 1'b1;
+      end else if (start_cell || intrude || headless_counts) begin
+        remainder_possible <= 1'b0;
+      end
+
+      lost_start <= run_ends & ~run_taken_over;
+      if (run_ends) begin
+        lost_context <= headless_context;
+      end
+
+      headless_open <= headless_cell;
+      if (headless_cell) begin
+        headless_context <= pin_context;
+        headless_counted <= run_continues ? headless_counted : headless_counts;
+      end
+    end
+  end
+
 endmodule
--- a/rtl/loop_filters.sv
+++ b/rtl/loop_filters.sv
@@ -6,7 +6,9 @@
 // slope go to the rotator from the second stage, and the new state is
 // written back in place and then to the loop-state store. The phase advance
 // that the loops predict for the latest symbol goes to the estimator for its
-// TMCC decision.
+// TMCC decision. A symbol that the estimator finds incoherent, once the loops
+// run on their tracking gains, coasts: its errors are taken as zero and it
+// sends nothing new west.
 module loop_filters (
   input  logic        clk,
   input  logic        reset_n,
@@ -38,6 +40,7 @@
   input  logic [23:0] estimate_slope,
   input  logic [15:0] estimate_advance,
   input  logic        estimate_advance_valid,
+  input  logic        estimate_incoherent,
   input  logic        estimate_failed,
   input  logic        estimate_failed_bank,
 
@@ -48,8 +51,9 @@
   output logic [15:0] rotation_phase,
   output logic [23:0] rotation_slope,
 
-  // predicted advance of the latest symbol
+  // predicted advance of the latest symbol, and each bank's guard term
   output logic [15:0] tmcc_advance,
+  output logic [1:0][15:0] bank_guard_term,
 
   // west port registers
   output logic        corr_valid,
@@ -62,6 +66,7 @@
   output logic [15:0][23:0] status_drift,
   output logic [15:0][31:0] status_phase,
   output logic [15:0]       context_tracking_gains,
+  output logic [15:0]       context_incoherent,
   output logic              loops_busy
 );
 
@@ -130,6 +135,7 @@
   logic [1:0][23:0]        slot_estimate_slope;
   logic [1:0][15:0]        slot_estimate_advance;
   logic [1:0]              slot_estimate_advance_valid;
+  logic [1:0]              slot_estimate_incoherent;
 
   logic              start;
   logic              start_slot;
@@ -140,6 +146,8 @@
   logic [23:0]       update_slope;
   logic [15:0]       update_advance;
   logic              update_advance_valid;
+  logic              update_incoherent;
+  logic              update_coast;
   logic              update_slot;
   logic              forward;
   logic              forward_slot;
@@ -170,6 +178,7 @@
   logic [31:0]       u1_slope_error;
   logic [15:0]       u1_advance;
   logic              u1_advance_valid;
+  logic              u1_coast;
   logic [23:0]       u1_measured_phase;
   logic [31:0]       u1_measured_slope;
   logic              u2_valid;
@@ -180,6 +189,12 @@
   logic signed [24:0] u2_frequency_error;
   logic              u2_frequency_update;
   logic [23:0]       u2_drift;
+  logic              u2_coast;
+  logic              u3_coast;
+  logic              u4_coast;
+  logic              u5_coast;
+  logic              u6_coast;
+  logic              u7_coast;
   logic              u3_valid;
   logic              u3_slot;
   logic [23:0]       u3_theta;
@@ -269,14 +284,19 @@
       update_slope         = slot_estimate_slope[update_slot];
       update_advance       = slot_estimate_advance[update_slot];
       update_advance_valid = slot_estimate_advance_valid[update_slot];
+      update_incoherent    = slot_estimate_incoherent[update_slot];
     end else begin
       update_phase         = estimate_phase;
       update_slope         = estimate_slope;
       update_advance       = estimate_advance;
       update_advance_valid = estimate_advance_valid;
+      update_incoherent    = estimate_incoherent;
     end
   end
 
+  // The predicted advance is trusted only once the loops have left their acquisition gains
+  assign update_coast = update_incoherent && slot_loop[update_slot].count >= slot_gains[update_slot][31:24];
+
   // Slot control
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -289,6 +309,7 @@
       slot_writes   <= '0;
       state_valid   <= '0;
       context_tracking_gains <= '0;
+      context_incoherent <= '0;
     end else begin
       for (int s = 0; s < 2; s++) begin
         if (start && start_slot == 1'(s)) begin
@@ -366,12 +387,14 @@
         if ((acquire_valid && acquire_context == 4'(c)) || (release_valid && release_context == 4'(c))) begin
           state_valid[c] <= 1'b0;
           context_tracking_gains[c] <= 1'b0;
+          context_incoherent[c] <= 1'b0;
         end else begin
           if (write_want && slot_writes[write_slot] == 3'd3 && slot_context[write_slot] == 4'(c) && !slot_discard[write_slot]) begin
             state_valid[c] <= 1'b1;
           end
           if (u7_valid && !slot_discard[u7_slot] && slot_context[u7_slot] == 4'(c)) begin
             context_tracking_gains[c] <= u7_loop.count >= slot_gains[u7_slot][31:24];
+            context_incoherent[c] <= u7_coast;
           end
         end
       end
@@ -434,6 +457,7 @@
         slot_estimate_slope[s]         <= estimate_slope;
         slot_estimate_advance[s]       <= estimate_advance;
         slot_estimate_advance_valid[s] <= estimate_advance_valid;
+        slot_estimate_incoherent[s]    <= estimate_incoherent;
       end
     end
   end
@@ -453,6 +477,8 @@
     end
   end
 
+  assign bank_guard_term = slot_guard_term;
+
   // Loop-state store: write-back first, then loads
   always_comb begin
     write_want = 1'b0;
@@ -543,10 +569,11 @@
     end
     u1_measured_phase <= {update_phase, 8'd0};
     u1_measured_slope <= {update_slope, 8'd0};
-    u1_phase_error    <= {update_phase, 8'd0} - loop.phase;
-    u1_slope_error    <= {update_slope, 8'd0} - loop.slope;
+    u1_phase_error    <= update_coast ? 24'd0 : {update_phase, 8'd0} - loop.phase;
+    u1_slope_error    <= update_coast ? 32'd0 : {update_slope, 8'd0} - loop.slope;
     u1_advance        <= update_advance - slot_guard_term[update_slot];
-    u1_advance_valid  <= update_advance_valid;
+    u1_advance_valid  <= update_advance_valid && !update_coast;
+    u1_coast          <= update_coast;
   end
 
   // Update stage 2: angle and slope of this symbol, drift
@@ -574,6 +601,7 @@
     end
     u2_frequency_error  <= 25'($signed({u1_advance, 8'd0})) - 25'($signed(loop.frequency));
     u2_frequency_update <= loop.primed && u1_advance_valid;
+    u2_coast            <= u1_coast;
   end
 
   assign rotation_valid = u2_valid;
@@ -612,8 +640,9 @@
     end
     u3_land  <= loop.hold == 4'd1;
     hold_after = (loop.hold == 4'd0) ? 4'd0 : loop.hold - 4'd1;
-    u3_send  <= hold_after == 4'd0;
-    u3_hold  <= (hold_after == 4'd0) ? delay_minus_one : hold_after;
+    u3_send  <= hold_after == 4'd0 && !u2_coast;
+    u3_hold  <= (hold_after == 4'd0 && !u2_coast) ? delay_minus_one : hold_after;
+    u3_coast <= u2_coast;
   end
 
   // Update stage 4: landing of the frequency correction, drift word
@@ -633,6 +662,7 @@
     u4_sigma <= u3_sigma;
     u4_send  <= u3_send;
     u4_hold  <= u3_hold;
+    u4_coast <= u3_coast;
     u4_drift <= u3_drift_landed;
     if (u3_land) begin
       u4_frequency <= saturate24(34'($signed(u3_frequency)) - 34'($signed(loop.pending_frequency)));
@@ -663,6 +693,7 @@
     u5_sigma         <= u4_sigma;
     u5_send          <= u4_send;
     u5_hold          <= u4_hold;
+    u5_coast         <= u4_coast;
     u5_frequency     <= u4_frequency;
     u5_west_drift    <= u4_west_drift;
     if (u4_send) begin
@@ -695,6 +726,7 @@
     u6_theta          <= u5_theta;
     u6_drift          <= u5_drift;
     u6_hold           <= u5_hold;
+    u6_coast          <= u5_coast;
     u6_west_frequency <= u5_west_frequency;
     u6_west_drift     <= u5_west_drift;
     u6_pending_drift  <= u5_pending_drift;
@@ -735,6 +767,7 @@
     loop_state_t loop;
     loop = slot_loop[u6_slot];
     u7_slot <= u6_slot;
+    u7_coast <= u6_coast;
     u7_loop.phase             <= u6_theta + u6_frequency + {slot_guard_term[u6_slot], 8'd0};
     u7_loop.slope             <= u6_slope_next;
     u7_loop.primed            <= 1'b1;
--- a/rtl/pilot_estimator.sv
+++ b/rtl/pilot_estimator.sv
@@ -7,6 +7,10 @@
 // through a three-stage fit with the host-supplied constants. TMCC entries
 // ride the same pipeline outside the fit, and their differences from the
 // previous symbol, less the loops' predicted advance, sum to one decision.
+// A step of more than 12 carriers between pilots is unwrapped about the step
+// before it, scaled by the ratio of the gaps. The pilots' history differences,
+// less the loops' guard term, sum to a coherence that tells a symbol walked on
+// the wrong pilot phase.
 module pilot_estimator (
   input  logic        clk,
   input  logic        reset_n,
@@ -39,6 +43,7 @@
   input  logic [1:0][8:0]   standard_first_carrier,
   input  logic [15:0][31:0] status_phase,
   input  logic [15:0]       tmcc_advance,
+  input  logic [1:0][15:0]  bank_guard_term,
 
   // fit constants
   input  logic [1:0][3:0][31:0] fit_a,
@@ -54,6 +59,7 @@
   output logic        estimate_advance_valid,
   output logic        estimate_tmcc_valid,
   output logic        estimate_tmcc_bit,
+  output logic        estimate_incoherent,
 
   // outcome to the sequencer and the loop filters
   output logic        estimate_failed,
@@ -169,6 +175,9 @@
   logic              head_tmcc;
   logic [5:0]        match_pilot;
   logic signed [20:0] shift_product;
+  logic [8:0]        match_gap;
+  logic [8:0]        last_carrier;
+  logic [8:0]        last_gap;
 
   // Reference difference stage
   logic              ref_valid;
@@ -184,6 +193,20 @@
   logic [15:0]       ref_error;
   logic [9:0]        ref_position;
   logic [15:0]       ref_shift;
+  logic              step_same;
+  logic              step_double;
+  logic [15:0]       base_error;
+  logic [21:0]       base_plain;
+  logic [21:0]       base_same;
+  logic [21:0]       base_double;
+  logic [21:0]       match_base;
+  logic [15:0]       match_error;
+  logic              match_borrow;
+  logic [5:0]        high_before;
+  logic [5:0]        high_plain;
+  logic [5:0]        high_carry;
+  logic [5:0]        ref_high;
+  logic [5:0]        last_high;
   logic              ref_pops_pair;
   logic              ref_needs_history;
   logic [31:0]       ref_pair_word;
@@ -204,9 +227,7 @@
   logic [5:0]        unwrap_tmcc_sector;
   logic [15:0]       tmcc_delta;
   logic [15:0]       previous_error;
-  logic [5:0]        previous_high;
-  logic signed [16:0] error_step;
-  logic [5:0]        high_next;
+  logic [21:0]       previous_step;
 
   // Product stage
   logic              product_valid;
@@ -222,6 +243,8 @@
   logic              product_tmcc;
   logic              product_tmcc_first;
   logic signed [7:0] product_tmcc_cosine;
+  logic [15:0]       coherence_delta;
+  logic signed [7:0] product_coherence_cosine;
 
   // Sums
   logic              sum_valid;
@@ -232,6 +255,7 @@
   logic signed [21:0] sum_history;
   logic [6:0]        sum_partners;
   logic [11:0]       tmcc_sum;
+  logic signed [15:0] coherence_sum;
 
   // Fit
   logic [1:0][31:0]   walk_fit_a;
@@ -252,6 +276,7 @@
   logic              fit1_advance_valid;
   logic              fit1_tmcc_valid;
   logic              fit1_tmcc_bit;
+  logic              fit1_incoherent;
   logic signed [29:0] fit1_t;
   logic signed [27:0] fit1_u;
   logic signed [21:0] fit1_h;
@@ -266,6 +291,7 @@
   logic              fit2_advance_valid;
   logic              fit2_tmcc_valid;
   logic              fit2_tmcc_bit;
+  logic              fit2_incoherent;
   logic signed [37:0] fit2_t_m1;
   logic signed [37:0] fit2_t_m2;
   logic signed [35:0] fit2_u_m2;
@@ -277,6 +303,7 @@
   logic              fit3_advance_valid;
   logic              fit3_tmcc_valid;
   logic              fit3_tmcc_bit;
+  logic              fit3_incoherent;
   logic [4:0]        fit3_shift;
   logic signed [45:0] fit3_t_m1;
   logic signed [45:0] fit3_t_m2;
@@ -337,6 +364,15 @@
   assign match = cell_valid && walk_active[cell_bank] && list_valid[cell_bank][0] && cell_context == walk_context[cell_bank] && head_target == {1'b0, cell_carrier};
   assign match_pilot = walk_pilot[cell_bank];
   assign shift_product = $signed(head_word[15:11]) * $signed(walk_slope[cell_bank]);
+  assign match_gap = head_word[8:0] - last_carrier;
+
+  // Gaps between fitted pilots, for the unwrap of the next pilot
+  always_ff @(posedge clk) begin
+    if (match && !head_tmcc) begin
+      last_carrier <= head_word[8:0];
+      last_gap <= walk_fitted[match_walker] ? match_gap : 9'd0;
+    end
+  end
 
   // Walkers
   always_ff @(posedge clk or negedge reset_n) begin
@@ -681,6 +717,36 @@
     end
   end
 
+  // Unwrap base of the matched pilot
+  // The base is the previous pilot's error plus the scaled step before it, less half a
+  // turn. Both scaled sums are registered a cycle after the step. This is early enough,
+  // because a step longer than 12 carriers leaves at least 13 cycles between two pilots.
+  // A pilot still in the reference stage writes its error at this edge, so the unscaled
+  // base takes that error directly.
+  always_ff @(posedge clk) begin
+    base_same   <= {6'd0, previous_error} + previous_step - 22'd32768;
+    base_double <= {6'd0, previous_error} + {previous_step[20:0], 1'b0} - 22'd32768;
+  end
+
+  // The gap tests compare the carrier with sums of registers, to keep the
+  // gap's subtractor off the base.
+  assign step_same   = last_gap > 9'd12 && head_word[8:0] == last_carrier + last_gap;
+  assign step_double = last_gap > 9'd6 && !last_gap[8] && head_word[8:0] == last_carrier + {last_gap[7:0], 1'b0};
+  assign base_error  = (ref_valid && !ref_tmcc) ? ref_error : previous_error;
+  assign base_plain  = {6'd0, base_error} - 22'd32768;
+  assign match_base  = step_double ? base_double : step_same ? base_same : base_plain;
+
+  // Turn count of the matched pilot
+  // The step is wrapped into half a turn about the base, so the turns that the wrap
+  // removes are the high part of the base plus a borrow from its low part. The count is
+  // finished here, beside the reference registers, because the unwrap stage sits far
+  // from them and takes the unwrapped error from registers alone.
+  assign match_error  = cell_phase - head_word[31:16];
+  assign match_borrow = match_error < match_base[15:0];
+  assign high_before  = (ref_valid && !ref_tmcc) ? ref_high : last_high;
+  assign high_plain   = high_before + match_base[21:16];
+  assign high_carry   = high_before + match_base[21:16] + 6'd1;
+
   // Reference difference
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -700,27 +766,21 @@
     ref_last     <= head_last;
     ref_pilot    <= match_pilot;
     ref_partner  <= !head_word[10];
-    ref_error    <= cell_phase - head_word[31:16];
+    ref_error    <= match_error;
     ref_position <= {1'b0, head_word[8:0]} - {1'b0, walk_first[match_walker]};
     ref_shift    <= shift_product[18:3];
+    if (!walk_fitted[match_walker]) begin
+      ref_high <= {6{match_error[15]}};
+    end else begin
+      ref_high <= match_borrow ? high_carry : high_plain;
+    end
   end
 
   // TMCC turn since the previous symbol, after the predicted advance
   assign tmcc_delta = ref_error - ref_stored - tmcc_advance;
 
   // History difference and unwrap. The unwrapped error keeps the new
-  // error as its low half, so only the turn count needs an adder.
-  assign error_step = $signed({1'b0, ref_error}) - $signed({1'b0, previous_error});
-  always_comb begin
-    if (error_step >= 17'sd32768) begin
-      high_next = previous_high - 6'd1;
-    end else if (error_step < -17'sd32768) begin
-      high_next = previous_high + 6'd1;
-    end else begin
-      high_next = previous_high;
-    end
-  end
-
+  // error as its low half and the turn count of the reference stage above it.
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       unwrap_valid <= 1'b0;
@@ -732,11 +792,8 @@
   always_ff @(posedge clk) begin
     if (ref_valid && !ref_tmcc) begin
       previous_error <= ref_error;
-      if (ref_first) begin
-        previous_high <= {6{ref_error[15]}};
-      end else begin
-        previous_high <= high_next;
-      end
+      last_high      <= ref_high;
+      previous_step  <= {ref_high, ref_error} - {last_high, previous_error};
     end
     unwrap_walker   <= ref_walker;
     unwrap_context  <= ref_context;
@@ -748,11 +805,7 @@
     unwrap_tmcc     <= ref_tmcc;
     unwrap_tmcc_first <= ref_tmcc_first;
     unwrap_tmcc_sector <= tmcc_delta[15:10];
-    if (ref_first) begin
-      unwrap_value <= {{6{ref_error[15]}}, ref_error};
-    end else begin
-      unwrap_value <= {high_next, ref_error};
-    end
+    unwrap_value    <= {ref_high, ref_error};
   end
 
   // Pilot errors into the history, two to a word
@@ -835,6 +888,10 @@
     end
   end
 
+  // Pilot turn since the previous symbol, after the guard term, which is known
+  // from the symbol's first cell on
+  assign coherence_delta = unwrap_history - bank_guard_term[unwrap_walker];
+
   // Products of position and unwrapped error, split at bit 5
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -857,6 +914,7 @@
     product_tmcc    <= unwrap_tmcc;
     product_tmcc_first <= unwrap_tmcc_first;
     product_tmcc_cosine <= cosine(unwrap_tmcc_sector);
+    product_coherence_cosine <= cosine(coherence_delta[15:10]);
   end
 
   // Sums, restarted by a symbol's first pilot
@@ -871,6 +929,7 @@
   always_ff @(posedge clk) begin
     logic signed [37:0] xu_term;
     logic signed [21:0] history_term;
+    logic signed [15:0] coherence_term;
     xu_term = 38'(product_high) * 38'sd32 + 38'(product_low);
     history_term = product_partner ? 22'($signed(product_history)) : 22'sd0;
     if (product_valid) begin
@@ -884,17 +943,22 @@
         tmcc_sum <= tmcc_sum + 12'(product_tmcc_cosine);
       end
     end
+    // Each partner adds its cosine less half of full scale, so the sign of the sum alone
+    // tells an incoherent symbol and the sum never reads the partner count.
+    coherence_term = product_partner ? 16'(product_coherence_cosine) - 16'sd64 : 16'sd0;
     if (product_valid && !product_tmcc) begin
       if (product_first) begin
         sum_u        <= 28'(product_value);
         sum_xu       <= xu_term;
         sum_history  <= history_term;
         sum_partners <= 7'(product_partner);
+        coherence_sum <= coherence_term;
       end else begin
         sum_u        <= sum_u + 28'(product_value);
         sum_xu       <= sum_xu + xu_term;
         sum_history  <= sum_history + history_term;
         sum_partners <= sum_partners + 7'(product_partner);
+        coherence_sum <= coherence_sum + coherence_term;
       end
     end
   end
@@ -937,6 +1001,7 @@
     fit1_advance_valid <= history_usable[sum_walker] && sum_partners != 7'd0;
     fit1_tmcc_valid    <= history_usable[sum_walker] && walk_tmcc[sum_walker] && !walk_discard[sum_walker];
     fit1_tmcc_bit      <= tmcc_sum[11];
+    fit1_incoherent    <= coherence_sum[15];
     fit1_t             <= 30'(sum_xu >>> 8);
     fit1_u             <= sum_u;
     fit1_h             <= sum_history;
@@ -954,6 +1019,7 @@
     fit2_advance_valid <= fit1_advance_valid;
     fit2_tmcc_valid    <= fit1_tmcc_valid;
     fit2_tmcc_bit      <= fit1_tmcc_bit;
+    fit2_incoherent    <= fit1_advance_valid && fit1_incoherent;
     fit2_t_m1          <= fit1_t_m1;
     fit2_t_m2          <= fit1_t_m2;
     fit2_u_m2          <= fit1_u_m2;
@@ -968,6 +1034,7 @@
     fit3_advance_valid <= fit2_advance_valid;
     fit3_tmcc_valid    <= fit2_tmcc_valid;
     fit3_tmcc_bit      <= fit2_tmcc_bit;
+    fit3_incoherent    <= fit2_incoherent;
     fit3_shift         <= 5'(walk_fit_b[fit2_walker][31:28]) + 5'd4;
     fit3_t_m1          <= 46'(fit1_t_m1) * 46'sd256 + 46'(fit2_t_m1);
     fit3_t_m2          <= 46'(fit1_t_m2) * 46'sd256 + 46'(fit2_t_m2);
@@ -997,6 +1064,7 @@
     estimate_advance_valid <= fit3_advance_valid;
     estimate_tmcc_valid    <= fit3_tmcc_valid;
     estimate_tmcc_bit      <= fit3_tmcc_bit;
+    estimate_incoherent    <= fit3_incoherent;
     estimate_slope         <= slope_plus[23:0] - slope_minus[23:0];
     estimate_phase         <= fit3_u_m3[29:14] - phase_minus[15:0];
     estimate_advance       <= fit3_h_m4[26:11];
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -50,7 +50,9 @@
   output logic [15:0][31:0] context_threshold,
   output logic [15:0][31:0] context_gains,
   input  logic [4:0]  flags,
-  output logic [4:0]  flags_clear,
+  input  logic        lost_start_flag,
+  input  logic [3:0]  lost_start_context,
+  output logic [5:0]  flags_clear,
   input  logic [15:0][31:0] status_state,
   input  logic [15:0][23:0] status_freq,
   input  logic [15:0][23:0] status_drift,
@@ -132,7 +134,7 @@
     if (access_address == 12'h000) begin
       control_read = {24'd0, resampler_delay, 2'd0, pair_enable, accept_enable};
     end else if (access_address == 12'h001) begin
-      control_read = {27'd0, flags};
+      control_read = {20'd0, lost_start_context, 2'd0, lost_start_flag, flags};
     end else if (access_address == 12'h002) begin
       control_read = INFO_WORD;
     end else if (access_address == 12'h003) begin
@@ -367,7 +369,7 @@
         resampler_delay <= access_data[7:4];
       end
       if (register_write && access_address == 12'h001) begin
-        flags_clear <= access_data[4:0];
+        flags_clear <= access_data[5:0];
       end
       if (register_write && select_standard && standard_word == 4'd0) begin
         standard_first_carrier[standard_index] <= access_data[8:0];
--- a/rtl/saloum_sync.sv
+++ b/rtl/saloum_sync.sv
@@ -133,6 +133,8 @@
   logic        start_request;
   logic [3:0]  start_context;
   logic [8:0]  start_carrier;
+  logic        lost_start;
+  logic [3:0]  lost_context;
   logic        grant_valid;
   logic        grant_bank;
   logic        take_valid;
@@ -197,6 +199,7 @@
   logic        estimate_advance_valid;
   logic        estimate_tmcc_valid;
   logic        estimate_tmcc_bit;
+  logic        estimate_incoherent;
   logic        estimate_failed;
   logic        estimate_failed_bank;
   logic        estimator_busy;
@@ -214,10 +217,12 @@
   logic [15:0] rotation_phase;
   logic [23:0] rotation_slope;
   logic [15:0] tmcc_advance;
+  logic [1:0][15:0] bank_guard_term;
   logic [15:0][23:0] status_freq;
   logic [15:0][23:0] status_drift;
   logic [15:0][31:0] status_phase;
   logic [15:0] context_tracking_gains;
+  logic [15:0] context_incoherent;
   logic        loops_busy;
 
   // Rotation
@@ -279,7 +284,9 @@
   logic [15:0][31:0] context_threshold;
   logic [15:0][31:0] context_gains;
   logic [4:0]  flags;
-  logic [4:0]  flags_clear;
+  logic        lost_start_flag;
+  logic [3:0]  lost_start_context;
+  logic [5:0]  flags_clear;
   logic [15:0][31:0] status_state;
   logic [31:0] search_status;
   logic [31:0] search_last;
@@ -298,6 +305,8 @@
     .start_request    (start_request),
     .start_context    (start_context),
     .start_carrier    (start_carrier),
+    .lost_start       (lost_start),
+    .lost_context     (lost_context),
     .grant_valid      (grant_valid),
     .grant_bank       (grant_bank),
     .take_valid       (take_valid),
@@ -419,6 +428,7 @@
     .standard_first_carrier (standard_first_carrier),
     .status_phase           (status_phase),
     .tmcc_advance           (tmcc_advance),
+    .bank_guard_term        (bank_guard_term),
     .fit_a                  (fit_a),
     .fit_b                  (fit_b),
     .estimate_valid         (estimate_valid),
@@ -430,6 +440,7 @@
     .estimate_advance_valid (estimate_advance_valid),
     .estimate_tmcc_valid    (estimate_tmcc_valid),
     .estimate_tmcc_bit      (estimate_tmcc_bit),
+    .estimate_incoherent    (estimate_incoherent),
     .estimate_failed        (estimate_failed),
     .estimate_failed_bank   (estimate_failed_bank),
     .estimator_busy         (estimator_busy),
@@ -466,6 +477,7 @@
     .estimate_slope         (estimate_slope),
     .estimate_advance       (estimate_advance),
     .estimate_advance_valid (estimate_advance_valid),
+    .estimate_incoherent    (estimate_incoherent),
     .estimate_failed        (estimate_failed),
     .estimate_failed_bank   (estimate_failed_bank),
     .rotation_valid         (rotation_valid),
@@ -474,6 +486,7 @@
     .rotation_phase         (rotation_phase),
     .rotation_slope         (rotation_slope),
     .tmcc_advance           (tmcc_advance),
+    .bank_guard_term        (bank_guard_term),
     .corr_valid             (corr_valid),
     .corr_context           (corr_context),
     .corr_freq              (corr_freq),
@@ -482,6 +495,7 @@
     .status_drift           (status_drift),
     .status_phase           (status_phase),
     .context_tracking_gains (context_tracking_gains),
+    .context_incoherent     (context_incoherent),
     .loops_busy             (loops_busy)
   );
 
@@ -589,6 +603,8 @@
     .context_threshold       (context_threshold),
     .context_gains           (context_gains),
     .flags                   (flags),
+    .lost_start_flag         (lost_start_flag),
+    .lost_start_context      (lost_start_context),
     .flags_clear             (flags_clear),
     .status_state            (status_state),
     .status_freq             (status_freq),
@@ -606,6 +622,8 @@
     .start_request          (start_request),
     .start_context          (start_context),
     .start_carrier          (start_carrier),
+    .lost_start             (lost_start),
+    .lost_context           (lost_context),
     .grant_valid            (grant_valid),
     .grant_bank             (grant_bank),
     .take_valid             (take_valid),
@@ -630,6 +648,7 @@
     .rotation_bank          (rotation_bank),
     .rotation_context       (rotation_context),
     .context_tracking_gains (context_tracking_gains),
+    .context_incoherent     (context_incoherent),
     .loops_busy             (loops_busy),
     .acquire_valid          (acquire_valid),
     .acquire_context        (acquire_context),
@@ -674,6 +693,8 @@
     .context_threshold      (context_threshold),
     .flags_clear            (flags_clear),
     .flags                  (flags),
+    .lost_start_flag        (lost_start_flag),
+    .lost_start_context     (lost_start_context),
     .status_state           (status_state),
     .search_status          (search_status),
     .search_last            (search_last),
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -5,8 +5,10 @@
 // and is then rotated, while a symbol of a context in acquisition is searched once filled if
 // the search is free and no other context in acquisition ranks above it. An ISDB-Tsb context
 // takes its frame from the TMCC synchronization word in its own decisions, and its searches
-// skip the pilot phases that gave no peak. Each regional gate opens from a copy of the state
-// it needs, registered beside the gate.
+// skip the pilot phases that gave no peak. A match of the word at another count moves a known
+// frame, and a first match that would change the pilot phase sets one, only once the other
+// form matches at the same count a frame later, and such a move restarts the context's loops.
+// Each regional gate opens from a copy of the state it needs, registered beside the gate.
 module sequencer (
   input  logic        clk,
   input  logic        reset_n,
@@ -16,6 +18,8 @@
   input  logic        start_request,
   input  logic [3:0]  start_context,
   input  logic [8:0]  start_carrier,
+  input  logic        lost_start,
+  input  logic [3:0]  lost_context,
   output logic        grant_valid,
   output logic        grant_bank,
   input  logic        take_valid,
@@ -44,6 +48,7 @@
   input  logic        rotation_bank,
   input  logic [3:0]  rotation_context,
   input  logic [15:0] context_tracking_gains,
+  input  logic [15:0] context_incoherent,
   input  logic        loops_busy,
   output logic        acquire_valid,
   output logic [3:0]  acquire_context,
@@ -94,8 +99,10 @@
   input  logic [15:0][31:0] context_threshold,
 
   // Register file
-  input  logic [4:0]  flags_clear,
+  input  logic [5:0]  flags_clear,
   output logic [4:0]  flags,
+  output logic        lost_start_flag,
+  output logic [3:0]  lost_start_context,
   output logic [15:0][31:0] status_state,
   output logic [31:0] search_status,
   output logic [31:0] search_last,
@@ -259,12 +266,57 @@
   logic       grant_abort;
   logic       start_standard;
   logic [7:0] start_position;
+  logic [7:0] start_count;
   logic       start_of_searched_context;
 
   assign grant_abort = grant_valid && !bank_free[grant_bank];
   assign start_standard = context_standard[start_context];
+
+  // Counted runs with no burst open
+  // The input stage sends a counted run from a register at its end, and we register it
+  // again here, so only these registers and local state feed the count below.
+  logic       lost_start_local;
+  logic [3:0] lost_context_local;
+  logic       lost_standard;
+  logic [7:0] lost_position;
+  logic [7:0] lost_position_twice;
+  logic [15:0] start_select;
+  logic [15:0] lost_select;
+  logic       lost_before_start;
+  logic       lost_of_searched_context;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      lost_start_local <= 1'b0;
+      lost_context_local <= '0;
+    end else begin
+      lost_start_local <= lost_start;
+      lost_context_local <= lost_context;
+    end
+  end
+
+  assign lost_standard = context_standard[lost_context_local];
+  assign lost_position = next_position(position[lost_context_local], standard_frame_length[lost_standard]);
+  assign lost_position_twice = next_position(lost_position, standard_frame_length[lost_standard]);
+
+  // A start of the same context in the run's counting cycle came after the run, so it takes
+  // the count after the run's. The start enters only through its own context's enable, which
+  // arrives from the west edge in this cycle, so the run's side is decoded from local registers.
   assign start_position = next_position(position[start_context], standard_frame_length[start_standard]);
+
+  always_comb begin
+    for (int c = 0; c < 16; c++) begin
+      start_select[c] = start_request && start_context == 4'(c);
+      lost_select[c] = lost_start_local && lost_context_local == 4'(c);
+    end
+  end
+
+  assign lost_before_start = |(start_select & lost_select);
+  assign start_count = lost_before_start ? lost_position_twice : start_position;
+
   assign start_of_searched_context = start_request && search_state != SEARCH_IDLE && start_context == search_context;
+  assign lost_of_searched_context = lost_start_local && (search_state == SEARCH_RUN || search_state == SEARCH_APPLY)
+    && lost_context_local == search_context;
 
   // First output carrier of each bank, where the rotator starts reading
   logic [1:0][10:0] bank_read_start;
@@ -404,10 +456,10 @@
           bank_standard[bank] <= start_standard;
           bank_context[bank] <= start_context;
           bank_offset[bank] <= offset[start_context];
-          bank_frame[bank] <= frame_known[start_context] && start_position == 8'd0;
-          bank_count[bank] <= start_position;
-          bank_count_zero[bank] <= acquired[start_context] && start_position == 8'd0;
-          bank_ruled_out[bank] <= start_standard && ruled_out[start_context][start_position[1:0]];
+          bank_frame[bank] <= frame_known[start_context] && start_count == 8'd0;
+          bank_count[bank] <= start_count;
+          bank_count_zero[bank] <= acquired[start_context] && start_count == 8'd0;
+          bank_ruled_out[bank] <= start_standard && ruled_out[start_context][start_count[1:0]];
           bank_first_carrier[bank] <= standard_first_carrier[start_standard];
           bank_last_carrier[bank] <= standard_last_carrier[start_standard];
         end
@@ -438,7 +490,10 @@
       search_start <= 1'b0;
       search_abort <= 1'b0;
 
-      if (start_of_searched_context) begin
+      if (start_of_searched_context && lost_of_searched_context) begin
+        search_position <= next_position(next_position(search_position, result_frame_length), result_frame_length);
+        search_position_before <= next_position(search_position, result_frame_length);
+      end else if (start_of_searched_context || lost_of_searched_context) begin
         search_position <= next_position(search_position, result_frame_length);
         search_position_before <= search_position;
       end
@@ -543,6 +598,21 @@
   // decisions, because the oldest bit of a word is compared once and never shifted again.
   logic [15:0][14:0] tmcc_word;
   logic [15:0][4:0]  tmcc_run;
+  logic [15:0]       candidate_valid;
+  logic [15:0]       candidate_form;
+  logic [15:0][7:0]  candidate_count;
+  logic [15:0]       recounted;
+  logic              decision_sync;
+  logic              decision_form;
+  logic              decision_right;
+  logic              decision_direct;
+  logic              decision_confirmed;
+  logic              frame_restart;
+  logic              sync_seen;
+  logic              sync_clears;
+  logic [3:0]        sync_context;
+  logic              sync_form;
+  logic [7:0]        sync_count;
   logic [3:0]        decision_context;
   logic [15:0]       decision_word;
   logic [4:0]        decision_run;
@@ -560,12 +630,25 @@
   assign decision_context = bank_context[estimate_bank];
   assign decision_word = {tmcc_word[decision_context], estimate_tmcc_bit};
   assign decision_run = tmcc_run[decision_context] == 5'd16 ? 5'd16 : tmcc_run[decision_context] + 5'd1;
-  assign decision_match = estimate_valid && estimate_tmcc_valid && decision_run == 5'd16
-    && (decision_word == 16'h35EE || decision_word == 16'hCA11) && !frame_known[decision_context];
   assign decision_count = bank_count[estimate_bank];
   assign decision_frame_length = standard_frame_length[bank_standard[estimate_bank]];
 
-  assign frame_apply = frame_pending && !(start_request && start_context == frame_context);
+  // A match on count 16 (modulo the frame) confirms a known frame. A first frame that moves the
+  // count by a multiple of 4 keeps the searched pilot phase and is taken at once. Any other
+  // match waits as the context's candidate until the other form matches at the same count.
+  // The two forms differ in their last bit.
+  assign decision_sync = estimate_valid && estimate_tmcc_valid && decision_run == 5'd16
+    && (decision_word == 16'h35EE || decision_word == 16'hCA11);
+  assign decision_form = decision_word[0];
+  assign decision_right = frame_known[decision_context]
+    && (decision_count == 8'd16 || {1'b0, decision_count} + {1'b0, decision_frame_length} == 9'd16);
+  assign decision_direct = !frame_known[decision_context] && decision_count[1:0] == 2'd0;
+  assign decision_confirmed = candidate_valid[decision_context] && candidate_count[decision_context] == decision_count
+    && candidate_form[decision_context] != decision_form;
+  assign decision_match = decision_sync && !decision_right && (decision_direct || decision_confirmed);
+
+  assign frame_apply = frame_pending && !(start_request && start_context == frame_context)
+    && !(lost_start_local && lost_context_local == frame_context);
   assign frame_count_plain = position[frame_context] + frame_shift;
   assign frame_count_wrapped = {2'b00, position[frame_context]} + {frame_shift_wrapped[8], frame_shift_wrapped};
 
@@ -578,11 +661,21 @@
       frame_context <= '0;
       frame_shift <= '0;
       frame_shift_wrapped <= '0;
+      frame_restart <= 1'b0;
+      candidate_valid <= '0;
+      candidate_form <= '0;
+      candidate_count <= '0;
+      sync_seen <= 1'b0;
+      sync_clears <= 1'b0;
+      sync_context <= '0;
+      sync_form <= 1'b0;
+      sync_count <= '0;
     end else begin
       // Word against both forms
       if (decision_match) begin
         frame_pending <= 1'b1;
         frame_context <= decision_context;
+        frame_restart <= !decision_direct;
         if (decision_count > 8'd16) begin
           frame_shift <= 8'd16 - decision_count + decision_frame_length;
           frame_shift_wrapped <= 9'd16 - {1'b0, decision_count};
@@ -594,6 +687,25 @@
         frame_pending <= 1'b0;
       end
 
+      // Candidate match
+      // The outcome is registered and written a cycle later, away from the decision lookups.
+      // A context decides at most once a symbol, so no decision reads a candidate in flight.
+      // A restart in the decision's own cycle drops the write, as it would have cleared it.
+      sync_seen <= decision_sync && !context_restart[decision_context];
+      sync_clears <= decision_right || decision_match;
+      sync_context <= decision_context;
+      sync_form <= decision_form;
+      sync_count <= decision_count;
+      if (sync_seen) begin
+        if (sync_clears) begin
+          candidate_valid[sync_context] <= 1'b0;
+        end else begin
+          candidate_valid[sync_context] <= 1'b1;
+          candidate_form[sync_context] <= sync_form;
+          candidate_count[sync_context] <= sync_count;
+        end
+      end
+
       // Decisions
       if (estimate_valid) begin
         if (estimate_tmcc_valid) begin
@@ -632,6 +744,7 @@
         if (context_restart[context_number]) begin
           tmcc_run[context_number] <= '0;
           ruled_out[context_number] <= '0;
+          candidate_valid[context_number] <= 1'b0;
         end
       end
     end
@@ -651,6 +764,7 @@
       pair_latest <= 1'b0;
       pair_close <= '0;
       pair_gap <= 12'h800;
+      recounted <= '0;
     end else begin
       if (issue_release) begin
         release_pending[issue_context] <= 1'b0;
@@ -662,12 +776,24 @@
       // Symbols counted at their start
       // A burst dropped for want of a bank is still a symbol of its frame, so symbol
       // counts and the pair's timing count every start that asks for a bank, in every state.
-      if (start_request) begin
-        position[start_context] <= start_position;
+      // A counted run with no burst open counts as such a burst, and a start of the run's
+      // context in the same cycle takes both counts.
+      for (int c = 0; c < 16; c++) begin
+        if (start_select[c] && lost_before_start) begin
+          position[c] <= lost_position_twice;
+        end else if (start_select[c]) begin
+          position[c] <= start_position;
+        end else if (lost_select[c]) begin
+          position[c] <= lost_position;
+        end
       end
       if (frame_apply) begin
         position[frame_context] <= frame_count_wrapped[9] ? frame_count_plain : frame_count_wrapped[7:0];
         frame_known[frame_context] <= 1'b1;
+        if (frame_restart) begin
+          acquire_pending[frame_context] <= 1'b1;
+          recounted[frame_context] <= 1'b1;
+        end
       end
       if (start_request && start_context < 4'd2) begin
         pair_latest <= start_context[0];
@@ -723,6 +849,7 @@
           frame_known[context_number] <= 1'b0;
           acquire_pending[context_number] <= 1'b0;
           release_pending[context_number] <= acquired[context_number];
+          recounted[context_number] <= 1'b0;
         end
       end
     end
@@ -742,11 +869,23 @@
     if (!reset_n) begin
       flags <= '0;
     end else begin
-      flags <= flags & ~flags_clear
+      flags <= flags & ~flags_clear[4:0]
         | {search_abandon, estimate_failed, flag_order, flag_no_start, flag_overrun};
     end
   end
 
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      lost_start_flag <= 1'b0;
+      lost_start_context <= '0;
+    end else begin
+      lost_start_flag <= lost_start_flag & ~flags_clear[5] | lost_start_local;
+      if (lost_start_local) begin
+        lost_start_context <= lost_context_local;
+      end
+    end
+  end
+
   // Status words
   // A context reads as tracking once its confirming search is done and the loops have moved
   // to the tracking gains, so a new offset from that search shows state 1 again for a while.
@@ -762,7 +901,10 @@
         position[context_number],
         1'b0,
         offset[context_number],
-        5'd0,
+        2'd0,
+        candidate_valid[context_number],
+        recounted[context_number],
+        context_incoherent[context_number],
         frame_known[context_number],
         tracking_state[context_number],
         acquired[context_number] && !tracking_state[context_number]
