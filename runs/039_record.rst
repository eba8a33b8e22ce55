039: release 2.3, record
========================

Run 038's placement with the clock tree built as commit c0dde1e builds it:
every gate's free pins are cut into as many clusters as its fanout leaves
beside the SRAM clusters. ``make signoff THREADS=4 SIGNOFF_ARGS=--record``
redid the clock tree stage and every later stage, the views, the proof of
the final netlist, the project's checks, the sign-off command and the
views' check on commit c0dde1e, and exited 0 after 22 minutes, with 10
more for the layout before it (``make layout``, from the clock tree stage).

.. image:: 039_record.png

West zone blue, south strip orange, east zone green, the trunk red, as in
run 034.

What the run gave
-----------------

.. code-block:: text

   u_cg_rot: 1064 clock pins in clusters of 32 32 166 167 166 166 167 166
   u_cg_reg: 2054 clock pins in clusters of 257 257 257 256 257 257 257 256
   u_cg_pilot: 3533 clock pins in clusters of 32 32 64 681 680 680 681 680
   u_cg_input: 503 clock pins in clusters of 16 16 78 79 78 78 78 78
   u_cg_corr: 2577 clock pins in clusters of 16 16 424 424 424 424 424 423
   Verdict: EQUIVALENT (exit 0)
   clk_core: 11355 clock pins, arrival 2.305 to 2.648 ns, skew 0.343 ns
   clk_core insertion delay 2.648 ns at u_correlator.last_search_passes[1]$_DFFE_PN0P_/CLK
   clk_reg: 136 clock pins, arrival 2.630 to 2.658 ns, skew 0.027 ns
   clk_core: 9722 of 11346 flops behind a regional gate, 85.7%
   94789 cells of 1511535 um2 and SRAMs of 601848 um2 in a core of 3852272 um2: 54.9%
   port registers: 227, the farthest 86.1 um from its pin (cell_out_context[3])
   PASS scan shift through 8 chains of up to 1436 flops
   checks on final.odb: 6 passed, 0 failed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 32 s
           note: the runs took 80 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        36 of 36 items passed, 161 s
   PASS  mutants      2 of 2 items passed, 803 s
           note: survivor 17 (all): rtl/sram_64x64.sv:12: '~write' stuck at 1 at pin A_REN of u_loop_filters.u_loop_state.u_macro
           note: survivor 107 (control): rtl/pilot_estimator.sv:1161: u_pilot_estimator.estimate_valid is never reset
   PASS  lvs          13 of 13 items passed, 925 s
   PASS  drc          3 of 3 items passed, 986 s
   SIGNOFF PASS saloum_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS shift fast hold: worst slack 0.1044 ns, sign-off 0.1044 ns (+0.00%)
   check-views: 8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (run 036)
     - release 2.3 (run 039)
   * - setup, hold (sign-off)
     - +0.179 ns, +0.030 ns
     - +0.311 ns, +0.104 ns
   * - clk_core insertion, skew slow
     - 2.539 ns, 0.267 ns
     - 2.648 ns, 0.343 ns
   * - gate arrival against the plan
     - −0.052 to +0.071 ns
     - −0.067 to +0.055 ns
   * - flops gated
     - 85.7%
     - 85.7%
   * - placed cells, cell area, utilization
     - 94,695, 1,510,034 um², 54.8%
     - 94,789, 1,511,535 um², 54.9%
   * - power, IR drop
     - 28.3 mW, 0.050%
     - 29.6 mW, 0.038%
   * - coverage of lines, branches
     - 97.6%, 96.4%
     - 97.97%, 96.93%
   * - mutants, controls caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - bench runs
     - 62 s
     - 80 s

The smaller clusters took the insertion delay from run 038's 2.786 ns to
2.648 ns, 52 ps inside the target, and hold from +0.030 to +0.104 ns. Skew
at the slow corner rose from 0.267 to 0.343 ns, within 0.6 ns. The bench's
runs took 80 s, where the five release 2.3 cases add about 10% of vector
cycles to the bench of run 036, which took 62 s. Global routing left 18 tracks over the adjusted capacity and
detailed routing no violation.
