Runs
====

One row per run that decided something. Slack is setup at the slow corner
in mode func (ideal clocks before the tree), and hold the worst of the slow
and fast corners; area is standard-cell area. Figures from synthesis are
the synthesis tool's own estimate, and layout figures are the flow's own
reports unless the record gives sign-off's.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - 001
     - synthesis, LANES 16
     - −1.168
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.152
     - `001_lanes.rst`
   * - 002
     - synthesis, LANES 8
     - −1.239
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.083
     - `001_lanes.rst`
   * - 003
     - detailed placement, 2100 x 1050 die
     - −3.528
     - −11.44
     - not run
     - 478 edges (estimate)
     - not run
     - 1.29 with scan
     - `003_trial_die.rst`
   * - 004
     - detailed placement, 2700 x 1350 die
     - −1.195
     - −2.29
     - not run
     - 96 edges (estimate)
     - not run
     - 1.29 with scan
     - `003_trial_die.rst`
   * - 005
     - synthesis after the CORDIC and control fixes
     - +0.181
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.114
     - `001_lanes.rst`
   * - 006
     - routed GDS, 2700 x 1350 die
     - +0.533
     - 0
     - +0.016
     - 155 tracks (global route)
     - 0
     - 1.390
     - `006_routed.rst`
   * - 007
     - detailed placement, 2800 x 1400 die, zones
     - −0.139 (ideal clocks)
     - −0.234
     - not run
     - not run
     - not run
     - 1.35 with scan
     - `007_zones.rst`
   * - 008
     - routed GDS, designed tree
     - +0.506 (sign-off)
     - 0
     - +0.092 (sign-off)
     - 0
     - not run
     - 1.384
     - `008_clock_tree.rst`
   * - 009
     - routed GDS, sign-off timing, layout and decks
     - +0.230 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0
     - 1.387
     - `009_routed.rst`
   * - 010
     - routed GDS of the final RTL, whole sign-off
     - +0.334 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0
     - 1.450
     - `010_final_rtl.rst`
   * - 011
     - make signoff, clean checkout, with the record
     - +0.334 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0
     - 1.450
     - `011_clean.rst`
   * - 012
     - release 1.0: make signoff on a clean checkout, and the release bars
     - +0.334 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0
     - 1.450
     - `012_release.rst`
   * - 013
     - CORDIC tag arrays packed: make signoff on a clean clone, with the
       record; check-views failed
     - +0.270 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 4 over the adjusted capacity, none over the real
     - 0
     - 1.448
     - `013_packed_tags.rst`
   * - 014
     - port registers at their pins: make signoff on a copy of the tree
     - +0.446 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 4 over the adjusted capacity, none over the real
     - 0
     - 1.472
     - `014_port_registers.rst`
   * - 015
     - release 1.1: make signoff on a clean checkout, and the release bars
     - +0.446 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 4 over the adjusted capacity, none over the real
     - 0
     - 1.472
     - `015_release.rst`
   * - 016
     - release 1.2, first functional ECO on the routed 1.1 database:
       placement of the new cells, timing rounds and a sign-off trial
       (frozen, equiv and gatesim failed)
     - +0.446 (sign-off; +0.211 in the flow)
     - 0
     - +0.305 (sign-off, slow)
     - 21 over the adjusted capacity, none over the real
     - 0
     - not measured
     - `016_eco_first.rst`
   * - 017
     - release 1.2, retimed patch on a clean clone: ECO through the
       timing rounds, eco-cases, frozen and equiv checks (65 registers
       wrong)
     - +0.184 (sign-off)
     - 0
     - +0.007 (sign-off, fast)
     - 144 over the adjusted capacity, none over the real
     - 0
     - not measured
     - `017_eco_retimed.rst`
   * - 018
     - release 1.2, whole cones of rarely changing registers: ECO to GDS,
       views and the ECO level's sign-off with the record
     - −0.784 (sign-off)
     - not recorded
     - −0.090 (sign-off)
     - 233 over the adjusted capacity, none over the real
     - 0
     - 1.542
     - `018_eco_forced.rst`
   * - 019
     - release 1.2, closing the ECO level: proofs of changed registers and
       cut points, retimed crossings, new clock branches, held 1.1 clock
       wires; ECO to GDS and the ECO level's sign-off with the record
     - +0.067 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 685 over the adjusted capacity before the incremental route's
       reroute passes
     - 0
     - 1.530
     - `019_eco_closed.rst`
   * - 020
     - release 1.2: make signoff with the release bars on a clean clone of
       6d52be7 (SIGNOFF PASS at both levels; the ECO level's arrival check
       fails)
     - +0.067 (sign-off, ECO level)
     - 0
     - +0.085 (sign-off, ECO level)
     - as run 019
     - 0
     - 1.530
     - `020_release.rst`
   * - 021
     - release 1.2's database rebuilt at commit 6d52be7 with the clock
       coupling report: arrival check and coupling by neighbour and layer;
       two guards fed bad inputs
     - as run 019
     - 0
     - as run 019
     - as run 019
     - 0
     - 1.530
     - `021_coupling_measured.rst`
   * - 022
     - release 1.3, the ECO route a track clear of the 1.1 clock wires:
       seven layouts from commits 28dcb42 to 841494d, the last with the
       ECO level's sign-off and ``--record`` (frozen failed on a table
       error, then passed alone)
     - +0.065 (sign-off)
     - 0
     - +0.082 (sign-off)
     - 667 over the adjusted capacity before the incremental route's
       reroute passes
     - 0
     - 1.530
     - `022_track_clear.rst`
   * - 023
     - the kit's full rule deck, extra rules included, on the final GDS of
       release 1.1 and of the ECO level (sign-off's rule check alone)
     - not timed
     - not timed
     - not timed
     - not run
     - 0 at both levels
     - as runs 015 and 022
     - `023_full_deck.rst`
   * - 024
     - release 1.3: make signoff with the release bars on a clean clone of
       035e39d with an empty build folder (SIGNOFF PASS at both levels,
       every project check passing)
     - +0.065 (sign-off, ECO level; +0.446 at release 1.1)
     - 0
     - +0.082 (sign-off, ECO level; +0.080 at release 1.1)
     - as run 022
     - 0
     - 1.530
     - `024_release.rst`
   * - 025
     - release 1.3 again: make signoff with the release bars on a clean
       clone of 69d9a37 in a bare environment (SIGNOFF PASS at both
       levels, every project check passing, every figure as run 024)
     - +0.065 (sign-off, ECO level; +0.446 at release 1.1)
     - 0
     - +0.082 (sign-off, ECO level; +0.080 at release 1.1)
     - as run 022
     - 0
     - 1.530
     - `025_release_rerun.rst`
   * - 026
     - release 2.0, first routed pass: placement trials that moved the SRAM
       band west, then layout and make signoff on 3d737c7 (every sign-off
       check but the record passes; RTL freeze)
     - +0.554 (sign-off; -0.220 at placement)
     - 0
     - +0.065 (sign-off)
     - 5 tracks over the adjusted capacity
     - 0
     - 1.475
     - `026_first_route.rst`
   * - 027
     - release 2.0: make signoff with --record on 3d2442a after the
       correlator's area recovery and the gate plan at 1.05 ns (SIGNOFF
       PASS, every project check passing)
     - +0.488 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 8 tracks over the adjusted capacity
     - 0
     - 1.431
     - `027_record.rst`
   * - 028
     - release 2.0: make signoff with the release bars on a clean clone of
       bf5e393 with an empty build folder in a bare environment (SIGNOFF
       PASS, every project check passing, every figure as run 027), and
       the kit's full rule deck on the same layout (0 markers)
     - +0.488 (sign-off)
     - 0
     - +0.052 (sign-off)
     - as run 027
     - 0
     - 1.431
     - `028_release.rst`
   * - 029
     - synthesis by unit of release 1.3's folded tree (ccbfec5), the first
       routed RTL (668ce89) and the release RTL (3d2442a), behind the area
       recovery
     - +0.167 / +0.151 / +0.210 (synthesis)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.214 / 1.210 / 1.171 (synthesized)
     - `029_area_by_unit.rst`
   * - 030
     - release 2.1, first routed pass: make signoff on d1f39b0 (every
       sign-off check but record, which holds release 2.0's figures, and
       every project check passing)
     - +0.203 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 12 tracks over the adjusted capacity
     - 0
     - 1.491
     - `030_first_route.rst`
   * - 031
     - release 2.1, record: make signoff with --record on 2eae1f3, run
       030's layout (SIGNOFF PASS, runs/signoff.csv written)
     - +0.203 (sign-off)
     - 0
     - +0.051 (sign-off)
     - as run 030
     - 0
     - 1.491
     - `031_record.rst`
   * - 032
     - release 2.1, release bars: make signoff with --release on a clean
       clone of d5d7508 (SIGNOFF PASS, tag v2.1)
     - +0.203 (sign-off)
     - 0
     - +0.051 (sign-off)
     - as run 030
     - 0
     - 1.491
     - `032_release.rst`
   * - 033
     - release bars on a clean clone of 2bb58b7, the release 2.1 design
       with control 105's case in the sign-off bench (SIGNOFF PASS)
     - +0.203 (sign-off)
     - 0
     - +0.051 (sign-off)
     - as run 030
     - 0
     - 1.491
     - `033_release_bench.rst`
   * - 034
     - release 2.2, first routed pass: make signoff on 0c47f43 (every
       sign-off check but record, which holds release 2.1's figures, and
       every project check passing; one part of the views' check failed on
       its old 2% bar)
     - +0.179 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 8 tracks over the adjusted capacity
     - 0
     - 1.510
     - `034_first_route.rst`
   * - 035
     - release 2.2, record: make signoff with --record on 6403521, run
       034's layout (SIGNOFF PASS, runs/signoff.csv written)
     - +0.179 (sign-off)
     - 0
     - +0.030 (sign-off)
     - as run 034
     - 0
     - 1.510
     - `035_record.rst`
   * - 036
     - release 2.2, release bars: make signoff with --release on a clean
       clone of 6c27c27 (SIGNOFF PASS, tag v2.2)
     - +0.179 (sign-off)
     - 0
     - +0.030 (sign-off)
     - as run 034
     - 0
     - 1.510
     - `036_release.rst`
   * - 037
     - release 2.3, first routed pass: make signoff with --record on
       b38bc94 (SIGNOFF PASS; the project's clock check failed at a
       clk_core insertion delay of 2.808 ns)
     - +0.177 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 17 tracks over the adjusted capacity
     - 0
     - 1.504
     - `037_first_route.rst`
   * - 038
     - release 2.3, layout from the clock tree stage with the tree
       builder's -no_tree_balance (commit 9797901); clock check only
       (insertion delay 2.786 ns)
     - +0.029 (ECO stage)
     - 0
     - +0.016 (ECO stage)
     - 14 tracks over the adjusted capacity
     - 0
     - n/a
     - `038_tree_balance.rst`
   * - 039
     - release 2.3, record: make signoff with --record on c0dde1e, with
       the clock clusters filling each gate's fanout (SIGNOFF PASS, every
       project check passing, runs/signoff.csv written)
     - +0.311 (sign-off)
     - 0
     - +0.104 (sign-off)
     - 18 tracks over the adjusted capacity
     - 0
     - 1.512
     - `039_record.rst`
   * - 040
     - release 2.3, release bars: make signoff with --release on a clean
       clone of 3e058b2 (SIGNOFF PASS, tag v2.3)
     - +0.311 (sign-off)
     - 0
     - +0.104 (sign-off)
     - as run 039
     - 0
     - 1.512
     - `040_release.rst`
