017: the retimed patch on a clean checkout
==========================================

This run is a clean clone of commit c5c578e (with a198dbc, which makes the
netlist comparison wait for the patched synthesis), beside the project's
own checkout, with the routed 1.1 database and its synthesis copied from
run 015's build, which a clean rebuild gives byte for byte (runs 014 and
015). It ran ``make eco-layout``, ``make eco-cases`` and sign-off checks
with their own ``--out``.

The patch now registers the counted run in the input stage and the
sync-word match beside the sequencer, and sums the unwrap's reference a
pilot ahead. It changed the cones of 259 registers and added 371. The
comparison copied 3,396 cells and took 725 existing nets as cut points.

.. code-block:: text

   case lost_start: 1.1 FAIL (expected), patched PASS
   ...
   case gap_in_burst: 1.1 PASS, patched PASS (guard, must pass on both)
   case test_eco.py::test_false_first_match_waits_for_its_confirmation: 1.1 FAIL (expected), patched PASS

Every case of the release failed on the 1.1 RTL and passed on the patch.

No layout picture of this run is committed: run 018 rebuilt the ECO stages
in the same build folder before one was drawn. Its layout differs from run
018's (``018_eco_forced.png``) only in the cones that run 018 copies whole.

Global route ended 144 gcell edges over the adjusted capacity (150 tracks),
where the router still counted free tracks, and detailed routing ended
with no violation. The two functional rounds took setup from −4.959 to
−0.049 and then +0.005 ns in the flow's own timing, and the sign-off
command read +0.184 ns setup and +0.007 ns hold (fast corner) on that
database.

.. code-block:: text

   FAIL  frozen       5 of 7 items passed, 157 s
           fail placement: 32 changes: _064046_ (was 2376.96 366.66 R180, is 2377.44 366.66 R180), ...
           fail listed: 2 frozen.except names that match no change: max_cap*, load_slew*
   FAIL  equiv        5 of 6 items passed, 80 s
           fail registers: 65 of 12579 registers' next states differ from the synthesised netlist:
             u_reg_file.control_read_stage[10], ... and 60 more

Repair still shifted 32 cells of release 1.1 by a site to seat its
buffers, although it may no longer resize them; the rounds now put such
cells back before the new ones are legalized, and the frozen check then
passed 7 of 7 on the same patch. Of the 65 registers that the proof found
wrong, 64 had never been seen as changed by the random patterns
(``bank_count``, ``frame_known``, ``frame_shift``, ``control_read_stage``
and others of the same kind). Their cones are copied whole since commit
1534bf1. Run 018 is that attempt.
