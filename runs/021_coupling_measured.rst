021: release 1.2's clock coupling measured, and two guards seen to fail
=======================================================================

Release 1.2 misses the project's arrival check at the slow corner (975 pins
of release 1.1 more than 20 ps late, worst 39.7 ps, run 019). Before the
ECO route was changed, we rebuilt run 019's database and split the
capacitance that the ECO adds on release 1.1's clock nets by neighbour and
layer, to see how much of each arrival change the patch's wires explain.

The rebuild ran in a clone at release 1.2 (commit 6d52be7) with the clock
coupling report of commit 188f308 (``make eco-clock-coupling``) added, in a
build folder that started with a copy of the routed 1.1 build of commit
28dcb42, whose 1.1 stages are those of run 015 (their content stamps
matched, so no 1.1 layout stage ran). The arrival check gave run 019's
figures exactly, so the database is run 019's.

.. image:: 019_eco_closed.png

The picture is run 019's, whose database this run rebuilt and measured.
The rebuild and the check gave:

.. code-block:: text

   make eco-layout THREADS=4              exit 0, 7 min
   make eco-check-arrivals THREADS=4      exit 2
     12208 clock pins compared, 6 of the reference removed, 975 moved by more than 20 ps
     FAIL 975 clock pins at the slow corner moved by more than 20 ps, u_sequencer.position[121]$_DFFE_PN0P_/CLK by 39.7 ps
     12208 clock pins compared, 6 of the reference removed, 0 moved by more than 20 ps
   make eco-check-parasitics THREADS=4    exit 0
   make eco-clock-coupling THREADS=4      exit 2, FAIL build/chk/slow.spef is missing
   make check-parasitics THREADS=4        exit 0 (release 1.1's SPEF)
   make eco-clock-coupling THREADS=4      exit 0

The first coupling run failed because the target did not extract release
1.1 itself. It now does (commit cc50d2c). The report's own timing runs give
the arrival check's tables within 0.00 ps on both databases. It then times
the ECO database again with two changed copies of its SPEF, in which the
2,257 clock nets that keep their 1.1 wires get back either their 1.1
coupling to the patch's nets or their whole 1.1 parasitics.

The 20 worst leaf nets
----------------------

One leaf net for each of the 20 worst sinks. ``leaf_32 corr`` stands for
``clknet_leaf_32_clock_ungated_u_cg_corr_output``, ``leaf_9 reg`` for
``clknet_leaf_9_clock_ungated_u_cg_reg_output``. Capacitance is in fF at the
slow corner. A neighbour is a new net of the patch, a reconnected 1.1 net
(its pins changed, "reconn."), a rerouted or removed 1.1 net ("moved"), or
an unchanged 1.1 net. The capacitance columns are the change in fF on the
leaf. None of these leaves gained or lost a pin. The last two columns give
the part of the sink's change (ps) that goes away when the coupling to
patch nets, or the whole 1.1 parasitics, are set back on the held nets.

===  ============  ===============================  ====  =====  ======  ======  =======  =======  ======  ========  ===========  ==========
#    leaf net      worst sink                       ps    C 1.1  added   ground  new      reconn.  moved   1.1 nets  patch reset  all reset
===  ============  ===============================  ====  =====  ======  ======  =======  =======  ======  ========  ===========  ==========
1    leaf_32 corr  u_sequencer.position[121]        39.7  34.0   +12.06  -0.07   +17.73   -2.64    -1.95   -1.01     32.3 (81%)   30.2 (76%)
2    leaf_9 reg    u_sequencer.offset[9]            39.6  20.4   +7.43   -1.42   +9.93    +1.33    -0.11   -2.31     41.1 (104%)  29.4 (74%)
3    leaf_4 corr   u_sequencer.acquired[15]         39.1  21.8   +9.33   -1.66   +7.45    +5.97    -0.72   -1.72     38.8 (99%)   29.6 (76%)
4    leaf_6 reg    u_sequencer.acquire_offset[3]    39.0  16.4   +6.80   -0.48   +9.79    -0.05    -0.01   -2.45     39.7 (102%)  28.8 (74%)
5    leaf_7 reg    u_sequencer.offset[1]            38.2  15.8   +6.68   -1.05   +9.46    +0.90    -1.36   -1.26     37.6 (98%)   28.0 (73%)
6    leaf_1 corr   u_sequencer.release_pending[14]  37.6  18.2   +3.36   +0.39   +3.80    +0.51    -0.91   -0.43     35.1 (94%)   28.1 (75%)
7    leaf_11 corr  u_sequencer.offset[103]          37.5  15.2   +7.24   -1.25   +10.89   +0.25    -2.06   -0.59     32.9 (88%)   28.1 (75%)
8    leaf_0 corr   u_sequencer.offset[76]           36.0  15.6   +2.51   +0.59   +4.52    -2.20    -0.15   -0.24     32.9 (91%)   26.6 (74%)
9    leaf_78 corr  u_sequencer.position[63]         35.3  18.1   +4.79   -0.35   +7.89    +0.06    -2.48   -0.33     31.2 (88%)   25.9 (73%)
10   leaf_29 corr  u_sequencer.ruled_out[5]         35.3  19.5   +3.91   -0.23   +6.31    +0.24    -0.57   -1.84     29.6 (84%)   25.9 (73%)
11   leaf_8 reg    u_sequencer.offset[3]            34.5  13.5   +3.82   -0.25   +6.34    -0.50    -0.48   -1.29     33.0 (96%)   24.3 (70%)
12   leaf_5 corr   u_sequencer.ruled_out[33]        34.4  19.4   +2.75   -0.41   +4.14    -0.33    -0.05   -0.60     32.0 (93%)   25.0 (73%)
13   leaf_31 corr  u_sequencer.ruled_out[48]        34.0  14.6   +1.99   +0.90   +1.23    +0.71    -0.46   -0.39     25.3 (74%)   24.6 (72%)
14   leaf_6 corr   u_sequencer.ruled_out[50]        33.8  14.4   +2.25   -1.38   +3.71    +0.26    -0.12   -0.24     32.2 (95%)   24.3 (72%)
15   leaf_33 corr  u_sequencer.bank_frame[0]        33.1  16.9   +1.42   +0.06   +0.96    +0.51    -0.17   +0.07     24.9 (75%)   23.7 (71%)
16   leaf_28 corr  u_sequencer.ruled_out[6]         33.0  17.3   +2.16   -0.42   +1.03    +2.46    -0.21   -0.70     26.0 (79%)   23.5 (71%)
17   leaf_2 corr   u_sequencer.confirmed[13]        33.0  18.7   +1.34   -0.17   +2.42    -0.56    -0.06   -0.29     30.1 (91%)   23.5 (71%)
18   leaf_34 corr  u_sequencer.frame_context[0]     32.9  14.8   +1.04   -0.25   +3.16    +0.99    -2.83   -0.02     25.1 (77%)   23.4 (71%)
19   leaf_13 corr  u_sequencer.offset[89]           32.6  17.8   +3.63   -0.54   +4.93    +0.73    -0.80   -0.68     27.2 (83%)   23.1 (71%)
20   leaf_27 corr  u_sequencer.frame_pending        32.5  23.0   +1.90   +0.93   +6.02    -3.65    -0.40   -1.00     24.1 (74%)   23.0 (71%)
sum                                                       365    +86.41  -7.06   +121.72  +5.00    -15.92  -17.32
===  ============  ===============================  ====  =====  ======  ======  =======  =======  ======  ========  ===========  ==========

The patch's nets add 110.8 fF of coupling to these leaves, 121.7 fF of it
from new nets. Ground capacitance falls by 7.1 fF and coupling to unchanged
1.1 nets by 17.3 fF, because a new wire between a clock wire and an old
neighbour takes over part of that neighbour's coupling. The leaves had
365 fF in release 1.1 and gained 86.4 fF (24%).

By the layer of the patch's wire, the coupling to patch nets is +53.9 fF on
Metal3, +36.2 on Metal4, +18.2 on Metal5 and +17.9 on Metal2, and -15.5 fF
from patch nets that no longer run near the clock wire. The total of each
neighbour is extracted. Its split over layers is the report's estimate,
from a fit of all 875 neighbour pairs (0.112, 0.049 and 0.017 fF/um of run
beside the clock wire at one, two and three tracks, R² 0.89). The largest
single neighbours are new nets routed on the first track beside a leaf:
``net15925`` adds 4.7 fF over 40 um of Metal4 to ``leaf_32 corr``.

With the coupling to patch nets set back, 88% of the 20 worst changes go
away (74% to 104%), and 73% of the changes of all 975 pins (21% to 190%);
six pins stay over 20 ps, worst 22.1 ps. With the held nets' whole 1.1
parasitics back, 73% of the 20 worst changes go away and 63% over all pins.

Other causes
------------

Of the ECO database's 2,407 clock nets, 2,257 keep their 1.1 wires. Ten 1.1
clock nets have new wires, each for a new or lost pin: four top nets that
took a new branch's top buffer, two leaves that new registers joined, and
four pilot leaves that lost removed registers. Two of them matter for the
check:

.. list-table::
   :header-rows: 1

   * - 1.1 clock net
     - change
     - pin load (fF)
     - 1.1 pins below, of them over 20 ps
     - worst below with the held nets set back (ps)
   * - ``clock_ungated_u_cg_corr_output``
     - new top buffer (buf_8) of a branch
     - 16.24 to 24.40
     - 890, 890
     - 9.5
   * - ``clknet_leaf_26_clock_ungated_u_cg_reg_output``
     - joined by the new register ``u_sequencer.candidate_count[0]``
     - 16.76 to 19.55
     - 6, 6
     - 23.4

The buf_8 on the correlator tap's ungated top net, which the patch stage
had put at 4.6 ps, adds 5.4 ps at the input of the first tree buffer and
up to 9.5 ps at the sinks. The join on leaf 26 is the one place where the
coupling does not explain the miss. On the path of
``acquire_pending[11]`` (28.0 ps) the held nets' coupling gives 4.6 ps, the
top buffer on ``clock_ungated_u_cg_reg_output`` 10.5 ps, and the joined
leaf 12.9 ps, where the patch stage had judged the join at 4.0 ps at most.

The worst sink
--------------

``u_sequencer.position[121]$_DFFE_PN0P_/CLK`` arrives 39.7 ps later (2.365
to 2.405 ns). Delays are at the slow corner, each cell's from input to
output pin.

============================================  =======  =======  ======  =================  ================================================
stage                                         1.1 ps   ECO ps   change  net C fF           cause
============================================  =======  =======  ======  =================  ================================================
clock port to ``clock_trunk_east_1`` input      588.6    588.6    +0.0  unchanged          none
``clock_trunk_east_1`` (buf_16)                 129.3    131.1    +1.8                     load of its output net
net ``clock_trunk_east_1_output``                21.5     23.2    +1.7  70.8 to 80.0       new wires beside it on Metal4 (+20.7 fF from new
                                                                                           nets, -10.7 from other patch nets)
``clock_trunk_east_2`` and its net              134.6    137.6    +3.0                     input slew 66 to 71 ps
six balance buffers and nets                    641.8    640.5    -1.3  0.3 to 1.1         the chain recovers part of the slew
``clock_ungated_u_cg_corr`` (buf_16)            160.8    164.1    +3.3                     8.2 fF of new pin load, 5.8 fF of new wire
net ``clock_ungated_u_cg_corr_output``           18.5     20.6    +2.1  52.2 to 58.0       rerouted for the new top buffer
``clkbuf_0_...corr_output`` (buf_16)            173.9    181.2    +7.4                     input slew 58 to 65 ps, 13.1 fF more load
net ``clknet_0_...corr_output``                  23.7     25.0    +1.3  163.6 to 176.7     coupling to patch nets +14.8 (Metal4, Metal5)
``clkbuf_3_1_0_...`` (buf_8) and its net        190.5    196.4    +5.9  24.0 to 28.8       coupling to patch nets +5.3
``clkbuf_5_6__f_...`` (buf_16) and its net      139.1    143.9    +4.8  35.0 to 41.3       coupling to patch nets +6.8 (Metal4)
``clkbuf_leaf_32_...`` (buf_8) and its net      142.8    152.6    +9.7  34.0 to 46.1       coupling to patch nets +13.1, ``net15925`` +4.7
total                                          2365.0   2404.7   +39.7
============================================  =======  =======  ======  =================  ================================================

Of the 39.7 ps, 32.3 ps (81%) goes when the coupling to patch nets is set
back on the held nets and 30.2 ps (76%) when their 1.1 parasitics come back
whole. The 9.5 ps that stay in the second case start at the corr top
buffer. So the fixes that followed (run 022) are: keep the patch's new
wires off the tracks next to the held clock wires, join no new register to
a 1.1 leaf, and weaken the top buffers on the 1.1 top nets.

Two guards seen to fail
-----------------------

Two guards of release 1.2 had never fired. Each was given a bad input in
the same clone and build, with the good input run beside it. A script
outside the repository repeats every step (3 minutes).

**Cut both as it is and at a complement** (``flow/eco_diff.py``). The
comparison stops if a net of the patched netlist is cut both as it is and
at a complement. No input reaches it with the script as committed: a net
enters the complement set only when a round picks a complement for it, and
that round removes it from the pending set at once, or when the leaf pass
moves it out of the leaf set, and the cone walk never puts a net of the
complement set into either set again. The bad case is a copy of the script
with that walk's stop taken out (``or net in inverters`` removed from its
test), on the ECO build's own inputs with the arguments of
``flow/eco1.mk``:

.. code-block:: text

   copy without the walk's stop    exit 1
     eco_diff: nets cut both as they are and at a complement: ['_001467_']
   flow/eco_diff.py as committed   exit 0
     5 proofs in 11 s, 27 s in all

So release 1.2's own netlists reach the guard once the stop is gone:
``_001467_`` is taken as the database net ``_003656_`` and is also driven
by an inverter from the complement of ``net7701``, the fault that run
019's first full sign-off found as two drivers on one net. The committed
script's data is equal byte for byte to the stage's own.

**A path with no kind** (``flow/eco_reach.tcl``). The reach report stops on
a copied path whose kind is neither ``logic`` nor ``wire``. The comparison
always writes one of the two, so only a changed data file reaches it. The
whole patch stage ran as the make rule runs it, from copies of its inputs,
with the first path (into ``u_cordic_vector.tag_end[1]/D``) given no kind
and then the kind ``gates``:

.. code-block:: text

   no kind        exit 1
     .../eco_diff_no_kind.tcl gives no kind of path into {register} {u_cordic_vector.tag_end[1]} {D}
   kind gates     exit 1, the same message, nothing written
   good copy      exit 0
     1_patch: 72 of 41634 copied paths start more than 1000.0 um from their endpoint

With the good copy the reach report, the stage's report, net list, base
table, DEF, netlist and database are equal byte for byte to the stage's
own. The message says "no kind" for an unknown kind too.

Not run: the coupling report at the fast corner, the sign-off command on
this database, other guards of these scripts, and the comparison's guard
on netlists other than release 1.2's.
