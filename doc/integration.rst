=================
Integration notes
=================

``saloum_sync`` is the post-FFT synchronizer of the receiver, handed over as
one flat hard block in IHP SG13G2. It abuts the FFT on its west edge and
the equalizer on its east edge, and takes its clocks, resets, register port
and scan from the south. Inside, seven SRAMs form a band down the middle of
the outline, and every signal port is registered right at its pin. The
port behaviour is specified in *Saloum-SYNC interface* and the design in
*Saloum-SYNC specification*. These notes give what the chip needs at the
block's boundary.

Release 2.3
-----------

Release 2.3 mends two faults of release 2.2 at the ports (*Saloum-SYNC
design review*, rows 59 and 60). The ports, outline, supplies, clocks,
modes and register map are those of release 2.2, and the host programs the
block as before. What the chip sees change is this:

* The bank of a burst that is to be searched is searching from the burst's
  end, although its search is armed only at the decision, eight cycles
  later. A start cell in those cycles, or in the decision's own cycle, that
  finds the other bank not free takes that bank. The burst is then not
  searched, and ``FLAGS.search_abandoned`` is set as when a running search
  is abandoned. Release 2.2 dropped such a start with ``FLAGS.overrun``,
  also one of a tracked context.
* Of two bursts that have ended with their search decisions still to come,
  the later one is not searched while the earlier one is to be, and its
  bank is free from its end, so a start after that end takes it and the
  earlier burst's search runs. Release 2.2 held that bank until the later
  burst's decision, and dropped the start.
* When a DRM+ candidate is rejected, every other burst of its context that
  started while it was a candidate is neither rotated nor searched, and
  nothing of it goes east or west. This includes a start in the nine cycles
  before a failed estimate that rejects the candidate while its pilot list
  is written or read again, whose burst release 2.2 could rotate and send
  east. A start between the end of a rejecting run with no burst open and
  the run's count is treated the same way, as in release 2.2
  (*Saloum-SYNC interface*, Acquisition and tracking and Meeting requests).
* While the burst of a candidate's next symbol waits for its estimate, that
  estimate decides the candidate. A later start cell of the context that is
  dropped for want of a bank, or a later counted run of it, no longer
  rejects the candidate. In release 2.2 it did, and the next symbol was
  then still rotated and sent east with the context back in acquisition.
* The access time of the register port, from which a host sizes its
  time-out, includes the wait after ``rst_core_n`` until the core has read
  its pilot lists, 545 ``clk_core`` cycles after the reset ends, as in
  release 2.2 (Register port below).

The layout is built again from synthesis on the outline, floorplan, trunk
plan and pin spans of release 2.2. The ports, the 252 pins, their edges,
layers and spans and the supply pins are unchanged, since no port of the
top module changed. The pins are placed again within their spans from
release 2.3's port registers, however, and 234 of the 250 signal pins
moved, so the chip must take the new LEF. On the south edge ``rst_reg_n``
moved from x 1085.28 to 1566.24 um, ``test_mode`` from 1212 to 1588.32 um,
``rst_core_n`` from 1368.48 to 1723.68 um, ``reg_ack`` from 1340.64 to
1549.92 um, ``reg_req`` from 1396.32 to 1456.8 um, ``reg_we`` from 1419.36
to 1438.56 um and ``scan_en`` from 1434.72 to 1436.64 um.
``reg_addr[11:0]`` now spans x 1501.92 to 1546.08 um, where it spanned
1395.36 to 1462.56 um, and ``scan_out[7:0]`` x 1343.52 to 1404 um, where
it spanned 1405.92 to 1514.4 um. On the west edge ``cell_in_valid`` moved
from y 687.54 to 680.82 um, ``cell_in_start`` from 695.1 to 721.98 um and
``corr_valid`` from 1220.1 to 1222.62 um. On the east edge
``cell_out_valid`` moved from y 685.02 to 717.78 um, ``cell_out_frame``
from 745.5 to 716.1 um and ``cell_out_start`` from 750.54 to 737.1 um, and
``cell_out_context[3:0]`` now spans y 701.82 to 753.06 um, where it spanned
681.66 to 685.86 um. Only the three clock pins, ``scan_in[7:0]`` and five
bits of the data buses (``cell_in_iq[24]``, ``corr_freq[16]``,
``reg_rdata[16]``, ``reg_rdata[26]`` and ``reg_wdata[22]``) kept their
positions. The pin table below gives every port's span in run 039, and the
positions of release 2.2 are those of runs 034 to 036.

The clock tree below the regional gates is built differently (see Clock
trunk). Every gate now fills its fanout of eight with clusters of clock
pins, and the clusters beside those of the SRAMs hold 78 to 681 pins (run
039) where release 2.2's held up to 1,027 (run 036), so their subtrees
stay shallow enough for the insertion target. The tree builder also no longer ends a subtree late
on purpose to spare hold cells, and hold is left to the repair stages of
the layout. The first layouts of release 2.3 missed the 2.7 ns target at
2.808 ns (run 037) and 2.786 ns (run 038), each with a correlator subtree
one level deeper than release 2.2's. The ``clk_core`` insertion delay is
now 2.648 ns at the slow corner (1.163 ns at the fast corner), with a
skew of 0.343 ns (0.157 ns), in run 039. The Liberty models carry the new clock tree
delays, and the integration SDC the new arrival at the port registers.

The chip must take release 2.3's LEF, Liberty models, SDC, chain file and
pin table together, because these figures changed as well (release 2.3 in
run 039, release 2.2 in run 035):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
     - what the chip must do
   * - ``clk_core`` insertion delay, slow corner
     - 2.539 ns
     - 2.648 ns
     - balance its tree to the new Liberty models
   * - ``clk_core`` skew, slow and fast corner
     - 0.267 and 0.118 ns
     - 0.343 and 0.157 ns
     - nothing, since the block's own timing includes it
   * - ``clk_core`` arrival at the port registers, late, slow and fast
     - 2.3630 and 1.0179 ns
     - 2.4342 and 1.0482 ns
     - read the new integration SDC, whose port delays count from it
   * - ``clk_reg`` arrival at the port registers, late, slow and fast
     - 2.5719 and 1.0735 ns
     - 2.6192 and 1.0898 ns
     - the same, on the host side
   * - ``clk_scan`` arrival at the port registers, late, slow and fast
     - 2.5594 and 1.0914 ns
     - 2.6005 and 1.1126 ns
     - the same, in shift
   * - scan chains
     - 8 of 1,434 or 1,435 flops, 11,474 in all
     - 8 of 1,435 or 1,436 flops, 11,481 in all
     - make its scan patterns from the new chain file
   * - worst port slack, slow setup, from the inputs and to the outputs
     - 2.080 and 1.883 ns
     - 1.986 and 1.635 ns
     - nothing while the neighbours meet the budgets, but the block's
       margin beyond them is 0.094 and 0.248 ns smaller

The figures below come from run 039, unless they say otherwise. Run 037
is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on commit b38bc94,
which synthesized release 2.3 and laid it out to GDS on the settings of
release 2.2. Sign-off passed there, but the project's clock check did not.
Run 038 built the clock tree and the later stages again on run 037's
placement with the tree builder's change, and only the clock check timed
it. Run 039 kept run 037's synthesis, floorplan and placement and built
the clock tree and every later stage again on commit c0dde1e (``make
layout``), with the clusters that fill each gate's fanout. ``make signoff
THREADS=4 SIGNOFF_ARGS=--record`` then built the views from its final
database and ran the proof of the final netlist, the project's own checks,
sign-off and the views' check, which all passed. It is not the release's
sign-off (see Limitations). The pin table was made by ``make
integration-pins`` from run 039's final DEF, and every other figure is
read from run 039's sign-off report, check logs and views. The *views
trial* is an earlier rebuild of the flow on the 2,700 x 1,350 um trial
outline, and it is named only for the two findings below that were not
measured again since.

Release 2.2
-----------

Release 2.2 mends faults of release 2.1 at the ports (*Saloum-SYNC design
review*, rows 55 to 58). The ports, outline, supplies, clocks, modes and
register map are those of release 2.1, and the host programs the block as
before. What the chip sees change is this:

* After ``rst_core_n`` the register port holds ``reg_ack`` low until the
  core has read its eight pilot lists, 545 ``clk_core`` cycles after the
  reset ends, and only then performs a pending request. Every list is
  therefore known again before the host can set ``CONTROL.enable``, with no
  list word written again.
* The block knows the last pilot of each list from the list itself, also
  after a core reset. A tracked burst that ends without its last pilot
  therefore frees its bank at its end, and a DRM+ candidate whose next
  burst ends so is rejected at that end, whatever the host has written.
  The only exception is a burst of a list that the host writes while the
  burst arrives, or up to 69 cycles before its start cell. Such a burst
  does both at its failed estimate, nine cycles after its end
  (*Saloum-SYNC interface*, Meeting requests).
* A burst whose bank a start cell took before its search decision is not
  searched, but it still leaves its rank marks. Its context is waiting,
  and passed over too when the burst is refused for rank.
* A count-0 symbol whose estimate fails frees its bank as any failed
  estimate does, at its end when it misses its last pilot, and the bank
  then stays free until a start cell takes it. A start in the cycles after
  such a symbol is therefore no longer dropped with ``FLAGS.overrun``.
* A symbol that starts behind a failed estimate of its own context takes
  the loop state from before the failed symbol, in whichever cycle its
  start reaches the loops. Release 2.1 could leave such a symbol without an
  update and never rotated, with its bank held until ``rst_core_n``.

The layout is built again from synthesis on the outline, floorplan, trunk
plan and flow settings of release 2.1. The ports, the 252 pins, their
edges, layers and spans are unchanged, since no port of the top module
changed. The pins are placed again within their spans from release 2.2's
port registers, however, so most of them moved. On the south edge
``rst_reg_n`` moved from x 1706.4 to 1085.28 um, ``test_mode`` from
1607.52 to 1212 um, ``rst_core_n`` from 1697.76 to 1368.48 um and
``reg_ack`` from 1549.92 to 1340.64 um, and ``scan_out[7:0]`` now spans
x 1405.92 to 1514.4 um. On the east edge ``cell_out_valid`` moved from
y 742.98 to 685.02 um. The three clock pins and ``corr_valid`` kept their
positions, and ``scan_in[7:0]`` and ``corr_context[3:0]`` their spans.
The chip must take release 2.2's LEF, Liberty models, SDC, chain file and
pin table together, because these figures changed as well (release 2.2 in
run 035, release 2.1 in run 032):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
     - what the chip must do
   * - ``clk_core`` insertion delay, slow corner
     - 2.573 ns
     - 2.539 ns
     - balance its tree to the new Liberty models
   * - ``clk_core`` arrival at the port registers, late, slow and fast
     - 2.3962 and 1.0306 ns
     - 2.3630 and 1.0179 ns
     - read the new integration SDC, whose port delays count from it
   * - ``clk_reg`` arrival at the port registers, late, slow and fast
     - 2.4552 and 1.0291 ns
     - 2.5719 and 1.0735 ns
     - the same, on the host side
   * - ``clk_scan`` arrival at the port registers, late, slow and fast
     - 2.5424 and 1.0889 ns
     - 2.5594 and 1.0914 ns
     - the same, in shift
   * - scan chains
     - 8 of 1,421 or 1,422 flops, 11,374 in all
     - 8 of 1,434 or 1,435 flops, 11,474 in all
     - make its scan patterns from the new chain file
   * - worst port slack, slow setup, from the inputs and to the outputs
     - 1.734 and 1.864 ns
     - 2.080 and 1.883 ns
     - nothing, since the block's margin beyond the budgets grew by 0.346
       and 0.019 ns

Release 2.2's figures come from run 035, ``make signoff THREADS=4
SIGNOFF_ARGS=--record`` on commit 6403521, which kept the layout, views
and netlist of run 034 and ran the project's checks, sign-off and the
views' check again, all passing. Run 034 is ``make signoff THREADS=4`` on
commit 0c47f43, which rebuilt synthesis and the layout to GDS from an
empty build folder. It failed only sign-off's record, which still held
release 2.1's figures, and one part of the views' check, whose bar for
slacks near zero was then widened (see Hand-off views).

Release 2.2 is commit 6c27c27 (tag ``v2.2``). Run 036, ``make signoff
THREADS=4 SIGNOFF_ARGS=--release`` on a clean clone of that commit, rebuilt
it to GDS with a final DEF and netlist equal to run 034's byte for byte,
ended with SIGNOFF PASS, and the views' check passed on its views.

Release 2.1
-----------

Release 2.1 mends faults of release 2.0 at the ports, with the same
outline, ports, supplies, clocks, modes and register map. The host
programs the block as before. What the chip sees change is this:

* A burst is refused its search for rank only while a context that ranks
  above its own is waiting, after a burst of its own went unsearched, and
  its own context has not been passed over. No context's burst is refused
  twice in a row, so a tuner without a station, or one that never
  acquires, holds back no other context. Contexts 0 and 1 still rank first
  when they have a burst to search. An ISDB-Tsb burst of a ruled-out pilot
  phase is judged at its end and leaves its context not waiting.
* A burst's end hands its bank on in the cycle in which the end is in the
  west input register, so a start cell that cuts a burst, or comes a few
  cycles after it, no longer abandons a running search. A tracked burst
  that misses its last pilot frees its bank at its end rather than at its
  failed estimate (for bursts of 1 to 8 cells see *Saloum-SYNC design
  review*, row 45). A rotation of one carrier frees its bank.
* A DRM+ candidate whose next burst ends without its last pilot is
  rejected at that end, so the burst after it is one of a context in
  acquisition and is searched under the usual rules. Release 2.1 did both
  at the end only while it knew the list's last pilot from the host's
  write of the flagged entry. Release 2.2 drops that condition (see
  Release 2.2).
* The second search of an acquired context waits for a count-0 symbol whose
  estimate completes, and a count above a lowered ``STD_FRAME`` returns
  into the frame at the next symbol.
* The frame of a DRM+ pair partner comes from its burst that started less
  than 2,048 cycles from the searched burst.
* A start of contexts 2 to 15 in the cycle of its search result is tracked
  at the new offset.
* ``reg_ack`` stays low for the whole core reset, and a request that the
  core performed before the reset is performed again after it, so a read
  met by ``rst_core_n`` returns the register's value after the reset.

The layout is built again from synthesis, and its repair now extracts the
routed wires by sign-off's rules. The ports, the 252 pins, their edges,
layers and spans are those of release 2.0, since no port of the top module
changed. The pins, however, are placed again within their spans from
release 2.1's port registers, so most of them moved. For example
``rst_reg_n`` moved from x 1564.32 to 1706.4 um, ``rst_core_n`` from
1596.96 to 1697.76 um, ``reg_ack`` from 1449.12 to 1549.92 um and
``scan_out[7:0]`` now spans x 1020 to 1448.16 um. The three clock pins,
``corr_valid`` and ``cell_out_start`` kept their positions, and
``scan_in[7:0]`` and ``corr_context[3:0]`` their spans. The chip must take
release 2.1's LEF, Liberty models, SDC, chain file and pin table together,
because these figures changed as well (release 2.1 in run 032, release 2.0
in run 027):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
     - what the chip must do
   * - ``clk_core`` insertion delay, slow corner
     - 2.482 ns
     - 2.573 ns
     - balance its tree to the new Liberty models
   * - ``clk_core`` arrival at the port registers, late, slow and fast
     - 2.2783 and 0.9899 ns
     - 2.3962 and 1.0306 ns
     - read the new integration SDC, whose port delays count from it
   * - ``clk_scan`` arrival at the port registers, late, slow and fast
     - 2.4163 and 1.0451 ns
     - 2.5424 and 1.0889 ns
     - the same, in shift
   * - scan chains
     - 8 of 1,394 or 1,395 flops, 11,157 in all
     - 8 of 1,421 or 1,422 flops, 11,374 in all
     - make its scan patterns from the new chain file
   * - worst port slack, slow setup, from the inputs and to the outputs
     - 1.913 and 2.110 ns
     - 1.734 and 1.864 ns
     - nothing while the neighbours meet the budgets, but the block's
       margin beyond them is 0.179 and 0.246 ns smaller

Release 2.1 is commit d5d7508 (tag ``v2.1``). Run 032, ``make signoff
THREADS=4 SIGNOFF_ARGS=--release`` on a clean clone of that commit, rebuilt
it to GDS and ended with SIGNOFF PASS, and the views' check passed on its
views.

Release 2.0
-----------

Release 2.0 is a new RTL revision, built from synthesis on the same outline
with the same ports, supplies, clocks, modes and register map. The
outline, the pin edges, layers and spans and the scan ports and their order
are as in release 1.3, but the pins are placed again within their spans
from release 2.0's port registers, so the chip took a new LEF and pin
table with release 2.0 (run 027). What the chip sees change in function is this:

* The host programs new search thresholds (``CTX_THRESHOLD``): 1,300,000
  for DRM+ and 2,150,000 for ISDB-Tsb, against release 1.3's 1,500,000 and
  2,000,000. The searches now try three slope copies, and the values keep
  a false frame start per search no more likely than in release 1.3.
* A DRM+ peak makes a candidate, which the context's next symbol confirms
  or rejects. ``CTX_STATE[1:0]`` reads 3 while a candidate waits, nothing of
  that context goes east or west before the confirmation, and a DRM+ context
  therefore acquires one symbol later than in release 1.3.
  ``SEARCH_LAST[30:29]`` gives the slope copy of the best power.
* Reads of ``CTX_FREQ``, ``CTX_DRIFT`` and ``CTX_PHASE`` come from the
  loop-state store and wait for a cycle without a loop update, up to 30
  more ``clk_core`` cycles, as pattern reads already do. The register
  port's four-phase handshake absorbs the wait.
* ``cell_out_context`` and ``cell_out_carrier`` hold the last cell's values
  while ``cell_out_valid`` is low.
* The release 1.2 faults that release 1.3 kept are fixed (*Saloum-SYNC
  design review*, rows 36 to 38 and 42).

Inside, the SRAM band moved 250 um west, the zones and the trunk taps
followed, and every view is built again from release 2.0's final database
by ``make views``. The timing models, the arrival views and the chains
view therefore differ from release 1.3's, and the chip takes the views and
the SDC of release 2.0 together. The eight chains hold 1,394 or 1,395 flops each (run 027).
Release 1.3 stays buildable from its own commit (tag ``v1.3``), whose
``make eco-views`` builds its views.

Fill and the kit's density rules are left to the chip. The block's GDS
holds no metal or active fill, and the sign-off command's rule check does
not judge density; the chip's fill must keep out of nothing in the block
but its SRAMs, which the kit's views cover. With that exception, the kit's
full rule deck, extra rules included, found no marker on release 2.0's
final GDS (``make full-deck`` on run 027's GDS, whose layout run 028
rebuilt byte for byte), as on release 1.1 and the ECO level (run 023).
For release 2.1 it found no marker on the GDS of run 030, the first
layout of the same design files (``make full-deck`` at commit 54f1081, see
the record of run 031). For release 2.2 it found no marker on the GDS of
runs 034 and 035 (``make full-deck`` at commit b0834e8, 56 minutes), which
differs from run 036's only in the header dates (see the record of run
036). Run 036 also judged its own GDS with sign-off's rule check, which
leaves the extra rules out at this size, and found no marker. For release
2.3 it found no marker on the GDS of run 039 (``make full-deck`` at commit
38f422e, 120 minutes), which differs from run 040's only in the header
dates (see the record of run 040). Run 039 judged its own GDS with
sign-off's rule check alone, extra rules left out, and found no marker from
590 rules, and so did run 040.


Hand-off views
--------------

``make views`` builds every view from the final database into
``build/pd/views/``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``saloum_sync.gds``
     - the routed block merged with the kit's cell and SRAM layouts, top
       cell ``saloum_sync``
   * - ``saloum_sync.lef``
     - abstract with size and site, every pin as the DEF places it with
       its antenna areas, and obstructions (see Outline and pins)
   * - ``saloum_sync_slow.lib``, ``saloum_sync_fast.lib``
     - timing models of the functional mode at 1.08 V and 125 °C, and at
       1.32 V and −40 °C (−55 °C for the SRAMs), each written in a session
       of its own
   * - ``saloum_sync.v``
     - the netlist after scan insertion, without fill cells
   * - ``saloum_sync_chains.txt``
     - the order of every scan chain (see Scan)
   * - ``saloum_sync_slow.spef``, ``saloum_sync_fast.spef``
     - parasitics of the routed block at the two corners
   * - ``saloum_sync_func.sdc``, ``saloum_sync_shift.sdc``
     - constraints of the two modes for integration (see Port budgets)
   * - ``trunk_plan.rst``, ``trunk_report.rst``
     - the clock trunk plan, and planned against measured arrival at the
       five regional gates

The timing views are made with the cell Liberty of the OpenROAD flow
platform (release 0.1.3 of the kit's cells), because that is what sign-off
reads. On the views trial the kit's own release 0.1.4 timed the block
0.12 ns worse at the slow corner. That comparison was not repeated on
any later run, and the chip should time the block with the same release as
sign-off.
The SPEF views are extracted by OpenROAD with the kit's nominal rules,
with the resistance as extracted and the capacitance 12% up at the slow
corner and 12% down at the fast corner, as sign-off extracts them.

``make check-views`` holds the views to each other and to sign-off. It
compares the LEF with the DEF (size, site, every pin's direction, layer and
shapes, the antenna areas of every signal pin, and the obstructions), the
GDS with the DEF (top cell, outline and the seven SRAMs), and each Liberty
model's pins with the netlist's ports.
It then times the netlist with its SPEF and the integration constraints in
a fresh OpenROAD session for each mode and corner. The worst setup and hold
slack must lie within 2% of the sign-off report of the same DEF
(``VIEWS_SIGNOFF_REPORT``, by default that of ``make signoff``), or within
2 ps where that is more, because two sessions' readings of the same wires
differ by about 1 ps. No endpoint may be left without a timed path. Last,
each Liberty model is timed in a wrapper with the functional constraints,
and its worst port slack must be non-negative and within 10 ps of the flat
netlist's. In run 039 all eight parts pass. The worst setup slacks timed
on the views agree with sign-off's (see Timing margins) to within 0.1 ps
in every mode and corner, and the worst hold slacks to within 0.3 ps, at
most 0.12% (the shift mode's hold at the slow corner, 0.2828 ns on the
views and 0.2825 ns in sign-off). The 2 ps bar dates from release 2.2,
whose check in run 034 failed on 2% alone, with the shift mode's hold
slack at the fast corner 0.0309 ns on the views and 0.0298 ns in sign-off,
3.7% apart. The Liberty models' port slacks lie within 3.9 ps of the flat
netlist's (run 039), the most on the setup slack to the outputs at the
slow corner. In run 013, before the port registers sat at their pins, the
fast model part failed: a 1.15 mm input port net made the model's worst
hold from the inputs 16.5 ps more optimistic than the flat netlist's.

Note that the check compares worst slacks only. On the views trial a fast
SPEF with its capacitance scaled by 0.70 in place of 0.88 still stayed
within 2% of sign-off, and only the model part of the check failed on it.


Outline and pins
----------------

The outline is a 2:1 rectangle, long east to west, frozen at 2,800 x
1,400 um. In run 039 it holds 94,789 standard cells of 1,511,535 um² and
the seven SRAMs of 601,848 um² in a core of 3,852,272 um², a utilization
of 54.9% (the project's outline check). The outline was fixed at 52%, and
release 2.0's slope copies and the mends of releases 2.1 to 2.3, less the
area recovered since, make up the difference. The block routes signals on Metal1 to Metal5 and uses
TopMetal1 and TopMetal2 for its grid. Its LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole
outline, with the pins cut out at their layer's spacing, so the chip routes
nothing over the block on those layers. TopMetal2 carries only the supply
straps and is left open. The LEF also names the core site ``CoreSite``,
because a macro without a site can stop the chip's detailed placer on
hybrid rows.

Each signal pin of the LEF carries the antenna areas of its net inside the
block, as the layout tool's abstract writer gives them: the gate area
behind each input and the diffusion area of the driver behind each output,
with the block's own metal and cut areas on that net and its largest
cumulative ratio. The chip's antenna check and repair see the block's
gates and drivers only through these. ``make check-views`` fails if a
signal pin lacks its gate area (input) or diffusion area (output). On the
views of run 039, all 108 inputs and 142 outputs carry them.

Every signal pin lies on the outline's edge, on Metal3 on the west and east
edges and on Metal2 on the south edge. The cell input and the corrected
cells face each other across the block, the corrections leave the west
edge near its north end, and the clocks enter near the centre of the south
edge. The register of each ``cell_in_*``, ``corr_*``, ``cell_out_*`` and
``reg_*`` port sits in a region along its group's span of the edge, and
the pins are placed within their spans once the registers have their
places, so each faces its register and the bits of a bus are not in index
order. The LEF gives every pin. In run 039 the farthest of the 227 port
registers (``cell_out_context[3]``) lies 86.1 um from its pin, measured
from the pin's centre to the flop's farthest corner, and the project's
floorplan check allows 100 um. The scan ports, ``scan_en``, ``test_mode``
and the resets lead to the chains, the scan enable tree and the
synchronizers, which are placed by their logic, and the two copies of
``cell_in_valid`` at the input and pilot gate taps are registered away
from the pin by design.

.. pin table begin

.. Generated by flow/views.tcl: edit the generator, not the table.

This table is generated by ``make integration-pins`` from the final DEF of run 039 (commit c0dde1e).
Positions are pin centres on its 2800 x 1400 um outline, from the south-west corner.

========================= ========= ===== ===== ====== ====================
port                      direction width edge  layer  position (um)
========================= ========= ===== ===== ====== ====================
``cell_in_valid``         input     1     west  Metal3 y 680.82
``cell_in_context[3:0]``  input     4     west  Metal3 y 681.66 to 687.54
``cell_in_carrier[8:0]``  input     9     west  Metal3 y 682.5 to 716.1
``cell_in_iq[31:0]``      input     32    west  Metal3 y 693.42 to 764.82
``cell_in_start``         input     1     west  Metal3 y 721.98
``corr_context[3:0]``     output    4     west  Metal3 y 1220.1 to 1223.46
``corr_valid``            output    1     west  Metal3 y 1222.62
``corr_drift[23:0]``      output    24    west  Metal3 y 1231.86 to 1324.26
``corr_freq[23:0]``       output    24    west  Metal3 y 1246.98 to 1320.9
``scan_in[7:0]``          input     8     south Metal2 x 950.88 to 957.6
``reg_rdata[31:0]``       output    32    south Metal2 x 1250.4 to 1384.8
``scan_out[7:0]``         output    8     south Metal2 x 1343.52 to 1404
``reg_wdata[31:0]``       input     32    south Metal2 x 1381.92 to 1520.16
``clk_core``              input     1     south Metal2 x 1390.08
``clk_reg``               input     1     south Metal2 x 1400.16
``clk_scan``              input     1     south Metal2 x 1410.24
``scan_en``               input     1     south Metal2 x 1436.64
``reg_we``                input     1     south Metal2 x 1438.56
``reg_req``               input     1     south Metal2 x 1456.8
``reg_addr[11:0]``        input     12    south Metal2 x 1501.92 to 1546.08
``reg_ack``               output    1     south Metal2 x 1549.92
``rst_reg_n``             input     1     south Metal2 x 1566.24
``test_mode``             input     1     south Metal2 x 1588.32
``rst_core_n``            input     1     south Metal2 x 1723.68
``cell_out_iq[31:0]``     output    32    east  Metal3 y 680.82 to 763.98
``cell_out_context[3:0]`` output    4     east  Metal3 y 701.82 to 753.06
``cell_out_frame``        output    1     east  Metal3 y 716.1
``cell_out_carrier[8:0]`` output    9     east  Metal3 y 716.94 to 745.5
``cell_out_valid``        output    1     east  Metal3 y 717.78
``cell_out_start``        output    1     east  Metal3 y 737.1
========================= ========= ===== ===== ====== ====================

.. pin table end

Supplies
--------

The block has one supply, VDD and VSS at 1.2 V (1.08 V at the slow
corner). Its supply pins are the TopMetal2 straps, which run east to west
across the whole outline, 4 um wide, in pairs of VDD and VSS every
62.43 um, 23 of each net. The TopMetal1 straps run north to south every
63.05 um, and their short stubs at the north and south edges, 45 of each
net on each edge, are pins in the LEF too (run 039, from the LEF). The
SRAMs' ``VDD!`` and ``VDDARRAY!`` are both on VDD inside the block.

The static drop limit of 3% covers the chip and the block together, since
their drops add. The block takes one third of it, 10.8 mV at 1.08 V, and the
chip's grid up to the block's straps the other two thirds. TopMetal2 is the
top metal, so the chip can reach the straps only at their west and east
ends, and both ends must be fed. The strap pitch is set so that the block
stays within its share at a design power of 100 mW. Sign-off, which feeds
the block over its straps, measured a static drop of 0.035% (0.42 mV) on
VDD and 0.038% (0.45 mV) on VSS at the workload's 29.62 mW at the typical
corner (run 039). Release 2.2 gave 0.050% and 0.029% at 28.28 mW on the
same workload (run 035). Most of the added power is in the clock tree,
8.88 mW against 7.76 mW in run 036, whose clusters are now more and
smaller. The figure leaves out the drop along the end-fed straps, which
the specification estimates at about 6 mV at 100 mW.


Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - source
     - clocks
   * - ``clk_core``
     - 8.203 ns (121.905 MHz)
     - chip clock generator
     - all core logic and every SRAM
   * - ``clk_reg``
     - 40 ns (25 MHz)
     - host controller, asynchronous to ``clk_core``
     - the register port's side of the crossing
   * - ``clk_scan``
     - 40 ns (25 MHz)
     - test controller
     - every register, while ``test_mode`` is 1

Each clock passes a clock mux just inside its pin, which ``test_mode``
switches to ``clk_scan``. ``test_mode`` must be static, 0 in functional use
and 1 only for scan. The constraints take a setup uncertainty of 3% of each
period and a hold uncertainty of 50 ps.

The port budgets count from the mean clock arrival at the port registers,
so the FFT, the resampler and the equalizer should be clocked that much
after the block's clock pin. The arrival at the register nearest the mean
is given below, as the integration constraints of run 039 hold it. The
late ``clk_core`` arrival is 0.071 ns later at the slow corner and
0.030 ns later at the fast corner than in release 2.2 (run 035). The late
``clk_reg`` arrival is 0.047 and 0.016 ns later, and the late ``clk_scan``
arrival 0.041 and 0.021 ns later.

.. list-table:: Clock arrival at the port registers, late and early with the 5% derates (run 039, commit c0dde1e)
   :header-rows: 1

   * - clock
     - mode
     - slow (ns)
     - fast (ns)
   * - ``clk_core``
     - func
     - 2.4342 and 2.2024
     - 1.0482 and 0.9484
   * - ``clk_reg``
     - func
     - 2.6192 and 2.3697
     - 1.0898 and 0.9860
   * - ``clk_scan``
     - shift
     - 2.6005 and 2.3529
     - 1.1126 and 1.0067


Port budgets
------------

Every signal port is registered right at its pin. The budgets below are at
the block's boundary and count from the mean clock arrival at the port
registers. Each port is assumed to be driven by an ``sg13g2_buf_4`` and
loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - left to the neighbour
   * - ``cell_in_*``
     - ``clk_core``
     - valid 3.3 ns after the edge
     - 3.3 ns from the FFT's clock edge to the pin
   * - ``corr_*``
     - ``clk_core``
     - required 4.5 ns before the edge
     - 4.5 ns from the pin, past the FFT, to the resampler's register
   * - ``cell_out_*``
     - ``clk_core``
     - required 3.7 ns before the edge
     - 3.7 ns from the pin to the equalizer's register
   * - ``reg_*``
     - ``clk_reg``
     - 18 ns input and output delay
     - 18 ns each way on the host side
   * - ``scan_*``
     - ``clk_scan``
     - 10 ns input and output delay, shift only
     - 10 ns each way on the test side

The block's own constraints place each budget at a register clock pin near
the mean arrival, which they find at run time. The integration constraints
stand alone instead. They give that pin's late and early arrival as numbers
for each corner, and add them to the input delays and take them off the
output delays. Set ``corner`` to ``slow`` or ``fast`` before reading either
file. The Liberty models carry the same budgets in their setup, hold and
clock-to-output tables. The worst port slack through the block, as the
model part of the views' consistency check timed it, is:

.. list-table:: Worst slack of the port paths, func mode (run 039, commit c0dde1e)
   :header-rows: 1

   * - paths
     - slow setup (ns)
     - slow hold (ns)
     - fast setup (ns)
     - fast hold (ns)
   * - from the inputs, flat netlist
     - 1.9863
     - 0.4690
     - 3.1571
     - 0.1640
   * - from the inputs, Liberty model
     - 1.9854
     - 0.4713
     - 3.1573
     - 0.1642
   * - to the outputs, flat netlist
     - 1.6349
     - 0.5330
     - 2.7229
     - 0.1794
   * - to the outputs, Liberty model
     - 1.6310
     - 0.5332
     - 2.7210
     - 0.1803

Against release 2.2 (run 035), the flat netlist's slow setup slack fell by
0.094 ns from the inputs and by 0.248 ns to the outputs. Its fast hold
slack grew by 0.076 ns from the inputs and by 0.033 ns to the outputs.
Every figure stays positive, so the budgets above hold as they are.


Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. The host sets
``reg_addr``, ``reg_we`` and ``reg_wdata``, waits two ``clk_reg`` cycles and
raises ``reg_req``, and keeps all four steady until ``reg_ack`` rises. The
block performs the access in the ``clk_core`` domain and raises ``reg_ack``,
with ``reg_rdata`` valid for a read while ``reg_ack`` is high. The host then
lowers ``reg_req``, and the block lowers ``reg_ack``. Only the request and
done levels cross between the two clocks, each through a two-flop
synchronizer, and the address, data and read data are held while the level
that enables them is up. An access takes about ten ``clk_reg`` cycles, and
up to one search pass (520 ``clk_core`` cycles at the 8 lanes of this
build) more when it waits for an SRAM, and after ``rst_core_n`` it first
waits until the core has read its pilot lists, 545 ``clk_core`` cycles
after the reset ends (*Saloum-SYNC interface*, Resets).


West port contract
------------------

The FFT delivers one burst per symbol, of at most 512 cells, one a cycle, in
increasing and contiguous carrier order, the first with ``cell_in_start``.
Bursts must start at least 1,024 cycles apart, which a streaming 1024-point
FFT does by construction, and the latency of at most 28 cycles from a
symbol's last pilot to its first corrected cell is promised only under that
spacing. Closer bursts are still taken while a bank is free or searching,
and a search whose bank a burst takes is abandoned, also before it is armed
(*Saloum-SYNC interface*, Acquisition and tracking). There is no
backpressure. A burst that finds no bank free or searching is dropped whole
and sets ``FLAGS.overrun``.

The correction words go to the resampler, which lies beyond the FFT. They
carry only the fractional frequency and the sampling drift. The host must
set the resampler's delay (``CONTROL[7:4]``) to *L*, where a correction sent
after symbol *n* of a context first acts on its symbol *n* + *L*, because the
loops hold each correction back for that long.


Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous to every
clock. Inside the block each is asserted and released through a two-flop
synchronizer of its own clock, so a reset takes effect two edges after its
pin falls and ends two edges after it rises. Hold a reset low for at least
two cycles of its clock, and keep that clock running while it is low. The
constraints bound the path from each reset pin to its synchronizer by one
period of its clock and check no hold on it.

Either reset may be used alone. A reset of the core alone returns every
``clk_core`` register to its reset value, frees both symbol banks, stops the
east and west outputs at once and returns every context to acquisition,
while the SRAM contents are kept. The register port meanwhile holds
``reg_ack`` low, and after the reset it waits until the core has read its
pilot lists (see Release 2.2) before it performs a pending request. Cells
are taken again from the first start cell after the release.
A reset of the register port alone returns it to idle with ``reg_ack`` low.
A core access that has not yet been performed is abandoned, and one that has
been performed completes with its result dropped. After that reset the port
takes a new request only once the core has lowered its done level. No port
accepts a transfer while the logic behind it is in reset.

In scan shift both resets must be held high. ``test_mode`` then takes the
reset pins past their synchronizers, so that shifting the synchronizer
flops never resets the block.


Scan
----

Every flop is a scan flop, on eight chains balanced within 5%. Each chain
runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - port
     - in shift
   * - ``test_mode``
     - 1, static. Both clock muxes select ``clk_scan``
   * - ``scan_en``
     - 1 while shifting. It opens every regional clock gate and selects the
       scan input of every flop
   * - ``rst_core_n``, ``rst_reg_n``
     - held at 1
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - timed at 10 ns in and out against ``clk_scan``

Chain 0 begins with the 135 ``clk_reg`` flops, followed by a lockup latch
(``scan_lockup``, ``sg13g2_dllrq_1``, open while its clock is low) and then
``clk_core`` flops. No other chain mixes the two domains, and no chain ends
on a synchronizer's first stage. ``saloum_sync_chains.txt`` lists every
chain with its ports, length and inversion, then each cell from ``scan_in``
to ``scan_out`` with its scan input pin (``SCD``, or ``D`` of the latch),
cell, functional clock, and whether the path into it inverts. The bit
shifted in first is the first out. In run 039 the chains hold 11,481
flops, 1,435 or 1,436 each, no path along any chain inverts, and the
project's scan shift simulation passed every chain with no wrong bit.
Release 2.2's chains held 11,474 flops (run 035), so the chip's scan
patterns must be made again from release 2.3's chain file.

.. list-table:: Chains of run 039 (commit c0dde1e), from ``saloum_sync_chains.txt``
   :header-rows: 1

   * - chain
     - flops
     - head
     - tail
   * - 0
     - 1,435
     - ``u_reg_port.reg_rdata[30]``
     - ``u_reg_file.context_gains[423]``
   * - 1
     - 1,435
     - ``u_reg_file.context_gains[455]``
     - ``u_cordic_vector.tag_start[8]``
   * - 2
     - 1,435
     - ``u_reg_file.fit_b[222]``
     - ``u_loop_filters.slot_loop[149]``
   * - 3
     - 1,436
     - ``u_loop_filters.slot_loop[152]``
     - ``u_correlator.pattern_capture_isdb[10]``
   * - 4
     - 1,435
     - ``u_correlator.pattern_capture_isdb[0]``
     - ``u_correlator.hold_cos[211]``
   * - 5
     - 1,435
     - ``u_correlator.hold_cos[229]``
     - ``u_correlator.cos_high_high[9]``
   * - 6
     - 1,435
     - ``u_correlator.cos_square[19]``
     - ``u_reg_file.context_threshold[376]``
   * - 7
     - 1,435
     - ``u_reg_file.context_threshold[344]``
     - ``u_sequencer.tmcc_word[80]``

Instance names are given here without the suffix that synthesis adds
(``$_DFFE_PN0P_`` and the like), which the chain file keeps. Only shift is
a constrained test mode. In capture, with ``scan_en`` low, the paths between
the ``clk_core`` and ``clk_reg`` trees, which are asynchronous in functional
use, have no hold check.


SRAMs
-----

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - job
   * - ``u_sb0``, ``u_sb1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - symbol banks, written on port A and read by the rotator on port B
   * - ``u_pat_drm``, ``u_pat_isdb``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - reference pattern of each standard
   * - ``u_pilot_list``, ``u_pilot_hist``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - pilot list and pilot-phase history
   * - ``u_loop_state``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - loop state, four words per context

The wrappers tie every BIST input inactive (``*_BIST_EN`` and the other
``*_BIST_*`` inputs at 0), every ``*_DLY`` input to 1 as the data sheet asks,
and every bit mask (``*_BM``) to all ones. No test pin of an SRAM reaches a
port, the SRAMs are not on the scan chains, and the block has no memory
test of its own.


Clock trunk
-----------

``clk_core`` leaves its clock mux at the trunk root (1400, 40 um), near the
centre of the south edge, and runs along the south strip under the SRAM
band to both ends, then north in each zone, to five regional gates
(``sg13g2_slgcp_1``) and a small ungated branch. A short third branch leads
from the root to the register gate in the strip. ``trunk_plan.rst`` gives
each gate's tap and planned arrival, and ``trunk_report.rst`` the measured
arrival at each gate's clock pin at the slow corner.

.. list-table:: Planned against measured arrival at the regional gates, slow corner (release 2.3, run 039, commit c0dde1e)
   :header-rows: 1

   * - gate
     - region
     - planned tap (um)
     - placed at (um)
     - planned (ns)
     - measured (ns)
     - flops
   * - ``u_cg_input``
     - input and buffers
     - 370, 770
     - 373, 762
     - 1.05
     - 1.102 (+0.052)
     - 501
   * - ``u_cg_pilot``
     - pilot and loops
     - 550, 770
     - 540, 765
     - 1.05
     - 0.992 (−0.058)
     - 3,530
   * - ``u_cg_corr``
     - correlator bank
     - 2330, 950
     - 2334, 958
     - 1.05
     - 1.105 (+0.055)
     - 2,575
   * - ``u_cg_rot``
     - rotator and output
     - 2240, 600
     - 2246, 592
     - 1.05
     - 0.983 (−0.067)
     - 1,062
   * - ``u_cg_reg``
     - register and pattern load
     - 1130, 210
     - 1134, 217
     - 1.05
     - 1.082 (+0.032)
     - 2,054

The measured column is ``trunk_report.rst``, timed with the slow SPEF view.
The project's trunk check (``make check-trunk``) gives the same arrivals to
the picosecond, because the check, the layout's own timing and the views
now take one extraction, the one that sign-off makes (``flow/extract.tcl``).
The ECO stage's own report, made before the shift mode's repair, read them
up to 5 ps earlier (run 039). In release 2.0 (run 027) the check still
extracted with the layout tool, and the two differed by up to 13 ps. Every
gate arrives within 0.2 ns of its plan, from −0.067 to +0.055 ns, against
−0.052 to +0.071 ns in release 2.2 (run 035). The ungated branch holds the
other 1,624 ``clk_core`` flops, so 9,722 of the 11,346 (85.7%) are behind
a gate, as in release 2.2 (9,722 of 11,339, run 035). Release 1.3's taps
and figures are in its own commit's notes (run 015 and run 024).

Below each gate, a buffer at its tap drives one buffer for each cluster of
the region's clock pins, up to the fanout of eight, and the tree builder
builds a subtree under each cluster buffer. The capture flops of each SRAM
form a cluster of their own, whose subtree the SRAM's clock pin joins, so
that both sides of its read path hang on one subtree. The rest of the
region is cut by location into as many clusters as the fanout leaves.
Release 2.2 cut it into the fewest clusters of at most 1,100 pins, so the
gates used two to seven of their eight places. The flops of each cluster
are:

.. list-table:: Clusters below the regional gates (release 2.2 in run 036, release 2.3 in run 039)
   :header-rows: 1

   * - gate
     - SRAM clusters
     - other clusters, release 2.2
     - other clusters, release 2.3
   * - ``u_cg_input``
     - 16, 16
     - one of 469
     - six of 78 or 79
   * - ``u_cg_pilot``
     - 32, 32, 64
     - four of 850 or 851
     - five of 680 or 681
   * - ``u_cg_corr``
     - 16, 16
     - three of 847 or 848
     - six of 423 or 424
   * - ``u_cg_rot``
     - 32, 32
     - one of 998
     - six of 166 or 167
   * - ``u_cg_reg``
     - none
     - two of 1,027
     - eight of 256 or 257

The project's clock check measured a ``clk_core`` insertion delay of
2.648 ns at the slow corner (1.163 ns at the fast corner), a ``clk_core``
skew of 0.343 ns (0.157 ns) and a ``clk_reg`` skew of 0.027 ns (0.010 ns),
all on the one extraction (run 039). Release 2.2 gave 2.539 ns (1.094 ns),
0.267 ns (0.118 ns) and 0.019 ns (0.014 ns) in runs 035 and 036. The
latest ``clk_core`` pin is a flop of the correlator, and the earliest the
clock pin of the DRM+ pattern SRAM (``u_pat_drm``), at both corners. The
smaller clusters took the insertion delay from 2.786 ns in run 038, whose
correlator clusters of 848 pins were built five levels deep, to 2.648 ns,
and the skew rose from release 2.2's 0.267 ns but stays within the 0.6 ns
target.


Timing margins
--------------

.. list-table:: Worst slack of sign-off's slack check (release 2.3, run 039, commit c0dde1e)
   :header-rows: 1

   * - mode
     - slow setup (ns)
     - slow hold (ns)
     - typical setup (ns)
     - typical hold (ns)
     - fast setup (ns)
     - fast hold (ns)
   * - func
     - +0.311
     - +0.308
     - +2.337
     - +0.193
     - +2.723
     - +0.104
   * - shift
     - +16.358
     - +0.282
     - +17.372
     - +0.186
     - +17.933
     - +0.104

The worst functional setup path is still the host read of a context
register in the register file, now from its ``state`` register to
``context_read_stage``, with +0.311 ns against +0.179 ns in release 2.2
(run 035). The worst hold is +0.104 ns at the fast corner in both modes,
against +0.030 ns in shift and +0.087 ns in func mode in release 2.2. It
is a scan path between two flops of the rotator's gain queue
(``queue_gain[4][5]`` to the scan input of ``queue_gain[4][13]``). Release
2.2's worst hold was the path from ``reg_addr[8]`` to its port register,
and the worst hold from the inputs is now +0.164 ns (see Port budgets).


Limitations
-----------

Release 2.3's layout passed ``make signoff`` with ``--record`` in run 039
(commit c0dde1e), with SIGNOFF PASS from all 29 checks of the sign-off
command that applied (frozen, rebuilt, levels, faults and record did not
apply). The project's own checks, the equivalence proof of the final
netlist against the RTL and the views' check passed in the same run. That
run reused run 037's synthesis and placement and did not apply the release
bars. Release 2.3's own sign-off is run 040, with the release bars on a
clean clone, and its result is recorded on its own. Release 2.2 is signed
off by run 036 (see Release 2.2). Density was not checked, nor the inside
of the SRAMs, and the power figure leaves out glitch power, because its
activity comes from a simulation without cell delays. Global routing ended with 6
tracks over their adjusted capacity before the repair's reroute and 18
after it, where the router still counted free tracks, and detailed routing
had no violation (run 039). Release 2.2 ended with 8 tracks over (run 034).

These rows of *Saloum-SYNC design review* are open, each also listed with
its figure in the block's open items:

* Utilization is 54.9% against the requirement of 52% (row S5, run 039).
  Release 2.2 measured 54.8% (run 035), release 2.1 54.3% (run 032) and
  release 2.0 52.8% (run 027). Synthesis grew from 1,220,355 um² (run 034)
  to 1,224,370 um² (run 037), although release 2.3's mends change only the
  sequencer. It made 567 fewer cells other than buffers, and 710 more
  buffers. The placed cells grew from 1,510,034 um² (run 035) to
  1,511,535 um² (run 039). Release 2.2's mends had grown synthesis from
  1,213,429 um² (run 032) to 1,220,355 um².
* The block is about three times its planned size, 94,789 placed cells
  against the 32,000 instances of the first plan, because per-context
  state sits in registers (row 26, run 039).
* With all 16 DRM+ contexts in acquisition, a peak at every search and
  bursts at the 1,024-cycle minimum, all are searched once by burst 96 and
  all acquired by burst 112, where 48 would do, because searches take turns
  (row 21). At spacings of 4,330 cycles or more every burst in acquisition
  is searched.
* A step in the timing slope, such as an FFT window jump, drives
  ``corr_freq`` to its limit for about 25 symbols (row 25).
* An ISDB-Tsb context needs up to four searches and then up to 220 symbols
  for its frame. The specification states these times as derived figures,
  and no run has measured them (row 29).
* With ``CONTROL.pair`` set on ISDB-Tsb, a faded branch sends nothing east
  until its own search finds a peak, so diversity does not yet help it
  acquire (row 30).
* A burst lost at frame position 8 before the frame is known delays the
  frame by one whole frame (row 31).
* When the confirming search of an ISDB-Tsb context finds its peak at
  another offset, the count and frame are kept, but no bench run yet
  re-acquires a context one carrier away to show it (row 33).
* A start in bank 1 shortly after a one-cell burst of a tracking context in
  that bank counts words of the cut loop-state load in the new one, so with
  ``CONTROL[7:4]`` of 2 or more that context's next correction word is
  wrong. It was found by a trial outside the bench after release 2.0, is
  not mended in releases 2.1 to 2.3 and has no bench case yet (row 43).

Rows 44 to 54 are fixed in release 2.1, rows 55 to 58 in release 2.2 and
rows 59 and 60 in release 2.3 (see those sections). The open items also
hold two that have no row. The sign-off bench's runs took 80 s in run 039
against the 40 s that the design's settings give them, so the gate-level
simulation and mutant checks run longer, and the sign-off command notes it
without failing. Run 039's mutant check caught 29 of 30 mutants and 19 of
20 controls. Survivor 17 (the loop-state SRAM's read enable stuck at 1)
is proved equivalent within the loop filters on release 2.3's RTL
(``make proofs`` on commit 38f422e, 526 s for that proof). Control
107 (``estimate_valid`` never reset) is argued harmless and not proved.
Survivor 3 of run 035 (bit 5 of the carrier that the list reader keeps,
stuck at 0) is caught in run 039 by the sign-off bench's ``reset_core``
run, which plays ``candidate_failed_after_core_reset`` since commit
ad6bbb9.
