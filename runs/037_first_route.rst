037: release 2.3, first routed pass
===================================

This is the first layout of release 2.3 from synthesis, on commit b38bc94:
the mends of review rows 59 and 60 in the sequencer, with the release 2.3
bench cases in the sign-off bench. It ran ``make signoff THREADS=4
SIGNOFF_ARGS=--record`` in the project's build folder, on the same outline,
floorplan and trunk plan as release 2.2, and took 35 minutes, with
``make cases`` sharing the machine.

.. image:: 037_first_route.png

West zone blue, south strip orange, east zone green, the trunk red, as in
run 034. The picture was drawn from this run's final DEF after the run,
since ``make signoff`` does not redraw it.

What the run gave
-----------------

The sign-off command passed every check and wrote ``runs/signoff.csv``.
The proof of the final netlist and the views' check passed, but the
project's clock check failed, so ``make signoff`` failed:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)
   clk_core insertion delay 2.808 ns at u_correlator.cycle_count[0]$_DFFE_PN0P_/CLK
   FAIL clk_core insertion delay 2.808 ns at u_correlator.cycle_count[0]$_DFFE_PN0P_/CLK, limit 2.7 ns
   clk_core: 9722 of 11346 flops behind a regional gate, 85.7%
   95045 cells of 1503978 um2 and SRAMs of 601848 um2 in a core of 3852272 um2: 54.7%
   port registers: 227, the farthest 86.1 um from its pin (cell_out_context[3])
   PASS scan shift through 8 chains of up to 1436 flops
   checks on final.odb: 5 passed, 1 failed
   PASS  bench        17 of 17 items passed, 47 s
   PASS  slack        36 of 36 items passed, 195 s
   PASS  mutants      2 of 2 items passed, 808 s
           note: survivor 17 (all): rtl/sram_64x64.sv:12: '~write' stuck at 1 at pin A_REN of u_loop_filters.u_loop_state.u_macro
           note: survivor 107 (control): rtl/pilot_estimator.sv:1161: u_pilot_estimator.estimate_valid is never reset
   PASS  drc          3 of 3 items passed, 923 s
   PASS  lvs          13 of 13 items passed, 940 s
   SIGNOFF PASS saloum_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-views: 8 passed, 0 failed

Sign-off figures: setup +0.177 ns (func, slow), hold +0.081 ns (shift,
fast), 29.1 mW with an IR drop of 0.036%, 97.97% of lines and 96.93% of
branches covered, 29 of 30 mutants and 19 of 20 controls caught. The
bench's runs took 93 s in all, on a machine that also ran ``make cases``
and a layout.

Why the insertion delay missed
------------------------------

4,474 ``clk_core`` pins arrived later than 2.65 ns, against none in run
034. The subtree under ``clock_cluster_u_cg_corr_2`` had five levels below
its cluster buffer where run 034 had four, and the ungated subtree of
``u_cg_rot`` and ``clock_cluster_u_cg_pilot_6`` had six. The tree builder
said why:

.. code-block:: text

   [INFO CTS-0957] A tree is built to end up to 242 ps later than it could: paths into a later tree would miss hold.
   [INFO CTS-0901]  Latency 827.8 - 838.7 ps, skew 10.9 ps, largest slew at a register 72.9 ps, wire 29596 um

(the ungated ``u_cg_rot`` subtree, 597.5 to 613.3 ps in run 034). Run 034
has no CTS-0957. It ends subtrees late on purpose to spare hold cells,
which the insertion target does not allow, so the tree builder now gets
``-no_tree_balance`` (``tools/README.rst``, commit 9797901) and the layout
was run again from the clock tree stage (run 038).

Repair extraction
-----------------

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - ECO stage (``10_eco``, ``11_eco_shift``)
     - sign-off (final layout)
   * - func setup, slow
     - +0.098
     - +0.177
   * - func hold, fast
     - +0.056
     - +0.093
   * - shift hold, slow
     - +0.103
     - +0.217
   * - shift hold, fast
     - +0.017
     - +0.081
