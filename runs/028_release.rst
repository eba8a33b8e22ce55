028: release 2.0
================

Release 2.0 is commit bf5e393 (tag ``v2.0``). This run is ``make signoff
THREADS=4 SIGNOFF_ARGS=--release`` on a clean clone of that commit beside
the project's own checkout, with an empty build folder and only ``PATH``
and an empty ``HOME`` set (``env -i``). It rebuilt synthesis, every layout
stage to GDS and the views, ran the proof of the final netlist, the
project's checks, the whole sign-off command with the release bars and the
views' check, and exited 0 after 31 minutes.

.. image:: 027_record.png

The picture is run 027's, because this run's final DEF, final netlist and
synthesized netlist are equal byte for byte (``cmp``) to run 027's. The two
GDS files differ in their header dates.

.. code-block:: text

   make equiv-final: equivalence exit code 0
   clk_core insertion delay 2.482 ns at u_cordic_vector.tag_end_bank[1]$_DFF_PN0_/CLK
   clk_core: 9605 of 11022 flops behind a regional gate, 87.1%
   PASS scan shift through 8 chains of up to 1395 flops
   checks on final.odb: 6 passed, 0 failed
   PASS  bench        17 of 17 items passed, 41 s
   PASS  slack        36 of 36 items passed, 242 s
   PASS  mutants      2 of 2 items passed, 862 s
   PASS  rtl          7 of 7 items passed, 1205 s
   PASS  drc          3 of 3 items passed, 1230 s
   PASS  lvs          13 of 13 items passed, 1246 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saloum_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check-views: 8 passed, 0 failed
   exit 0

The record check held every figure of run 027's ``--record`` run. So
release 2.0 is signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 024, ECO level)
     - release 2.0 (run 028)
   * - DRM+ acquisition at a constant timing slope
     - fails above about 0.015 turn a carrier
     - every slope up to 0.04 (bench slope cases)
   * - setup, hold (sign-off)
     - +0.065 ns, +0.082 ns
     - +0.488 ns, +0.052 ns
   * - clk_core insertion, skew slow and fast
     - 2.686 ns, 0.423 and 0.230 ns
     - 2.482 ns, 0.326 and 0.163 ns
   * - gate arrivals against the plan, flops gated
     - -0.063 to +0.059 ns, 89.0%
     - -0.057 to +0.065 ns, 87.1%
   * - placed cells, cell area, utilization
     - 89,720, 1,530,078 um², 55.3%
     - 89,087, 1,430,966 um², 52.8%
   * - power, IR drop
     - 24.6 mW, 0.038%
     - 23.1 mW, 0.037%
   * - search, pilot loop
     - 4,180 cycles in 8 passes, 27 cycles
     - 4,195 cycles in 8 passes, 27 cycles
   * - coverage lines and branches, mutants, control mutants
     - release 1.1's 97.5% and 96.1%; 93.3%, 95.0%
     - 97.3% and 96.1%, 93.3%, 90.0%
   * - the kit's full rule deck
     - 0 markers (run 023)
     - 0 markers (``make full-deck`` on run 027's GDS)

The kit's full rule deck, extra rules included, ran once on the final
layout: ``make full-deck THREADS=4`` on run 027's GDS in the project's
build folder, whose DEF this run rebuilt byte for byte. It took 46
minutes and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2786 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, ... (the kit's)
           note: density was not checked

Not checked: fill and the density rules, which are left to the chip, the
inside of the SRAMs and glitch power. Utilization stays 0.8 points over
the requirement of 52% and is listed in ``signoff/pending``.
