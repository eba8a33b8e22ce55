011: make signoff on a clean checkout, with the sign-off record
===============================================================

This run is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on a clean
clone of commit 365edb7, with ``build/`` linked to an empty folder. It
rebuilt synthesis, every layout stage to GDS and the hand-off views, proved
the routed and ECO'd netlist equal to the RTL, ran the project's checks,
the whole sign-off command and the views' consistency check, and wrote
``runs/signoff.csv``. It took 32 minutes on four layout threads. The
layout is that of run 010, since no input of the layout changed: the two
final DEFs are equal byte for byte (``cmp``), and so is the picture that
the flow draws from them, which is run 010's.

.. image:: 010_final_rtl.png

.. code-block:: text

   make equiv-final: equivalence exit code 0 (scan_en held at 0, scan_out compared off)
   checks on final.odb: 5 passed, 0 failed
   check-views: 8 passed, 0 failed
   OPEN  rtl          4 of 6 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row saloum_sync:record: remove the row
   SIGNOFF FAIL saloum_sync (not signed off): 28 passed; failed: record; open: rtl;
           not applicable: frozen, rebuilt, levels, faults

Every check passed but two. ``record`` failed only because the row that
waited for this file was still pending, and the row is now removed.
``rtl`` stays open on its two ``tool:`` rows, and the equivalence proof of
the final netlist, run by ``make signoff`` itself, stands in for it.

.. list-table:: Main figures (sign-off, and the project's checks)
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, slow / typ / fast (ns)
     - +0.334 / +2.554 / +2.913
   * - hold WNS, func, slow / typ / fast (ns)
     - +0.310 / +0.180 / +0.086
   * - setup / hold WNS, shift, worst corner (ns)
     - +15.921 / +0.086
   * - clk_core insertion, slow (ns)
     - 2.531
   * - clk_core skew, slow / fast (ns)
     - 0.298 / 0.107
   * - clk_reg skew, slow / fast (ns)
     - 0.024 / 0.010
   * - gates against the 0.95 ns plan (ns)
     - input +0.010, pilot −0.108, correlator −0.082, rotator +0.031,
       register +0.038
   * - flops behind a gate
     - 10,922 of 12,069, 90.5%
   * - global-route overflow, router and antenna violations
     - 0, 0, 0
   * - DRC markers, LVS
     - 0, clean (244,415 instances, 85,426 nets, 252 ports)
   * - cells after routing, cell area, utilization
     - 85,048, 1,450,223 um², 53.3%
   * - power on the workload, typical corner
     - 21.43 mW
   * - static IR drop, VDD / VSS
     - 0.030% / 0.037%
   * - coverage, lines / branches
     - 97.4% / 96.0%
   * - mutants, all / control
     - 90% / 85%

Not checked: the kit's extra DRC rules and density, the inside of the
SRAMs, and glitch power (sign-off's activity comes from a run without cell
delays).
