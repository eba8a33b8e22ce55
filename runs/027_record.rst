027: release 2.0, record run
============================

This run is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in the
project's build folder on commit 3d2442a: release 2.0's RTL with the
correlator's area recovery (merge commit baa9b8a) and the trunk plan's gate
arrivals at 1.05 ns. It rebuilt synthesis, every layout stage to GDS and
the views, and wrote ``runs/signoff.csv``. It took 36 minutes.

.. image:: 027_record.png

Two things changed after run 026. Run 026 measured 53.9% utilization, so
the correlator's copies now share one last phase a lane, with each turned
copy's correction carried down the pattern delay line, and the hold row of
copies 1 and 2 shifts into the squarer instead of being selected. The
correlator fell from 293,362 to 258,068 um² of synthesized cells and the
block to 1,171,121 um², with the search's results and cycles unchanged.
And run 026's input and correlator gates arrived +0.163 and +0.158 ns
after a plan of 0.95 ns, within 0.05 ns of the tolerance, because their
branches are the longest. The plan is now 1.05 ns for every gate, and the
others are padded up to it.

.. code-block:: text

   u_cg_pilot  pilot and loops            550, 770  543, 765  8   1.05  0.993  -0.057  3413  ok
   u_cg_reg    register and pattern load  1130, 210  1125, 195  16  1.05  1.115  +0.065  2054  ok
   clk_core insertion delay 2.482 ns at u_cordic_vector.tag_end_bank[1]$_DFF_PN0_/CLK
   clk_core: 9605 of 11022 flops behind a regional gate, 87.1%
   PASS scan shift through 8 chains of up to 1395 flops
   checks on final.odb: 6 passed, 0 failed
   PASS  bench        17 of 17 items passed, 74 s
   PASS  slack        36 of 36 items passed, 315 s
   PASS  mutants      2 of 2 items passed, 1169 s
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS saloum_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-views: 8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 024, ECO level)
     - run 026
     - run 027
   * - synthesized cells, cell area
     - 76,257, 1,213,859 um² (the fold, synthesized)
     - 80,640, 1,209,834 um²
     - 77,936, 1,171,121 um²
   * - setup, hold (sign-off)
     - +0.065 ns, +0.082 ns
     - +0.554 ns, +0.065 ns
     - +0.488 ns, +0.052 ns
   * - clk_core insertion, skew slow and fast
     - 2.686 ns, 0.423 and 0.230 ns
     - 2.537 ns, 0.350 and 0.151 ns
     - 2.482 ns, 0.326 and 0.163 ns
   * - gates against the plan (``make check-trunk``)
     - -0.063 to +0.059 ns
     - +0.038 to +0.163 ns
     - -0.057 to +0.065 ns
   * - placed cells, utilization
     - 89,720, 55.3%
     - 92,132, 53.9%
     - 89,087, 52.8%
   * - power, IR drop
     - 24.6 mW, 0.038%
     - 23.7 mW, 0.030%
     - 23.1 mW, 0.037%
   * - coverage lines and branches, mutants, control mutants
     - 93.3% and 95.0% mutants (run 024)
     - 97.4% and 96.0%, 90.0%, 85.0%
     - 97.3% and 96.1%, 93.3%, 90.0%

The hold figure is the shift mode's at the fast corner. The mutants rose
because the case ``rule_copy_drm`` now catches a flipped bit of a copy's
sum and a bank's rejection. Global routing ended with 8 tracks over their
adjusted capacity and detailed routing with no violation.

Utilization stays 0.8 points over the requirement, which is listed in
``signoff/pending`` with what limits it. Not run: the release bars (run
028 runs them on a clean checkout) and the kit's extra DRC rules.
