019: closing the ECO level
=========================

This run takes the ECO level of release 1.2, on the routed 1.1 database of
run 015, to SIGNOFF PASS, with one project check still open. It covers the layouts made while the causes of run 018's misses
were worked on, each judged at global route and after the first timing
round in the flow's own timing, and the last one, built in the project's
own build folder from the files of commit 3e4f8a9 and judged by the whole
sign-off command with ``--record``, the project's checks and the proof of
the ECO'd netlist against the patched RTL.

.. image:: 019_eco_closed.png

The cells that the patch added are marked. The sequencer's cones sit in the
south-east beside its registers, the input stage's in the west, and the
estimator's and loop filters' north of the pilot channel.

Causes and fixes
----------------

**Timing that reads what sign-off reads.** With sign-off's parasitics of
run 018 read into the flow's own session, the flow read the worst hold
path (``candidate_count[53]`` to ``[61]``) at -0.080 ns where sign-off read
-0.062 ns, so the 0.11 ns gap lay in the flow's extraction. The database
carries a tenth of the technology LEF's via resistance (2 ohm a cut on
Via1 to Via4), and the flow scaled wire resistance by 19% at the corners,
where sign-off keeps it nominal: a long new clock net had 637 ohm in the
flow and 2,104 ohm in sign-off. The flow also timed cells with the kit's
later Liberty, which read the worst setup path 0.21 ns slower than
sign-off's. The ECO rounds and the project's clock checks now take the
LEF's via resistance and scale capacitance alone, and the rounds read the
flow platform's Liberty. On run 018's database the flow then reads hold
3 ps better and setup 58 ps worse than sign-off; the rounds keep 0.02 ns
of hold margin.

**The shift hold miss of run 018.** On ``u_reg_port.host_request`` to
``u_request_sync.stage1`` the launch clock arrives at 1.002 ns in both
runs (fast corner, with the corrected extraction), and the capture clock
at 1.200 ns in run 015 and 1.489 ns in run 018. Run 018 hung new leaf
buffers on ``clknet_1_0_0_clock_ungated_u_cg_reg_output``, which then drove
276 fF, and the synchronizer's leaf below it came 0.29 ns late. With the
new clock branches the 1.1 clock nets take no such load, and the path
meets hold.

**Changed registers by proof.** Every endpoint that the random patterns
pass is proved by ABC, with the leaves as free inputs, and every cut point
is proved too, tried nearest to its endpoints first:

.. code-block:: text

   endpoints compared                        38153
   endpoints changed on the patterns           255
   endpoints changed by the proof alone         62
   changed registers                           317
   new registers                               364
   removed registers                             6
   cells to copy                              3651
   cut points kept (proved)                    475
   cut points at a complement (inverters)      379
     round candidates   nets  proved dropped cells added
         1       1575    786     722      64         180
         2        163     93      64      29          38
         3          6      5       5       0           0

A net cut at a complement in one round was reached again from a cone
dropped in a later round and cut a second time; its inverter then drove
the database net too, and sign-off's structure check found two nets with
drivers that can fight on an earlier layout of this run. The walk now
stops at such nets.

**No patch path across the die in one cycle.** The counted run is held in
the input stage until it ends, registered there and again beside the
sequencer, and a start enters the count only through release 1.1's
per-context write enable. The estimator's turn count is finished beside
its reference registers. A new register that takes its data straight from
another register starts among the registers that it feeds. The patch
stage's report of copied paths that start more than 1 mm from their end
went from 3,439 (run 018's patch with the first cut points found) to 716,
951 and then 72:

.. code-block:: text

   1_patch: 72 of 41634 copied paths start more than 1000.0 um from their endpoint,
     and 10 connections with no copied cell are longer
   u_input_stage.pin_valid   u_input_stage.expected_carrier     9   1169.2
   net net2647               u_sequencer.frame_shift_wrapped    9   1144.1
   net net2647               u_sequencer.frame_shift            8   1138.3

Each of the 72 copies a same-cycle crossing that release 1.1 has too (the
input stage's decision a cycle after the pin registers, ``take_valid`` and
``take_end`` into the sequencer, the TMCC decision compare), so they stay
in ``signoff/pending`` with that reason.

**A clock branch for new flops.** Two new registers joined 1.1 leaves (43
were refused by the 4 ps rule); the others hang on 134 new clock buffers
and 6 pads in 17 chains from new buffers on their regions' top nets. The
pilot region's top net was full, so its branch starts on the 1.1 buffer
below it with the most room.

**1.1 clock wires held.** The router moved the wires of 56 unchanged 1.1
clock nets to make way for the patch, whatever dont_touch or the first-net
order asked. Each route is now a trial that is taken back where it moves a
1.1 clock wire, with those nets fixed in the next trial, and the new cells
are legalized clear of the 1.1 clock wires on Metal2. All 2,249 unchanged
1.1 clock nets keep their wires (``2_route: 0 held clock nets with changed
wires``).

**Repair of the patch's own slow wires.** The copied read mux of
``status_read_stage[4]`` strung weak gates over 130 fF at 2.3 ns slew, and
repair set it apart as out of reach at -3.2 ns. Each round now first
repairs the patch's own nets to a 0.6 ns slew with the 1.1 nets held,
which met it.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - flow's setup and hold after the rounds (ns)
     - what it showed
   * - 1
     - retimed counted run, proofs, nearest cut points, sign-off's
       extraction and Liberty
     - -3.209, +0.079
     - the copied status read mux set apart by repair
   * - 2, 3
     - slew repair of the patch's nets, new clock branches
     - +0.039, +0.080
     - sign-off: setup +0.121, hold +0.086, clocks pass; fanout 9 on the
       pilot region's top net, 300.8 fF on one 1.1 net
   * - 4, 5
     - dont_touch, then first-net order, on 1.1 clock nets; fanout and
       load margins
     - +0.069, +0.069
     - 56 1.1 clock nets still rerouted; 612 sinks over 20 ps (41.6 ps)
   * - trials in a copy
     - fixed 1.1 clock wires; then a spacing rule on them; then routing
       without timing; then trial routes with a weaker top buffer
     - +0.023 to +0.002
     - 7,084, 1,079, 548 and 383 sinks over 20 ps (75, 50, 43, 41 ps)
   * - 6, 7
     - turn count beside the reference registers, start through its own
       enable; far ends of crossings among their loads
     - -0.456, then +0.026
     - reach 951, then 72
   * - 8 (this database)
     - all of the above with held 1.1 clock wires
     - +0.015, +0.070
     - sign-off below

Checks
------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 447 s
   PASS  frozen       7 of 7 items passed, 462 s
   PASS  electrical   19 of 19 items passed, 614 s
   PASS  slack        36 of 36 items passed, 618 s
   PASS  clocks       13 of 13 items passed, 1178 s
   PASS  lvs          13 of 13 items passed, 1232 s
   PASS  rtl          7 of 7 items passed, 1287 s
   PASS  drc          3 of 3 items passed, 1898 s
   PASS  gatesim      24 of 24 items passed, 2179 s
   PASS  ir           2 of 2 items passed, 2288 s
   PASS  mutants      2 of 2 items passed, 2616 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saloum_sync_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. code-block:: text

   make eco-equiv-final: equivalence exit code 0
   clk_core: 12436 clock pins, arrival 2.269 to 2.629 ns, skew 0.361 ns (slow)
   clk_core: 12436 clock pins, arrival 0.998 to 1.192 ns, skew 0.194 ns (fast)
   gates -0.062 to +0.063 ns from plan (check-trunk)
   clk_core: 11066 of 12427 flops behind a regional gate, 89.0%
   PASS reset_known
   PASS scan shift through 8 chains of up to 1571 flops
   FAIL 975 clock pins at the slow corner moved by more than 20 ps,
     u_sequencer.position[121]$_DFFE_PN0P_/CLK by 39.7 ps
   12208 clock pins compared, 6 of the reference removed, 0 moved by more than 20 ps (fast)
   checks on final.odb: 6 passed, 1 failed

The arrival check fails at the slow corner. Every unchanged 1.1 clock net
keeps its wires, and the top buffers of the new branches move their top
nets by 6 ps at most; what remains is coupling from new wires routed
beside 1.1 clock wires (a leaf net gained 10 fF). Three kinds of attempt
at it are in the table above. Sign-off's timing on this database, which
includes that coupling, meets setup and hold at every corner.

.. list-table:: Release 1.1 (run 015), run 018 and this run
   :header-rows: 1

   * - figure
     - run 015 (8b3452e)
     - run 018 (b0db15e)
     - run 019 (3e4f8a9)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (clocks), slack open
     - SIGNOFF PASS
   * - setup WNS, func, slow (ns)
     - +0.446
     - -0.784
     - +0.067
   * - hold, worst of the corners (ns)
     - +0.080
     - -0.090
     - +0.085
   * - clk_core insertion, skew at the slow corner (ns, project check)
     - 2.550, 0.347 (2.619, 0.357 with this run's extraction)
     - 3.090, 0.901
     - 2.629, 0.361
   * - clock slew at the typical corner (ps, sign-off)
     - under 150
     - 287
     - 58
   * - gates against the 0.95 ns plan (ns)
     - -0.094 to +0.026
     - -0.086 to +0.038
     - -0.062 to +0.063 (this run's extraction)
   * - 1.1 clock pins over 20 ps from release 1.1, slow and fast
     - not applicable
     - 3,126 (714 ps) and 733 (381 ps)
     - 975 (39.7 ps) and 0
   * - flops behind a gate
     - 90.5%
     - 89.1%
     - 89.0%
   * - scan chains (flops)
     - 1,525 to 1,526
     - 1,568 to 1,573
     - 1,566 to 1,571
   * - changed and new registers, cells copied
     - not applicable
     - 422 and 371, 5,211
     - 317 and 364, 3,651
   * - cells added, removed, resized, moved; nets rerouted (sign-off)
     - not applicable
     - 7,921, 2,723, 0, 0; 15,108
     - 5,278, 1,246, 0, 0; 9,615
   * - cell area (um2), utilization
     - 1,471,529, 53.8%
     - about 1,542,000, 55.7%
     - 1,530,078, 55.3%
   * - power, IR drop
     - 21.76 mW, 0.034%
     - 24.57 mW, 0.042%
     - 24.61 mW, 0.035%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean

Not run or not checked in this run: the 1.1 level (its database is run
015's), the kit's extra DRC rules and density, and a breakdown of the
final worst sink of the arrival check (the one of a trial layout was broken
down). The trial layouts were built in scratch copies and are not
reproducible from a commit.
