022: the ECO route a track clear of the 1.1 clock wires
=======================================================

Run 021 showed that most of release 1.2's late 1.1 clock pins come from the
patch's new wires on the tracks next to held 1.1 clock wires, and the rest
from the new branch's top buffer on the correlator tap's top net and from
one register joined to a 1.1 leaf. This run changes the ECO route so that
the patch's wires keep those tracks free, and closes the timing rounds
behind it. Every layout below was built by ``make eco-layout THREADS=8``
from the commit named, in the project's own build folder, on the routed 1.1
database of commit 28dcb42 (whose 1.1 stages are run 015's), and judged by
``make eco-check-arrivals``; the last one also by the whole sign-off
command with ``--record``.

.. image:: 022_track_clear.png

The picture is the final database with the cells that the patch added
marked (4,838 of them, with the rounds' buffers).

How the route keeps the tracks
------------------------------

Before each ECO route, the nearest legal track on either side of every held
1.1 clock wire on Metal2 to Metal5 is blocked with a routing obstruction
wherever it is still free, and the obstructions are removed again before the
database is written. Existing wires keep their place with spacing around
them. Pins of the nets still to be routed keep 0.6 um of room on Metal2 and
Metal3 for their access. The stage then reports every new wire beside a held
clock wire, and counts those within the room of their own net's pins as
stubs. Nets with such a wire away from their own pins are taken up and
routed again up to twice, when only their own pins keep room. A run over or
under a held clock wire on the next layer longer than 4 um fails the stage.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - layout (commit)
     - change
     - slow corner: pins over 20 ps, worst
     - fast corner
     - flow setup after the rounds (ns)
   * - 019 (release 1.2)
     - none, the reference
     - 975, 39.7 ps
     - 0, 16.3 ps
     - +0.015
   * - 28dcb42
     - one track blocked beside every held clock wire, no new register on
       a 1.1 leaf
     - 403, 84.5 ps
     - 175, 56.9 ps
     - +0.013
   * - beea02a
     - 1.1 clock nets with new or lost pins joined first, without blockages
     - 911, 35.8 ps
     - 0
     - -0.843
   * - cc50d2c
     - two tracks beside nets above the leaves, top buffers at 3 ps
     - 0, 19.8 ps
     - 0
     - -0.991
   * - 01c8fec
     - a round near closure changes a few cells at a time
     - 0, 15.2 ps
     - 0
     - -0.106 (sign-off -0.071)
   * - 7e7a909
     - a third timing round
     - as 01c8fec
     - as 01c8fec
     - -0.106
   * - 5836e21, 841494d
     - 1.1 buffers and inverters on failing paths may be sized; the stage
       fails on an over or under run above 4 um
     - 0, 15.1 ps
     - 0, 6.2 ps
     - +0.013 (sign-off +0.065)

**The router lays a joined clock net anew** (28dcb42). A 1.1 clock net that
gains a pin (a new branch's top buffer) or loses one (a removed register) is
routed again whole. Beside the blocked tracks the register tap's ungated top
net ``clock_ungated_u_cg_reg_output`` came back with 95 wire pieces for 50,
and the 403 sinks below it moved by up to 84.5 ps at both corners. A first
route without obstructions now joins those eight nets as release 1.2 did;
every other wire of that route is taken up again, and the joined nets are
held with the other 1.1 clock nets while the patch's nets are routed beside
blocked tracks.

**The second track and the top buffer** (beea02a). With one free track the
worst sinks were still 35.8 ps late, all 911 below the correlator tap's
ungated tree. The coupling report put 26 to 31 ps of each worst change
above the leaf buffers: the patch's wires on the second track added 27.5 fF
of coupling to ``clknet_0_clock_ungated_u_cg_corr_output`` (163.6 fF in
1.1), and the new branch's buf_8 added 8.2 fF of pin load to the top net.
Clock nets that drive only clock buffers and gates now keep two free tracks
on either side, because their coupling moves every sink below them, and a
top buffer may move the 1.1 buffers on its top net by 3 ps in the estimate
instead of 6, which gives a buf_4 on the correlator and register taps.
That met the bound by 0.2 ps.

**Timing behind the free tracks** (cc50d2c to 841494d). The patch's
sequencer paths came out about 0.17 ns slower on their data side, so the
first round ended 0.15 ns short. The second round's full repair then added
489 buffers around the sequencer, and seating them moved the launching
register ``u_sequencer.lost_context_local[1]`` by 87 um, which left the
round 0.99 ns short. A round that starts within 0.3 ns of closure now
changes a few cells at a time, and the rounds may size 1.1 buffers and
inverters on failing paths, which they had held as if they were clock
repeaters. The path that stayed, ``u_sequencer.acquired[9]`` to
``search_threshold[1]`` (sign-off -0.071 ns), is all 1.1 cells, with an
inv_2 that drives 275 fF. A third round, which acts only if the second
leaves a miss, had nothing to do in the end:

.. code-block:: text

   3_eco: before the ECO: max slow -0.913, limits
   3_eco: 59 cells of release 1.1 on failing paths may be resized (0 resized before, budget 200)
     setup slow  worst  -0.091 ns, total    -0.252 ns, 6 failing endpoints
   4_eco_again: 21 cells of release 1.1 on failing paths may be resized (7 resized before, budget 200)
     setup slow  worst   0.013 ns, total     0.000 ns, 0 failing endpoints
   4_eco_last: before the ECO: no violations

Commit 841494d only turned the over and under run into a failing limit of
4 um, and its final DEF and netlist are equal byte for byte (``cmp``) to
those of 5836e21.

The route's own figures
-----------------------

The route stage's lines for the last layout, at the end of each route:

.. code-block:: text

   clock tracks: 8 1.1 clock nets with new or lost pins joined without blockages, 7527 other nets taken up again
   clock tracks: 101868 tracks beside 2259 1.1 clock nets, 105663 blockages of 724685 um
   clock tracks: 94 nets with wires beside clock wires away from their own pins routed again
   clock tracks: 11 nets with wires beside clock wires away from their own pins routed again
   clock tracks: 182 of 7798 nets with 274 new wires beside held clock wires (212.4 um, 259 of them stubs at their own pins), longest run over or under one 3.08 um, 4 runs over 2.0 um
   2_route: 0 held clock nets with changed wires
   clock tracks: 31 of 1765 nets with 40 new wires beside held clock wires (25.2 um, 37 of them stubs at their own pins), longest run over or under one 2.60 um, 1 runs over 2.0 um
   clock tracks: 1 of 136 nets with 2 new wires beside held clock wires (2.9 um, 1 of them stubs at their own pins), longest run over or under one 0.68 um, 0 runs over 2.0 um

(The limit was 2 um when this layout ran, and is 4 um from commit 841494d.)
So 297 stubs at their own pins and 19 other wires lie beside held clock
wires after the three routes, and the longest run over or under one is
3.08 um. The 19 are not met: each lies in the room of another net's pin, and
two more routes did not move them. A reading of the final DEF against the
1.1 DEF, track by track, finds 112 new wire pieces beside held clock wires,
122 um in all, 76 of them under 1 um and the longest 5.5 um (a rerouted
scan enable net beside a register tap leaf).

What moves the last 15 ps
-------------------------

``make eco-clock-coupling`` on the final database (slow corner) splits the
worst sink, ``u_sequencer.position[121]``, which arrives 15.1 ps later than
in release 1.1 (2.365 to 2.380 ns), and 39.7 ps in run 019:

.. list-table::
   :header-rows: 1

   * - stage
     - change (ps)
     - net capacitance 1.1 to ECO (fF)
   * - clock port to the correlator tap's ungated buffer input
     - -2.0
     - trunk nets within 0.6 fF
   * - ``clock_ungated_u_cg_corr`` (buf_16) and its net, the top net
     - +3.0
     - 52.2 to 56.1, and 3.6 fF of pin load from the new branch's buf_4
   * - ``clkbuf_0_...corr_output`` (buf_16) and its net
     - +5.1
     - 163.6 to 171.6
   * - ``clkbuf_3_1_0_...`` (buf_8) and its net
     - +4.0
     - 24.0 to 27.4
   * - ``clkbuf_5_6__f_...`` (buf_16) and the leaf buffer's input net
     - +2.0
     - 35.0 to 35.9
   * - ``clkbuf_leaf_32_...`` (buf_8) and the leaf net
     - +3.0
     - 34.0 to 38.2
   * - total
     - +15.1
     -

On the 20 worst leaf nets the added capacitance is now 25.3 fF (run 021:
86.4 fF): coupling to the patch's nets +16.2 fF (Metal3 +13.2, Metal5
+12.2, Metal4 +10.4, Metal2 -0.8, and -18.5 fF from patch nets that no
longer run near), coupling to unchanged 1.1 nets -5.3 fF, and the clock
nets' own ground capacitance +14.4 fF, with their wires unchanged. That last
part is the largest on the first tree net (+7.8 fF of ground against +0.9
fF of coupling to patch nets). We read it as new wires crossing the clock
wires on the next layers, each coupling below the extraction's threshold
for a coupling capacitor, which then counts as ground; the report cannot
tell this apart. With the held nets' whole 1.1 parasitics set back, 57% of
the 20 worst changes go away (45% to 65%), and what stays starts at the
top net, which gained the new branch's buf_4 (5.2 ps at the worst sink).

Sign-off of the ECO level
-------------------------

``make eco-signoff THREADS=4 SIGNOFF_ARGS=--record`` on the database of
commit 841494d, with the frozen table of commit a174002:

.. code-block:: text

   make equiv-final: equivalence exit code 0
   clk_core insertion delay 2.686 ns at u_input_stage.remainder_possible$_DFFE_PN0P_/CLK
   clk_core: 12436 clock pins, arrival 2.264 to 2.686 ns, skew 0.423 ns (slow), 0.230 ns (fast)
   clk_reg: 136 clock pins, skew 0.027 ns (slow), 0.017 ns (fast)
   clk_core: 11066 of 12427 flops behind a regional gate, 89.0%
   gates: -0.063 to +0.059 ns against the plan
   PASS scan shift through 8 chains of up to 1571 flops
   12208 clock pins compared, 6 of the reference removed, 0 moved by more than 20 ps   (slow, worst 15.1 ps)
   12208 clock pins compared, 6 of the reference removed, 0 moved by more than 20 ps   (fast, worst 6.2 ps)
   checks on final.odb: 7 passed, 0 failed
   PASS  slack        36 of 36 items passed, 382 s
   FAIL  frozen       6 of 7 items passed, 959 s
           fail listed: 6 frozen.except names that match no change: _073107_, _114169_, fanout11683, load_slew11177, rebuffer6794 and 1 more
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL saloum_sync_eco1 (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record
   check-views: 8 passed, 0 failed

The frozen table listed every release 1.1 cell that the rounds changed, but
the frozen placement holds places, not sizes, so six cells that were only
resized match no change. The table now lists only the three resized cells
that the legalizer seated again (commit 3ccb3eb), and sign-off's frozen
check alone (``--only frozen``, its own output folder) then passed on the
same database:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 187 s
           note: placement: frozen.except allows 1249 changes

Run 024, the release, runs the whole command again with that table.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (runs 019 and 020)
     - run 022
   * - 1.1 clock pins more than 20 ps late, slow corner
     - 975, worst 39.7 ps
     - 0, worst 15.1 ps
   * - the same at the fast corner
     - 0, worst 16.3 ps
     - 0, worst 6.2 ps
   * - new wires beside held 1.1 clock wires
     - not counted (the free tracks did not exist)
     - 316 over three routes, 297 of them stubs at their own pins
   * - setup, hold (sign-off)
     - +0.067 ns, +0.085 ns
     - +0.065 ns, +0.082 ns
   * - clk_core insertion, skew slow and fast
     - 2.629 ns, 0.361 and 0.194 ns
     - 2.686 ns, 0.423 and 0.230 ns
   * - gate arrivals against the plan
     - -0.062 to +0.063 ns
     - -0.063 to +0.059 ns
   * - clk_core flops behind a gate
     - 89.0%
     - 89.0%
   * - cells added, removed, resized, moved; nets rerouted
     - 5,278, 1,246, 0, 0; 9,615
     - 5,300, 1,246, 9, 3; 9,830
   * - power
     - 24.6 mW
     - 24.6 mW
   * - new registers joined to 1.1 leaves
     - 2
     - 0

The insertion delay of 2.686 ns, at a new register of the input stage, is
14 ps inside the 2.7 ns target, and the latest 1.1 flop is unchanged; the
weaker top buffers made the new branches later.

Not run in this run: the kit's extra DRC rules (run 023), CI, and the
sign-off of release 1.1, which did not change. The route's figures on
stubs count a wire within 0.6 um of its own net's pin as a stub, which is
the route's own rule and was not checked against the DEF otherwise.
