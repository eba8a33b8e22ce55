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

Release 2.3 needs a new layout. Until it has been laid out and signed off,
the figures, the pin table and the views in these notes are those of
release 2.2.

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

The figures below come from run 035, unless they say otherwise. Run 034
is ``make signoff THREADS=4`` on commit 0c47f43, which rebuilt synthesis
and the layout to GDS from an empty build folder, built the views from the
final database, and ran the proof of the final netlist, the project's own
checks, sign-off and the views' check. It failed only sign-off's record,
which still held release 2.1's figures, and one part of the views' check,
whose bar for slacks near zero was then widened (see Hand-off views). Run
035 is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on commit 6403521
in the same build folder. Every stage and the proof were up to date, so it
kept run 034's layout, views and netlist and ran the project's checks,
sign-off and the views' check again, which all passed (see Limitations).
The pin table was then made again by ``make integration-pins`` from run
035's final DEF. Every other figure is read from run 035's sign-off
report, check logs and views. The *views trial* is an earlier rebuild of
the flow on the 2,700 x 1,350 um trial outline, and it is named only for
the two findings below that were not measured again since.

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
leaves the extra rules out at this size, and found no marker.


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
netlist's. In run 035 all eight parts pass. The worst setup slacks timed
on the views agree with sign-off's (see Timing margins) to within 0.2 ps
in every mode and corner, and the worst hold slacks to within 1.1 ps.
That largest difference is 3.7% of the shift mode's hold slack at the
fast corner (0.0309 ns on the views, 0.0298 ns in sign-off). It passes
because it lies within 2 ps, and on the same layout it failed run 034's
check, which still asked for 2% alone. The Liberty models' port slacks
lie within 2.2 ps of the flat netlist's. In run 013, before the port
registers sat at their pins, the fast model part failed: a 1.15 mm input
port net made the model's worst hold from the inputs 16.5 ps more
optimistic than the flat netlist's.

Note that the check compares worst slacks only. On the views trial a fast
SPEF with its capacitance scaled by 0.70 in place of 0.88 still stayed
within 2% of sign-off, and only the model part of the check failed on it.


Outline and pins
----------------

The outline is a 2:1 rectangle, long east to west, frozen at 2,800 x
1,400 um. In run 035 it holds 94,695 standard cells of 1,510,034 um² and
the seven SRAMs of 601,848 um² in a core of 3,852,272 um², a utilization
of 54.8% (the project's outline check). The outline was fixed at 52%, and
release 2.0's slope copies and the mends of releases 2.1 and 2.2, less the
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
views of run 035, all 108 inputs and 142 outputs carry them.

Every signal pin lies on the outline's edge, on Metal3 on the west and east
edges and on Metal2 on the south edge. The cell input and the corrected
cells face each other across the block, the corrections leave the west
edge near its north end, and the clocks enter near the centre of the south
edge. The register of each ``cell_in_*``, ``corr_*``, ``cell_out_*`` and
``reg_*`` port sits in a region along its group's span of the edge, and
the pins are placed within their spans once the registers have their
places, so each faces its register and the bits of a bus are not in index
order. The LEF gives every pin. In run 035 the farthest of the 227 port
registers (``cell_out_carrier[7]``) lies 97.3 um from its pin, measured
from the pin's centre to the flop's farthest corner, and the project's
floorplan check allows 100 um. The scan ports, ``scan_en``, ``test_mode``
and the resets lead to the chains, the scan enable tree and the
synchronizers, which are placed by their logic, and the two copies of
``cell_in_valid`` at the input and pilot gate taps are registered away
from the pin by design.

.. pin table begin

.. Generated by flow/views.tcl: edit the generator, not the table.

This table is generated by ``make integration-pins`` from the final DEF of run 035 (the layout of run 034, commit 0c47f43).
Positions are pin centres on its 2800 x 1400 um outline, from the south-west corner.

========================= ========= ===== ===== ====== ====================
port                      direction width edge  layer  position (um)
========================= ========= ===== ===== ====== ====================
``cell_in_context[3:0]``  input     4     west  Metal3 y 680.82 to 685.86
``cell_in_carrier[8:0]``  input     9     west  Metal3 y 681.66 to 706.86
``cell_in_valid``         input     1     west  Metal3 y 687.54
``cell_in_start``         input     1     west  Metal3 y 695.1
``cell_in_iq[31:0]``      input     32    west  Metal3 y 700.98 to 764.82
``corr_valid``            output    1     west  Metal3 y 1220.1
``corr_context[3:0]``     output    4     west  Metal3 y 1220.94 to 1223.46
``corr_drift[23:0]``      output    24    west  Metal3 y 1224.3 to 1324.26
``corr_freq[23:0]``       output    24    west  Metal3 y 1243.62 to 1310.82
``scan_in[7:0]``          input     8     south Metal2 x 950.88 to 957.6
``rst_reg_n``             input     1     south Metal2 x 1085.28
``test_mode``             input     1     south Metal2 x 1212
``reg_rdata[31:0]``       output    32    south Metal2 x 1250.4 to 1357.92
``reg_ack``               output    1     south Metal2 x 1340.64
``rst_core_n``            input     1     south Metal2 x 1368.48
``reg_wdata[31:0]``       input     32    south Metal2 x 1372.32 to 1546.08
``clk_core``              input     1     south Metal2 x 1390.08
``reg_addr[11:0]``        input     12    south Metal2 x 1395.36 to 1462.56
``reg_req``               input     1     south Metal2 x 1396.32
``clk_reg``               input     1     south Metal2 x 1400.16
``scan_out[7:0]``         output    8     south Metal2 x 1405.92 to 1514.4
``clk_scan``              input     1     south Metal2 x 1410.24
``reg_we``                input     1     south Metal2 x 1419.36
``scan_en``               input     1     south Metal2 x 1434.72
``cell_out_carrier[8:0]`` output    9     east  Metal3 y 680.82 to 697.62
``cell_out_context[3:0]`` output    4     east  Metal3 y 681.66 to 685.86
``cell_out_iq[31:0]``     output    32    east  Metal3 y 684.18 to 764.82
``cell_out_valid``        output    1     east  Metal3 y 685.02
``cell_out_frame``        output    1     east  Metal3 y 745.5
``cell_out_start``        output    1     east  Metal3 y 750.54
========================= ========= ===== ===== ====== ====================

.. pin table end

Supplies
--------

The block has one supply, VDD and VSS at 1.2 V (1.08 V at the slow
corner). Its supply pins are the TopMetal2 straps, which run east to west
across the whole outline, 4 um wide, in pairs of VDD and VSS every
62.43 um, 23 of each net. The TopMetal1 straps run north to south every
63.05 um, and their short stubs at the north and south edges, 45 of each
net on each edge, are pins in the LEF too (run 035, from the LEF). The
SRAMs' ``VDD!`` and ``VDDARRAY!`` are both on VDD inside the block.

The static drop limit of 3% covers the chip and the block together, since
their drops add. The block takes one third of it, 10.8 mV at 1.08 V, and the
chip's grid up to the block's straps the other two thirds. TopMetal2 is the
top metal, so the chip can reach the straps only at their west and east
ends, and both ends must be fed. The strap pitch is set so that the block
stays within its share at a design power of 100 mW. Sign-off, which feeds
the block over its straps, measured a static drop of 0.050% (0.60 mV) on
VDD and 0.029% (0.35 mV) on VSS at the workload's 28.28 mW at the typical
corner (run 035). Release 2.1 gave 0.038% and 0.037% at 27.86 mW on the
same workload (run 032). The figure leaves out the drop along the end-fed
straps, which the specification estimates at about 6 mV at 100 mW.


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
is given below, as the integration constraints of run 035 hold it. The
late ``clk_core`` arrival is 0.033 ns earlier at the slow corner and
0.013 ns earlier at the fast corner than in release 2.1 (run 032). The late
``clk_reg`` arrival is 0.117 and 0.044 ns later, and the late ``clk_scan``
arrival 0.017 and 0.003 ns later.

.. list-table:: Clock arrival at the port registers, late and early with the 5% derates (run 035, the layout of run 034, commit 0c47f43)
   :header-rows: 1

   * - clock
     - mode
     - slow (ns)
     - fast (ns)
   * - ``clk_core``
     - func
     - 2.3630 and 2.1380
     - 1.0179 and 0.9209
   * - ``clk_reg``
     - func
     - 2.5719 and 2.3269
     - 1.0735 and 0.9713
   * - ``clk_scan``
     - shift
     - 2.5594 and 2.3157
     - 1.0914 and 0.9875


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

.. list-table:: Worst slack of the port paths, func mode (run 035, the layout of run 034, commit 0c47f43)
   :header-rows: 1

   * - paths
     - slow setup (ns)
     - slow hold (ns)
     - fast setup (ns)
     - fast hold (ns)
   * - from the inputs, flat netlist
     - 2.0800
     - 0.2982
     - 3.1900
     - 0.0876
   * - from the inputs, Liberty model
     - 2.0809
     - 0.3004
     - 3.1904
     - 0.0878
   * - to the outputs, flat netlist
     - 1.8827
     - 0.4388
     - 2.9160
     - 0.1469
   * - to the outputs, Liberty model
     - 1.8826
     - 0.4392
     - 2.9143
     - 0.1479

Against release 2.1 (run 032), the flat netlist's slow setup slack grew by
0.346 ns from the inputs and by 0.019 ns to the outputs. Its fast hold
slack grew by 0.031 ns from the inputs and fell by 0.005 ns to the
outputs. Every figure stays positive, so the budgets above hold as they
are.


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
shifted in first is the first out. In run 035 the chains hold 11,474
flops, 1,434 or 1,435 each, no path along any chain inverts, and the
project's scan shift simulation passed every chain with no wrong bit.
Release 2.1's chains held 11,374 flops (run 032), so the chip's scan
patterns must be made again from release 2.2's chain file.

.. list-table:: Chains of run 035 (the layout of run 034, commit 0c47f43), from ``saloum_sync_chains.txt``
   :header-rows: 1

   * - chain
     - flops
     - head
     - tail
   * - 0
     - 1,434
     - ``u_reg_port.u_ready_sync.stage1``
     - ``u_reg_file.context_gains[46]``
   * - 1
     - 1,435
     - ``u_reg_file.context_gains[80]``
     - ``u_reg_file.fit_b[224]``
   * - 2
     - 1,434
     - ``u_reg_file.fit_b[98]``
     - ``u_loop_filters.slot_loop[212]``
   * - 3
     - 1,434
     - ``u_loop_filters.slot_loop[207]``
     - ``u_correlator.pattern_capture_isdb[11]``
   * - 4
     - 1,434
     - ``u_correlator.pattern_capture_isdb[12]``
     - ``u_correlator.g_lane[5].u_lane.sum_cos[49]``
   * - 5
     - 1,435
     - ``u_correlator.hold_cos[264]``
     - ``u_correlator.sin_square[31]``
   * - 6
     - 1,434
     - ``u_correlator.cos_square[24]``
     - ``u_reg_file.context_threshold[366]``
   * - 7
     - 1,434
     - ``u_reg_file.context_threshold[334]``
     - ``u_sequencer.tmcc_word[47]``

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

.. list-table:: Planned against measured arrival at the regional gates, slow corner (release 2.2, run 035, the layout of run 034, commit 0c47f43)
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
     - 369, 777
     - 1.05
     - 1.107 (+0.057)
     - 501
   * - ``u_cg_pilot``
     - pilot and loops
     - 550, 770
     - 555, 773
     - 1.05
     - 0.998 (−0.052)
     - 3,530
   * - ``u_cg_corr``
     - correlator bank
     - 2330, 950
     - 2330, 947
     - 1.05
     - 1.121 (+0.071)
     - 2,575
   * - ``u_cg_rot``
     - rotator and output
     - 2240, 600
     - 2246, 592
     - 1.05
     - 0.999 (−0.051)
     - 1,062
   * - ``u_cg_reg``
     - register and pattern load
     - 1130, 210
     - 1138, 206
     - 1.05
     - 1.119 (+0.069)
     - 2,054

The measured column is ``trunk_report.rst``, timed with the slow SPEF view.
The project's trunk check (``make check-trunk``) gives the same arrivals to
the picosecond, because the check, the layout's own timing and the views
now take one extraction, the one that sign-off makes (``flow/extract.tcl``).
In release 2.0 (run 027) the check still extracted with the layout tool,
and the two differed by up to 13 ps. Every gate arrives within 0.2 ns of
its plan, from −0.052 to +0.071 ns, against −0.058 to +0.066 ns in release
2.1 (run 032). The ungated branch holds the other 1,617 ``clk_core``
flops, so 9,722 of the 11,339 (85.7%) are behind a gate, against 86.2% in
release 2.1. Release 1.3's taps and figures are in its own commit's
notes (run 015 and run 024).

The project's clock check measured a ``clk_core`` insertion delay of
2.539 ns at the slow corner, a ``clk_core`` skew of 0.267 ns (0.118 ns at
the fast corner) and a ``clk_reg`` skew of 0.019 ns (0.014 ns at the fast
corner), all on the one extraction (run 035). Release 2.1 gave 2.573 ns,
0.315 ns (0.157 ns) and 0.015 ns (0.008 ns) in run 032.


Timing margins
--------------

.. list-table:: Worst slack of sign-off's slack check (release 2.2, run 035, the layout of run 034, commit 0c47f43)
   :header-rows: 1

   * - mode
     - slow setup (ns)
     - slow hold (ns)
     - typical setup (ns)
     - typical hold (ns)
     - fast setup (ns)
     - fast hold (ns)
   * - func
     - +0.179
     - +0.298
     - +2.641
     - +0.158
     - +2.916
     - +0.087
   * - shift
     - +17.144
     - +0.090
     - +17.795
     - +0.055
     - +18.147
     - +0.030

The worst functional setup path is still the host read of a context
register in the register file (``access_address`` to
``context_read_stage``), with +0.179 ns against +0.203 ns in release 2.1
(run 032). The worst hold, in shift at the fast corner, is +0.030 ns
against +0.051 ns. It is the path from ``reg_addr[8]`` to its port
register, which is also the worst hold in func mode at every corner.


Limitations
-----------

Release 2.2 is signed off by run 036 (commit 6c27c27, tag ``v2.2``), which
rebuilt it from an empty build folder on a clean clone with the release
bars and ended SIGNOFF PASS from all 30 checks of the sign-off command
that applied. The project's own checks, the equivalence proof of the final
netlist against the RTL and the views' check passed in the same run, and
its layout equals run 034's byte for byte. Density was not checked, nor the
inside of the SRAMs, and the power figure leaves out glitch power, because
its activity comes from a simulation without cell delays. Global routing ended with 8 tracks over their adjusted capacity
before and after the repair's reroute, where the router still counted
free tracks, and detailed routing had no violation (run 034).

These rows of *Saloum-SYNC design review* are open, each also listed with
its figure in the block's open items:

* Utilization is 54.8% against the requirement of 52% (row S5, run 035).
  Release 2.1 measured 54.3% (run 032) and release 2.0 52.8% (run 027).
  The synthesized cells grew from 1,213,429 um² (run 032) to
  1,220,355 um² (run 034) with the release 2.2 mends, the sequencer by
  2,676 um² for the delay line beside the CORDIC, and the estimator and
  register file for the list reader. The CORDIC, whose RTL did not change,
  grew by 3,155 um² from synthesis variation. The placed cells grew from
  1,490,798 to 1,510,034 um².
* The block is about three times its planned size, 94,695 placed cells
  against the 32,000 instances of the first plan, because per-context
  state sits in registers (row 26, run 035).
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
  not mended in release 2.1 or 2.2 and has no bench case yet (row 43).

Rows 44 to 54 are fixed in release 2.1 and rows 55 to 58 in release 2.2
(see those sections). The open items also hold one that has no row. Run
035's mutant check caught 28 of 30 mutants and 19 of 20 controls. Of its
survivors, survivor 17 (the loop-state SRAM's read enable stuck at 1) was
proved equivalent on release 2.1's RTL (commit 54f1081), and control 107
(``estimate_valid`` never reset, control 106 in release 2.1) is argued
harmless and not proved. Survivor 3 (bit 5 of the carrier that the list
reader keeps, stuck at 0) is caught by a sixth trial of the bench case
``candidate_failed_after_core_reset``, which the sign-off bench plays
since commit ad6bbb9, after run 035.
