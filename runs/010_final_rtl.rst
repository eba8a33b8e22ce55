010: the final RTL on the frozen outline
========================================

This run took the RTL of commit 7236de9 (the enable copies at the taps and
the TMCC frame start, 73,364 cells and 12,211 registers after synthesis)
through the layout scripts of commit 550cd95, on a copy of the tree, as
``make BUILD_DIR=build PD_NETLIST=build/final_netlist.v THREADS=4 layout
checks`` and a whole ``signoff run signoff/saloum_sync.toml -D build=build
-j 4``. The copy's bench was that of commit c585650 (eleven runs), and the
lock check had no reference outside the copy, so it reads N/A here. The run
decides that the scripts tuned on the pre-freeze netlist (run 009) carry the
final RTL without change.

.. image:: 010_final_rtl.png

The west zone holds the input, pilot and loop logic (blue), the south strip
the register file and sequencer (orange) and the east zone the correlator
and rotator (green), with the SRAM band and its two channels between them
and the trunk in red. The clock trees by region:

.. image:: 010_clock_tree.png

Colours as in run 008: input yellow, pilot cyan, correlator pink, rotator
green, register orange, ungated grey, ``clk_reg`` violet, the trunk white.
The ungated branch grew from 670 to 1,147 flops, because the per-context
TMCC state sits in the sequencer, so the gated share fell from 94.0% to
90.5%.

Global routing reached no overflow after seven extra passes, from 330
tracks after the first rip-up, and detailed routing left no violation. The
ECO stage repaired the last hold misses:

.. code-block:: text

   10_eco: before the ECO: min fast -0.051
   10_eco: 142 new or changed cells, 256 nets routed again
   11_eco_shift: before the ECO: min slow -0.039, min fast -0.066
   11_eco_shift: 197 new or changed cells, 343 nets routed again
   11_eco_shift: 0 router violations, 0 antenna violations after the ECO

Sign-off ended SIGNOFF FAIL with 26 checks passing. ``drc`` failed only on
the pending row of run 006's NW.b1 marker, under which nothing fails any
more, and ``rtl`` stayed open on its ``tool:`` rows (2,598 of 12,157
registers, the pairing of the CORDIC tag arrays). ``record`` had no file.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  lvs          ... top/saloum_sync pass compared 244415 instances, 85426 nets and 252 ports
   FAIL  drc          ... pending/rule/NW.b1 fail nothing fails under the pending row
   PASS  ir           drop/VSS pass 0.03675 % (at most 3), 0.441 mV
   PASS  mutants      all pass 90 % (at least 85), 27 of 30 caught

.. list-table:: Run 009 (pre-freeze netlist) against this run, sign-off and the project's checks
   :header-rows: 1

   * - figure
     - run 009
     - run 010
   * - setup WNS, func slow (ns)
     - +0.230
     - +0.334
   * - hold WNS, fast (ns)
     - +0.087
     - +0.086
   * - recovery / removal (ns)
     - +2.538 / +0.255
     - +1.188 / +0.351
   * - clk_core insertion, slow (ns)
     - 2.512
     - 2.531
   * - clk_core skew, slow / fast (ns)
     - 0.310 / 0.125
     - 0.298 / 0.107
   * - gates against the 0.95 ns plan (ns)
     - −0.095 to +0.039
     - −0.108 to +0.038
   * - flops behind a gate
     - 94.0%
     - 90.5%
   * - cells after routing, utilization
     - 81,072, 51.6%
     - 85,048, 53.3%
   * - power on the workload (mW)
     - 19.59
     - 21.43
   * - static IR drop, worst rail
     - 0.038%
     - 0.037%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

Not checked in this run: the kit's extra DRC rules and density (the
configuration sets ``extra_rules = false``), the inside of the SRAMs, and
the project's equivalence proof of the final netlist (``make
equiv-final``), which was left to the clean run. Utilization stands above
the 52% of the frozen outline because the change after freeze added 513
registers, as the plan expected, and the project's outline check reports
it as measured.

The ``rtl`` rows were tried once more on this RTL: a copy with only the
five CORDIC tag arrays declared packed, synthesized and written as an
unplaced DEF, passes the check, which then reports that nothing fails under
either row.
