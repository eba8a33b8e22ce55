030: release 2.1, first routed pass
===================================

This is the first layout of release 2.1 from synthesis, on commit d1f39b0:
the mends of review rows 44 to 53 in the sequencer, rotator, pilot
estimator, register file and register port, and the single extraction of
row 54. It ran ``make signoff THREADS=4`` in the project's build folder, on
the same outline, floorplan and trunk plan as release 2.0.

.. image:: 030_first_route.png

West zone blue, south strip orange, east zone green, the trunk red, as in
run 027.

What the run gave
-----------------

Every sign-off check passed except ``record``, which holds the figures of
run 027 and so fails on a new design. The project's checks, the proof of
the final netlist and the views' check passed.

.. code-block:: text

   make equiv-final: equivalence exit code 0
   clk_core insertion delay 2.573 ns at u_correlator.pattern_write_data[0]$_DFF_P_/CLK
   clk_core: 9688 of 11239 flops behind a regional gate, 86.2%
   94551 cells of 1490798 um2 and SRAMs of 601848 um2 in a core of 3852272 um2: 54.3%
   port registers: 227, the farthest 84.5 um from its pin (cell_in_valid)
   PASS scan shift through 8 chains of up to 1422 flops
   checks on final.odb: 6 passed, 0 failed
   PASS  bench        17 of 17 items passed, 23 s
   PASS  slack        36 of 36 items passed, 109 s
   PASS  mutants      2 of 2 items passed, 537 s
   PASS  lvs          13 of 13 items passed, 680 s
   PASS  drc          3 of 3 items passed, 686 s
   FAIL  record       13 of 20 items passed, 0 s
           fail cell_area_um2: 1.4908e+06, recorded as 1.431e+06 (within 2.86e+04)
           fail power_mw: 27.863, recorded as 23.06 (within 0.461)
           fail setup_slack_ns: 0.20259, recorded as 0.48778 (within 0.164)

The worst setup path is the host read of a context register in the
register file (``access_address`` to ``context_read_stage``, +0.203 ns), a
path that the mends did not change. It lost slack because the layout is
fuller: a weak NAND4 of the read select drives 83 fF at 1.49 ns.

Synthesis grew from 1,171,121 um² (run 029, commit 3d2442a) to 1,213,429
um² (``make area`` on commit c111f3d), 33,943 um² of it in the sequencer.
The largest share is the exact count wrap after a lowered ``STD_FRAME``
(the ``position`` group, 28,899 um² against the counts' few registers),
then the early bank release with the last pilot of each list and phase,
and the ranking's waiting and passed-over state. Utilization rose from
52.8% to 54.3% against 52%.

Power is computed from the activity of the bench's ``workload`` run, whose
vectors changed with the new ranking: it now searches 30 of its bursts
where release 2.0's rule searched 24 (``tb/README.rst``), so the
correlator runs a quarter longer in the same time. The power of the two
releases on one workload was not compared.

Repair extraction
-----------------

With the one extraction script, the ECO stage now reads the layout more
pessimistically than sign-off, at every figure:

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - ECO stage (``10_eco``, ``11_eco_shift``)
     - sign-off (final layout)
   * - func setup, slow
     - +0.069
     - +0.203
   * - func hold, fast
     - +0.020
     - +0.056
   * - shift hold, slow
     - +0.081
     - +0.170
   * - shift hold, fast
     - +0.002
     - +0.051

The ECO stage inserted 47 hold buffers. The remaining gap comes from the
cell library, since the layout times with the kit's cell Liberty and
sign-off with the flow platform's copy.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 028)
     - this run
   * - setup, hold (sign-off)
     - +0.488 ns, +0.052 ns
     - +0.203 ns, +0.051 ns
   * - clk_core insertion, skew slow and fast
     - 2.482 ns, 0.326 and 0.163 ns
     - 2.573 ns, 0.315 and 0.157 ns
   * - clk_reg skew
     - 0.053 ns
     - 0.015 ns
   * - gate arrivals against the plan, flops gated
     - -0.057 to +0.065 ns, 87.1%
     - -0.058 to +0.066 ns, 86.2%
   * - placed cells, cell area, utilization
     - 89,087, 1,430,966 um², 52.8%
     - 94,551, 1,490,798 um², 54.3%
   * - power, IR drop
     - 23.1 mW, 0.037%
     - 27.9 mW, 0.038%
   * - global route
     - 8 tracks over the adjusted capacity
     - 12 tracks over the adjusted capacity, all with free tracks
   * - DRC, LVS
     - 0, clean
     - 0, clean

Not run here: the kit's full rule deck (``make full-deck``), and the CI
script. Utilization stays over its target (``signoff/pending``).
