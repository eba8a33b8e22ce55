026: release 2.0, first routed pass
===================================

This is the first layout of release 2.0 from synthesis, on commit 3d737c7
(RTL of commit 668ce89): the slope-copy search, the DRM+ confirmation, the
release 1.2 fault fixes and two rounds of area recovery. It ran ``make
route``, ``make layout`` and ``make signoff THREADS=4`` in the project's
build folder. RTL freeze is declared on this pass.

.. image:: 026_first_route.png

West zone blue, south strip orange, east zone green, the trunk red. The SRAM
band now starts at x 950.

Placement trials
----------------

Two placements of the search branch's netlist (commit 9d66a7c, with the
copies but without the area recovery) came first, in a scratch build
folder. On release 1.3's floorplan only 55% of the east zone's flops stayed
inside it, and the floorplan check failed on that zone and on the south
strip (62%). The correlator had grown from about 126,000 to 293,000 um² of
synthesized cells, while the west zone's units shrank, so the SRAM band
moved 250 um west and the east zone grew from 587 to 837 um wide. The east
zone then kept 80% of its flops, but the worst path was new:

.. code-block:: text

   u_correlator.broadcast_phase[47]$_DFF_P_/D   7.61   9.16   -1.56 (VIOLATED)
     u_sequencer.search_bank/Q -> a22oi (bank select) -> 16-bit subtract

The correlator chose the capture word with the sequencer's ``search_bank``
from the south strip, and the copies put a 16-bit subtract behind that
select. Commit 668ce89 selects with a bank tag that travels with the read,
a local register beside the capture row, and the bench passed unchanged.

First routed pass
-----------------

With the band moved, the placement of commit 3d737c7 ended at -0.220 ns
(2.7% of the period) on ``u_sequencer.frame_shift``, the TMCC decision
compare that release 1.2 added, and repair closed it at the tree. The taps
of the trunk plan are the flop centroids of that placement.

.. code-block:: text

   9_detail_route: 0 router violations, 0 antenna violations
   u_cg_input  370, 770   361, 781   14   0.95   1.113   +0.163   501    ok
   u_cg_corr   2330, 950  2332, 943  7    0.95   1.108   +0.158   2879   ok
   clk_core insertion delay 2.537 ns at u_sequencer.flags[3]$_DFF_PN0_/CLK
   clk_core: 9909 of 11326 flops behind a regional gate, 87.5%
   PASS scan shift through 8 chains of up to 1433 flops
   checks on final.odb: 6 passed, 0 failed
   PASS  slack        36 of 36 items passed, 230 s
   PASS  lvs          13 of 13 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 1187 s
   FAIL  record       16 of 20 items passed, 0 s
           fail synth_cells: 80640, recorded as 73402 (within 1.47e+03)
   SIGNOFF FAIL saloum_sync (not signed off): 29 passed; failed: record
   check-views: 8 passed, 0 failed

Every sign-off check passed except the record, whose figures were still
release 1.1's (run 015). A new revision moves them, so the next run records
its own. The proof of the final netlist exited 0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 024, ECO level)
     - release 2.0, run 026
   * - synthesized cells, registers, cell area
     - 76,257, 12,569, 1,213,859 um² (release 1.3's tree synthesized
       from scratch at the fold)
     - 80,640, 11,461, 1,209,834 um²
   * - setup, hold (sign-off)
     - +0.065 ns, +0.082 ns
     - +0.554 ns, +0.065 ns (shift, fast corner)
   * - clk_core insertion, skew slow and fast
     - 2.686 ns, 0.423 and 0.230 ns
     - 2.537 ns, 0.350 and 0.151 ns
   * - gate arrival against the plan, flops gated
     - -0.063 to +0.059 ns, 89.0%
     - +0.038 to +0.163 ns, 87.5%
   * - placed cells, utilization
     - 89,720, 55.3%
     - 92,132, 53.9%
   * - power, IR drop
     - 24.6 mW, 0.038%
     - 23.7 mW, 0.030%
   * - search, pilot loop
     - 4,180 cycles in 8 passes, 27 cycles
     - 4,195 cycles in 8 passes (524.4 a pass), 27 cycles
   * - coverage, mutants, control mutants
     - 97.5% and 96.1% (release 1.1, run 015), 93.3%, 95.0%
     - 97.4% and 96.0%, 90.0%, 85.0%

Utilization is 1.9 points over the requirement of 52%. The correlator's
own recovery (commit baa9b8a) followed from this figure, after freeze. Two
gates arrive within 0.05 ns of the 0.2 ns tolerance in the project's
trunk check (the lines above), which the next run looks at. The views' own
trunk report, timed with the views' slow SPEF, reads 5 to 10 ps earlier.

Not run here: the kit's extra DRC rules and the release bars.
