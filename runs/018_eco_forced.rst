018: whole cones of rarely changing registers, and the ECO level's sign-off
============================================================================

This run is the clean clone of run 017, pulled to commit fe37b5a, with the
ECO scripts, settings and frozen table that commit b0db15e then committed
copied in from the project's checkout (the same files, compared after the
commit), and with the routed 1.1 database and its synthesis copied from
run 015's build as before. It ran ``make eco-layout``, then the ECO
level's sign-off with ``--record`` (its own ``--out``), ``make
eco-views``, ``make eco-checks``, ``make eco-equiv-final`` and ``make
eco-check-views``. It is not ``make signoff`` on a fresh clone: the 1.1
level was not rebuilt here, and the session had no time left for the
release bars.

The registers of ``flow/eco_forced.txt`` (the sequencer's frame, bank,
count and acquisition registers and the register file's control read
stage) now have their cones copied down to their leaves. The comparison
copied 5,211 cells for 422 changed and 371 new registers and took 402
existing nets as cut points. The patch stage added 6,085 cells and removed
2,723, moved and resized none of the 1.1 cells, and changed 11,323 nets.

.. image:: 018_eco_forced.png

The added cells are marked. The sequencer's copied cones fill the south
strip east of the band, and the estimator's new unwrap registers sit north
of the pilot channel.

Attempts
--------

Three layouts of this patch ran through the timing rounds, each judged at
global route and after the rounds (func, slow corner, the flow's own
extraction):

.. list-table::
   :header-rows: 1

   * - attempt
     - global route, edges over the adjusted capacity (tracks)
     - setup before and after the rounds (ns)
     - clock
   * - global placer at density 0.7, new clock leaves up to the root
     - 233 (264)
     - −9.467, −1.130
     - gates 0.6 to 0.7 ns late: new leaves hung on trunk nets
   * - the same at density 0.85
     - 478 (597)
     - −10.383 before the rounds; stopped
     - not reached
   * - density 0.7, new leaves at most two levels up, shift round with
       the 1.1 cells held (this database)
     - 232 (266)
     - −9.368, −0.876, −0.906
     - gates −0.086 to +0.038 ns from plan; 76 new registers on leaves
       more than 100 um away

Detailed routing ended with no violation and no antenna violation each
time. Copying the forced cones whole made the sequencer's cones slower than
the 1.1 logic that the cut points had reused in run 017 (+0.184 ns there),
and the paths that fail run from the input stage's ``pin_context`` and
``headless_context`` registers on the west edge to the sequencer's
``position``, ``bank_*`` and ``frame_*`` registers in the south-east. The
rounds hold every 1.1 cell at its size and place, so they can only buffer
and size the new cells, and the second round gained nothing. Where a full
leaf's parent and grandparent were full too, a new register took the
nearest leaf with room, up to 882 um away, which sets the insertion and
skew misses.

Checks
------

.. code-block:: text

   make eco-equiv-final: equivalence exit code 0
   FAIL clk_core skew 0.901 ns at the slow corner, limit 0.6 ns
   FAIL clk_core insertion delay 3.090 ns at u_sequencer.candidate_count[8]$_DFFE_PN0P_/CLK, limit 2.7 ns
   clk_core: 11088 of 12440 flops behind a regional gate, 89.1%
   floorplan and scan checks passed
   PASS reset_known
   PASS scan shift through 8 chains of up to 1573 flops
   checks on final.odb: 5 passed, 1 failed

The project's proof of the ECO'd netlist against the patched RTL passed,
with the patched and the 1.1 synthesis stages as hints and a budget of
1,200 s given on the command line (the Makefile's default is 7,200 s).
The trunk report puts every gate within 0.2 ns of plan.

Sign-off, with ``--record``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 326 s
   PASS  frozen       7 of 7 items passed, 479 s
   OPEN  slack        33 of 36 items passed, 714 s
   PASS  drc          3 of 3 items passed, 2038 s
   PASS  rtl          7 of 7 items passed, 2166 s
   PASS  lvs          13 of 13 items passed, 2190 s
   PASS  ir           2 of 2 items passed, 2204 s
   FAIL  clocks       11 of 13 items passed, 2218 s
           fail slew/func/typ_1p20V_25C: 287 ps (at most 150), u_sequencer.candidate_count[8]$_DFFE_PN0P_/CLK; 125 of 12576 pins over
   PASS  gatesim      24 of 24 items passed, 2467 s
   PASS  mutants      2 of 2 items passed, 2909 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL saloum_sync_eco1 (not signed off): 28 passed; failed: clocks; open: slack

The sign-off command read setup at −0.784 ns (slow, func) and hold at
−0.062 ns (fast, func) and −0.090 ns (fast, shift); the flow's own timing had
read hold 0.11 ns better. The size figures were 7,921 cells added, 2,723
removed, none of the 1.1 cells resized or moved, and 15,108 nets rerouted,
within the goals that ``scripts/eco_frozen.py`` set from the patch stage.
Power is 24.6 mW, IR drop 0.042%, and utilization 55.7%. The slack row was
in ``signoff/pending`` for this run; the clock slew row was added after it,
so the verdict is FAIL here and would be OPEN with the pending list as
committed.

.. list-table:: Release 1.1 (run 015) against the ECO level (this run)
   :header-rows: 1

   * - figure
     - run 015 (8b3452e)
     - run 018 (b0db15e)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (clocks), slack open
   * - setup WNS, func, slow (ns)
     - +0.446
     - −0.784
   * - hold, worst of the corners (ns)
     - +0.080
     - −0.090
   * - clk_core insertion, skew at the slow corner (ns)
     - 2.550, 0.347
     - 3.090, 0.901
   * - gates against the 0.95 ns plan (ns)
     - −0.094 to +0.026
     - −0.086 to +0.038
   * - flops behind a gate
     - 90.5%
     - 89.1%
   * - scan chains (flops)
     - 1,525 to 1,526
     - 1,568 to 1,573
   * - cell area (um2), utilization
     - 1,471,529, 53.8%
     - about 1,542,000, 55.7%
   * - power, IR drop
     - 21.76 mW, 0.034%
     - 24.57 mW, 0.042%
   * - DRC, LVS
     - 0, clean
     - 0, clean

``make eco-check-views`` then passed 6 of 8 parts: the two func timing
parts failed on "sign-off report ... is of this DEF", because the report
of the ECO level lists two final DEFs among its inputs, its own and the
frozen check's start, and the check took both. The fix in ``scripts/check_views.tcl`` takes only the DEF of the level's own
build folder, and the two parts then passed on the same views, so
``check-views`` passes 8 of 8 here. The fixed check was not run on a
report of another DEF.

With ``signoff/pending`` as committed, ``--only slack,clocks`` on the same
build (its own ``--out``) reads both checks as open on their rows:

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 318 s
           fail setup/func/slow_1p08V_125C: -0.78375 ns, u_input_stage.pin_context[1]$_DFF_PN0_/Q
             to u_sequencer.bank_frame[1]$_DFFE_PN0P_/D; 101 of 25444 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.061636 ns, u_sequencer.candidate_count[53] to
             u_sequencer.candidate_count[61]/SCD; 6 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.089896 ns, u_reg_port.host_request to
             u_request_sync.stage1/D; 7 endpoints miss
   OPEN  clocks       11 of 13 items passed, 563 s

The worst shift hold miss is on a 1.1 path into a synchronizer, which the
rounds may not touch since they hold the 1.1 cells; the func one is a new
scan path between two new registers.

Not run or not checked here: ``make signoff`` on a fresh clone (the 1.1
level was not rebuilt, its database being run 015's), the release bars at
the ECO level, the kit's extra DRC rules, and a bench case for the two
conditions that a probe of the 1.2 RTL changed without any case failing.
