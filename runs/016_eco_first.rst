016: first functional ECO on the routed 1.1 database
====================================================

This run took the first patch set (commit 52032f2) through the ECO stage
on the main checkout, with the routed 1.1 database of run 015 copied into
the build folder (its layout is byte for byte that of runs 014 and 015).
The stage's scripts changed during the run, and each attempt below started
again from the patch stage. The scripts that ended it are those of commit
a7dc4d1.

The patch changed the cones of 237 registers and added 283. The netlist
comparison copied 2,890 cells from the patched synthesis, took 782
existing nets of the same values on 4,096 random patterns as cut points,
and left 957 cells of the replaced cones dead.

.. image:: 016_eco_first.png

The picture is the final layout of the last attempt, with the added cells
marked. The large group in the south-east is the sequencer's new count and
candidate logic.

Placement of the new cells
--------------------------

Each attempt was judged at global route and after the first timing round
(func, slow corner, the flow's own extraction).

.. list-table::
   :header-rows: 1

   * - placement of the new cells
     - global route, gcell edges over the adjusted capacity (tracks)
     - detailed route
     - setup after one round (ns)
   * - mean of every pin of each net (``016_eco_placement_mean.png``)
     - 1,143 (1,739)
     - 100 to 200 violations after 38 passes, stopped
     - not reached
   * - the same, spread by 20 um bins up to 65% of their area
     - 510 (679)
     - 0
     - −10.027
   * - mean of the input drivers, spread by bins
     - 1,026 (1,445)
     - 0
     - −7.465
   * - mean of the input drivers, then the global placer at density 0.7
       with every old cell locked
     - 21 (23)
     - 0
     - −0.987

The mean of every pin strings a chain of cells evenly between its fixed
ends, and the worst path (a carrier comparator of the input stage feeding
the sequencer's counts) ran through 25 levels across 2 mm of the die. The
bins pushed cells of the dense units hundreds of microns away. Placing
each cell at its drivers keeps a cone beside the registers it reads, and
the global placer spreads it by wire length and density. Its timing-driven
mode stopped with an internal error and its repair rewired old nets, so it
is left off.

Timing rounds
-------------

The 1.1 flow's round, run twice, stopped at −0.945 ns with weak cells of the
copied cones driving nets of 0.15 pF. A round with repair at high effort
and 20% of area allowed for 1% of the period closed it, at +0.211 ns setup
and +0.068 ns hold in the functional mode. The floorplan check then failed
on the scan chains, 1,525 to 1,688 flops long against the 5% that it allows,
because each new register had joined the chain of its nearest scan flop. A
register now joins the nearest flop of a chain at most four flops longer
than the shortest (1,557 to 1,562).

Sign-off
--------

``make eco-signoff-level`` and a second sign-off run with its own ``--out``
ran on that database:

.. code-block:: text

   make equiv-final: equivalence exit code 2 (no answer)
   checks on final.odb: 6 passed, 0 failed
   FAIL  frozen       4 of 7 items passed
           fail placement: 136 changes: _064045_ (was 2370.72 378.0 R0, is 2371.2 378.0 R0), ...
           fail clock_tree: 1 changes: clkbuf_leaf_78_clock_ungated_u_cg_corr_output ...
           fail listed: 6 frozen.except names that match no change: split*, wire*, input*, output*, clone* and 1 more
   PASS  slack        36 of 36 items passed
   FAIL  equiv        5 of 6 items passed
           fail registers: 115 of 12491 registers' next states differ from the synthesised netlist:
             u_reg_file.control_read_stage[10], ... and 110 more
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      22 of 24 items passed
   FAIL  rtl          5 of 6 items passed
   SIGNOFF FAIL saloum_sync_eco1 (not signed off): 25 passed; failed: gatesim, equiv, rtl, frozen, goals, record

The sign-off command read the worst setup as +0.446 ns and hold as +0.305 ns
at the slow corner in func, where the flow's own extraction gave +0.211 ns.
Three faults came out of it:

* The timing round's repair had resized old cells and shifted neighbours
  to seat its buffers, so 136 cells of release 1.1 and a leaf buffer of the
  clock tree moved.
* The netlist comparison finds changed registers by random patterns, which
  miss a change that shows only on one sync word, count or address. Of the
  115 registers wrong, most were never seen as changed (``frame_known``,
  ``bank_count``, ``control_read_stage``).
* Three paths of the patch crossed the die in one cycle with 20 to 30
  logic levels, which repair could close only by moving old cells.

Commit c5c578e registers the two crossings at their source and the unwrap's
reference a pilot ahead, and makes the timing rounds keep the old cells.
Run 017 is the next attempt.
