Saloum-SYNC interface
=====================

This page gives what is seen at the ports and registers of ``saloum_sync``,
and is what the testbench checks against. Sizes and timing of the units
behind the ports are in the specification (``spec.rst``).

Ports
-----

Every signal port is registered right at its pin, with no logic between the
pin and its register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - 121.905 MHz core clock (8.203 ns in the constraints)
   * - ``clk_reg``
     - in
     - 1
     -
     - south
     - 25 MHz host clock, asynchronous to ``clk_core``
   * - ``clk_scan``
     - in
     - 1
     -
     - south
     - 25 MHz scan shift clock, used only when ``test_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan shift, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - south
     - scan enable, opens every regional clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - clk_scan
     - south
     - eight scan chains
   * - ``cell_in_valid``
     - in
     - 1
     - clk_core
     - west
     - a cell this cycle
   * - ``cell_in_start``
     - in
     - 1
     - clk_core
     - west
     - first cell of a symbol
   * - ``cell_in_context``
     - in
     - 4
     - clk_core
     - west
     - channel context
   * - ``cell_in_carrier``
     - in
     - 9
     - clk_core
     - west
     - carrier index
   * - ``cell_in_iq``
     - in
     - 32
     - clk_core
     - west
     - I in [31:16], Q in [15:0], two's complement
   * - ``corr_valid``
     - out
     - 1
     - clk_core
     - west
     - new correction words for one context
   * - ``corr_context``
     - out
     - 4
     - clk_core
     - west
     - context of the words
   * - ``corr_freq``
     - out
     - 24
     - clk_core
     - west
     - fractional carrier frequency offset
   * - ``corr_drift``
     - out
     - 24
     - clk_core
     - west
     - sampling drift
   * - ``cell_out_valid``
     - out
     - 1
     - clk_core
     - east
     - a corrected cell this cycle
   * - ``cell_out_start``
     - out
     - 1
     - clk_core
     - east
     - first cell of a symbol
   * - ``cell_out_frame``
     - out
     - 1
     - clk_core
     - east
     - with ``cell_out_start``: the symbol is its frame's first, and the context knows its frame
   * - ``cell_out_context``
     - out
     - 4
     - clk_core
     - east
     - context
   * - ``cell_out_carrier``
     - out
     - 9
     - clk_core
     - east
     - carrier index with the integer offset removed
   * - ``cell_out_iq``
     - out
     - 32
     - clk_core
     - east
     - corrected I in [31:16] and Q in [15:0], saturated
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - clk_reg
     - south
     - four-phase request and its direction
   * - ``reg_addr``
     - in
     - 12
     - clk_reg
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - south
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - south
     - read data, valid while ``reg_ack`` is high

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``cell_in_*``
     - valid 3.3 ns after the ``clk_core`` edge
   * - ``corr_*``
     - required 4.5 ns before the ``clk_core`` edge
   * - ``cell_out_*``
     - required 3.7 ns before the ``clk_core`` edge
   * - ``reg_*``
     - 18 ns input and output delay against ``clk_reg``
   * - ``scan_*``
     - 10 ns input and output delay against ``clk_scan``, shift only

Budgets count from the mean clock arrival at the port registers. Every port
is driven by an ``sg13g2_buf_4`` and loaded with 10 fF in the constraints.

Cell input
----------

A burst is one symbol of one context. Its cells arrive one per cycle with
``cell_in_valid`` high, in increasing and contiguous carrier order, the
first with ``cell_in_start``. A burst holds at most 512 cells and ends at
the first cycle without ``cell_in_valid`` or at the next start. The FFT
starts bursts at least 1,024 cycles apart. Bursts closer than that are
still taken while a bank is free or searching, and a burst's end frees its
bank, or leaves it to its search or its rotation, in the cycle in which the
end is in the west input register (specification, Bank states). A bank left
to its search is searching from that cycle on, although the search is armed
only eight cycles later, so a start cell that finds the other bank not free
takes it then, and the burst is not searched (Acquisition and tracking).

The context and the first carrier of a burst are those of its start cell.
Every later cell is expected at the carrier one above the cell before it,
counted whether or not that cell was taken. A cell of another context
below the expected carrier ends the burst as a gap would, because it can
only belong to a burst whose start cell was lost.

.. list-table:: Input errors
   :header-rows: 1

   * - case
     - outcome
   * - start cell while ``CONTROL.enable`` is 0, or of a context whose ``CTX_CONFIG.enable`` is 0
     - the burst is ignored up to its end, and no flag is set
   * - start with no bank free or searching
     - the whole burst is dropped, ``FLAGS.overrun`` is set
   * - cell with no burst open (no start since the last gap, or since reset) while ``CONTROL.enable`` is 1
     - the cell is dropped, ``FLAGS.no_start`` is set, and its run may count as a symbol (below)
   * - the same while ``CONTROL.enable`` is 0
     - the cell is ignored, no flag
   * - cell of an open burst of another context, below the expected carrier
     - the burst ends before the cell, as at a gap, and the cell has no burst open
   * - any other cell of an open burst at another carrier than expected, or of another context
     - the cell is dropped, ``FLAGS.order`` is set, the burst goes on
   * - burst that ends without the last pilot of its list, for a context that has acquired
     - the burst's estimate is discarded, its bank is freed at its end, nothing is sent east, ``FLAGS.lost_pilot`` is set

The last pilot of a list (standard and pilot phase) is its first entry with
the last-entry flag, as the pilot list holds it, because the walk stops
there. A list with no such entry has no last pilot, so every burst of a
context that has acquired ends without it. The block reads every list
before the register port answers after ``rst_core_n`` (Resets), so the rule
holds after the core reset too, without any list word written again.

``CONTROL.enable`` and the context enables are read at start cells, so a
burst that has been opened runs to its end whatever the host writes
meanwhile. After ``rst_core_n`` every register holds its reset value, so
``CONTROL.enable`` is 0 and cells are ignored until the host sets it again.

A dropped cell leaves its bank entry as it was.

Runs with no burst open
~~~~~~~~~~~~~~~~~~~~~~~

Cells with no burst open that come in consecutive cycles and carry one
context form a run. A cycle without ``cell_in_valid``, a start cell or a
cell of another context ends the run, and that cycle is the run's end. The
block keeps the context and the expected carrier of the last burst, that
is of the last start cell, whether its burst was taken, refused or ignored.
A run is counted at its end, because only then is it known whether a late
start takes it over.

.. list-table::
   :header-rows: 1

   * - run
     - outcome
   * - remainder: the last burst ended at a gap, no start cell and no counted run came since, and the run's first cell has that burst's context and expected carrier
     - not counted. The expected carrier goes on through the run's cells, so a remainder cut by another gap is still a remainder
   * - any other run, while ``CONTROL.enable`` and the enable of the run's context are 1 at its first cell, that ends in a gap, a start cell of another context or a cell of another context
     - counted at its end: the context's symbol count advances by one modulo ``STD_FRAME``, as for a dropped burst, ``FLAGS.lost_start`` is set and ``FLAGS[11:8]`` takes the context. If the run's end is in the west input register in cycle *e*, all three change at the end of cycle *e* + 2 and read the new values from cycle *e* + 3
   * - the same run ended by a start cell of its own context that is accepted (a late start)
     - not counted, and no flag but ``FLAGS.no_start`` is set. The start opens its burst and advances the count as any start does, so the symbol counts once, at the start cell
   * - the same run ended by a start cell of its own context that is ignored, because ``CONTROL.enable`` or the context's enable has been cleared since the run began
     - counted at its end, as a run ended by a gap
   * - any other run, with either enable 0 at its first cell
     - not counted

Every cell of a run is dropped, with ``FLAGS.no_start`` while
``CONTROL.enable`` is 1, so the bank entries stay as they were. For
example, a burst of context 5 from carrier 0 with one idle cycle between
carriers 299 and 300 ends after carrier 299 (its estimate fails if its
last pilot comes later), and carriers 300 on are its remainder. The
count of context 5 advances once, at the start cell. A burst whose start
flag comes with carrier 1 instead of carrier 0 gives a run of one cell and
a late start. The count again advances once, at the start cell, and
``FLAGS`` shows ``no_start`` but not ``lost_start``, as in release
1.1. A burst of context 5 that loses its start cell and ends at a gap
is a run of 5 whose end is the gap. If the gap is in the west input
register in cycle *e*, the count of context 5 reads one higher, and
``FLAGS[5]`` and ``FLAGS[11:8] = 5`` are set, from cycle *e* + 3. Release
1.1 instead counted no run, so a burst that lost its start cell was not
counted, and ended an open burst only at a gap or a start cell.

Corrected cells
---------------

For every symbol of a context that has acquired, the block sends east the
carriers ``k`` from ``STD_CARRIERS.first`` to ``STD_CARRIERS.last`` of the
context's standard, one per cycle with no gap, in increasing order. Carrier
``k`` is the cell received at carrier ``k + d``, where ``d`` is the
context's integer offset (``CTX_STATE.offset``), and leaves with
``cell_out_carrier = k``. The first cell has ``cell_out_start``, and also
``cell_out_frame`` when the symbol is at frame position 0 and the context
knows its frame (``CTX_STATE[2]``). Until then ``cell_out_frame`` stays low
for the context. When the count moves at a found or confirmed
synchronization word, the new frame position applies from the context's
next start cell, and ``cell_out_frame`` follows it. Symbols of a context
that has not acquired are not sent east. This includes every symbol that
starts while the context is a DRM+ candidate that is rejected, also when the
rejection comes after the symbol's start cell (Acquisition and tracking).
While ``cell_out_valid`` is low, ``cell_out_start`` and ``cell_out_frame``
are low and ``cell_out_context`` and ``cell_out_carrier`` keep the last
cell's values (0 after ``rst_core_n``).

The first corrected cell of a symbol leaves the east register at most 28
cycles after the symbol's last pilot was in the west input register. This
holds for every symbol whose burst starts at least 1,024 cycles after the
start of the burst before it.

Each cell leaves with its phase turned back by the context's estimate of
common phase and timing slope at that carrier (the loops' prediction when
the symbol's update coasts), and its magnitude restored,
so that a cell received as ``r·exp(jφ)`` leaves as about ``r·exp(j(φ − θ(k)))``
with ``θ(k) = θ0 + s·(k − first)``. I and Q saturate at −32768 and
32767.

Correction words
----------------

After each symbol's loop update the block raises ``corr_valid`` for one
cycle with the context and its new fractional frequency and drift words.
A coasting update (``CTX_STATE[3]``) sends the words unchanged. The symbol
whose synchronization-word match confirms a count move sends no words, and
the first update after the move sends zero words (specification, ISDB-Tsb
frame and search). A restart of the context can also stop the words of a
symbol that is in its update (Meeting requests below).
The words carry only the fractional frequency offset and the sampling
drift, never the integer offset, which is removed inside the block. Word
formats are in the specification's loop section.

Register port
-------------

The host sets ``reg_addr``, ``reg_we`` and ``reg_wdata``, holds them for two
``clk_reg`` cycles, and raises ``reg_req``. The block performs the access in
the ``clk_core`` domain and raises ``reg_ack``, with ``reg_rdata`` valid for
a read. The host then lowers ``reg_req``, and the block lowers ``reg_ack``.
Address and data stay stable until ``reg_ack`` rises. A write's data reads
back on the next read of that address. An access takes about ten
``clk_reg`` cycles when its target is free, and up to one search pass
(512 + ``LANES`` ``clk_core`` cycles, 520 in this build) more when it waits
for an SRAM, and after ``rst_core_n`` it first waits until the core has
read its pilot lists, 545 ``clk_core`` cycles after the reset ends
(Resets). Reads of
``CTX_FREQ``, ``CTX_DRIFT`` and ``CTX_PHASE`` come from the loop-state SRAM
and take up to 30 ``clk_core`` cycles longer than a register read, since
they wait for a cycle with no loop update, write-back or state load in
progress (Meeting requests below).

Registers
---------

Word addresses. Unlisted addresses read 0 and ignore writes, and so do
bits that a register's row does not list. No register clears on read.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CONTROL
     - RW
     - 0
     - [0] enable (cells are taken), [1] pair (contexts 0 and 1 are a diversity pair, which needs both on one standard), [7:4] resampler delay in symbols
   * - 0x001
     - FLAGS
     - W1C, [11:8] RO
     - 0
     - [0] overrun, [1] no_start, [2] order, [3] lost_pilot, [4] search_abandoned (a start cell took the bank of a search, running or still to be armed), [5] lost_start (a run with no burst open was counted as a symbol), [11:8] context of the last such run (written at each count, not cleared by writing 1 to bit 5)
   * - 0x002
     - INFO
     - RO
     - LANES
     - [7:0] LANES, [12:8] passes of a full search
   * - 0x003
     - SEARCH
     - RO
     - 0
     - [0] busy, [7:4] context, [12:8] pass
   * - 0x004
     - SEARCH_LAST
     - RO
     - 0
     - [15:0] cycles of the last completed search, [20:16] its passes, [27:24] its context, [28] found, [30:29] slope copy of the best power (0 zero slope, 1 positive, 2 negative)
   * - 0x010 + 16·s
     - STD_CARRIERS
     - RW
     - 0
     - [8:0] first active carrier, [24:16] last active carrier, of standard s (0 DRM+, 1 ISDB-Tsb)
   * - 0x011 + 16·s
     - STD_FRAME
     - RW
     - 0
     - [7:0] symbols per frame. At 0, its reset value, counts run modulo 256
   * - 0x012 + 16·s + 2·q
     - FIT_A
     - RW
     - 0
     - fit constants of standard s, pilot phase q (0 to 3), format in the specification
   * - 0x013 + 16·s + 2·q
     - FIT_B
     - RW
     - 0
     - fit constants, as FIT_A
   * - 0x040 + 4·c
     - CTX_CONFIG
     - RW
     - 0
     - context c: [0] enable, [1] standard, [2] restart (write 1: back to acquisition; reads 0), [31:16] guard ratio in 2^-16. [1] may change only while [0] is 0 or in a write that sets [2], and the count is then not defined until the context acquires
   * - 0x041 + 4·c
     - CTX_THRESHOLD
     - RW
     - 0
     - search threshold: a peak needs ``power >> 2`` above it. Load 1,300,000 for DRM+ and 2,150,000 for ISDB-Tsb
   * - 0x042 + 4·c
     - CTX_GAINS
     - RW
     - 0
     - loop gain shifts: [3:0] phase, [7:4] frequency, [11:8] drift in acquisition; [15:12], [19:16], [23:20] in tracking; [31:24] symbols with acquisition gains
   * - 0x080 + 4·c
     - CTX_STATE
     - RO
     - 0
     - [1:0] state (0 acquisition, 1 acquired with acquisition gains, 2 tracking, 3 DRM+ candidate awaiting its confirmation), [2] frame known (DRM+: set when the candidate is confirmed; ISDB-Tsb: set when the TMCC synchronization word is found), [3] incoherent (the last loop update coasted), [4] recounted (a confirmed synchronization-word match moved the count since the last restart), [5] a match awaits its confirmation, [14:8] offset d (signed), [23:16] symbol count of the last symbol, which is its frame position while [2] is set, [25:24] pilot phase
   * - 0x081 + 4·c
     - CTX_FREQ
     - RO
     - 0
     - [23:0] last frequency word sent west
   * - 0x082 + 4·c
     - CTX_DRIFT
     - RO
     - 0
     - [23:0] last drift word sent west
   * - 0x083 + 4·c
     - CTX_PHASE
     - RO
     - 0
     - [15:0] last common phase estimate, [31:16] last slope estimate
   * - 0x400 to 0x5FF
     - pilot list
     - RW
     - kept
     - entry {s, q, i} at 0x400 + 256·s + 64·q + i
   * - 0x800 to 0x9FF
     - DRM+ pattern
     - RW
     - kept
     - one word per carrier, [15:0] stored, [31:16] read 0
   * - 0xA00 to 0xBFF
     - ISDB-Tsb pattern
     - RW
     - kept
     - as the DRM+ pattern

Pattern word: [15] reference flag, [11:0] expected phase difference from
the previous flagged carrier of the pattern, in 2^-12 turn. Bits [14:12] are
stored and read back but not used.

Pilot-list word: [8:0] carrier k, [9] last pilot of the list, [10] no
partner in the previous pilot phase, [15:11] shift t (signed): the same
pilot stood at carrier k − t in the previous pilot phase, [31:16] reference
phase in 2^-16 turn. Entry i of every pilot phase of a standard describes
the same pilot, so that the history compares it with itself.

A TMCC entry has [10] set and [15:11] = 10000 (shift −16), a combination
that has no meaning for a pilot, since a pilot with no partner ignores its
shift. Its [8:0] give the TMCC carrier and [9] the last-entry flag as for a
pilot, and [31:16] are ignored. For ISDB-Tsb the host loads, in each pilot
phase, the scattered pilots of that phase, the continual pilot and the four
TMCC carriers, in increasing carrier order, leaving out a scattered pilot
whose positions straddle a TMCC carrier, so that every entry has the same
index in all four pilot phases. FIT_A and FIT_B are computed over the pilots
alone. A DRM+ list holds no TMCC entry.

Acquisition and tracking
------------------------

A context that is enabled starts in acquisition. Its symbols are buffered
and searched, but not sent east. Every start cell of an enabled context
advances its symbol count by one modulo ``STD_FRAME``, whether or not the
burst gets a bank, and so does every counted run with no burst open, at
its end. The count that follows *c* is (*c* + 1) modulo ``STD_FRAME`` also
when the host has lowered ``STD_FRAME`` to *c* or below. For example, a
context at count 10 whose ``STD_FRAME`` is then written to 8 counts its
next symbol 3. Such a write reduces each count of its standard that is at or
above the new length to its remainder before ``reg_ack`` rises, so from the
acknowledge on ``CTX_STATE[23:16]`` reads 2 in the example and ``[25:24]``
follows it. The acknowledge then waits 9 ``clk_core`` cycles for each such
count, at most 17 of them (16 contexts and a running search), and 9 more
each time one of them changes in the meantime. A search result or a pair
partner's follow that falls in the wait is applied after it, and a start
cell or counted run in the wait is counted with either length, which gives
the same count once the wait ends. Raising ``STD_FRAME`` or writing 0 adds
no wait. The pilot phase is the count modulo 4. The search tests the
64 integer offsets from −32 to +31 on one buffered symbol, each
in three slope copies. When the best correlation power exceeds
``CTX_THRESHOLD``, the context takes that offset as ``d`` and the searched
symbol's count becomes 0. An ISDB-Tsb context enters state 1. A DRM+
context enters state 3 and sends nothing east or west until its next
symbol confirms the peak (specification, Slope-tolerant search). If that
symbol's pilots agree, the context enters state 1 and knows its frame, and
the symbol is the first one sent east, with its words sent west. If they
do not, or the next symbol gives no estimate, the context returns to state
0 with ``CTX_STATE[5:2]`` cleared and nothing sent. A dropped burst does so
at its start cell, a burst without its last pilot at its end, or at its
failed estimate when the host writes its pilot list meanwhile (Meeting
requests), and a counted run when it counts. Only the next symbol rejects
in this way: while a burst of it waits for its estimate, that estimate
decides, and a later start cell of the context dropped for want of a bank,
or a later counted run, leaves the candidate as it is. A burst of the
context that starts in the cycle of the rejection or later is one of a
context in acquisition (specification, Confirmation). When the next
symbol's own estimate rejects the candidate, a burst that a start cell of
the context opened behind it, before that estimate, is neither rotated nor
searched. Nothing of it goes east or west, its estimate is discarded, its
bank is free from its end, or at once if it has already ended, and it sets
no ``FLAGS.lost_pilot``. Its search decision, eight cycles after its end,
leaves the context waiting when the context is then in acquisition. A start
cell of the context after a rejecting run's end and before the run counts
(in cycle *e* + 1, where *e* is the cycle of the run's end in the west input
register) opens a burst of the candidate, which is neither rotated nor
searched. An ISDB-Tsb context
knows its frame once the TMCC synchronization word is found in its own
decisions, and the symbol that
completes the word then has count 16, so the next symbol is frame position
17. The rules for the decisions and the word are given in the
specification (ISDB-Tsb frame and search). Start cells
and counted runs of a context that come while it is searched count on from
its searched symbol, so the count after an acquisition is that of the
context's latest symbol, with the exceptions given under Meeting requests.

Later matches of the word are compared with the count as well. A match on
a symbol whose count is not a multiple of 4, before the frame is known, and
any match at another count once it is known, waits as the context's
candidate (``CTX_STATE[5]``). The other form of the word at the same count confirms
it, which moves the count, sets ``CTX_STATE[2]`` and ``CTX_STATE[4]``, and
restarts the context's loops as an acquisition does, with offset and state
kept. Once a context's loops run on their tracking gains, a symbol whose
pilots disagree with the previous symbol's, as they do when the count has
slipped, makes its loop update coast and sets ``CTX_STATE[3]``
(specification, Pilot estimator and loop filters).

``CTX_STATE[3]`` follows every loop update of the context, and an
acquisition, a confirmed move, a restart and the core reset clear it.
``CTX_STATE[4]`` is cleared only by a restart and the core reset, and
``CTX_STATE[5]`` by a restart, the core reset, a confirmation and a match
that needs none.

An ISDB-Tsb search that finds no peak rules out the searched symbol's count
modulo 4 for its context. A burst of an ISDB-Tsb context in acquisition is
not searched when its count modulo 4 is ruled out at the burst's end, that
is by the mask as it stands when the burst's search would be armed, eight
cycles after the end. A ruling, a restart or a clearing that comes while
the burst is still arriving therefore counts for it. When all four are
ruled out the mask clears, and an acquisition, a restart or the core reset
clears it too.

A context that has acquired is searched once more, on a symbol of count 0
whose own loop update is the context's ``CTX_GAINS[31:24]``-th update or a
later one. The first such symbol that ends while no search runs is
searched, and this search is not ranked against acquisitions. A count-0
symbol whose estimate fails has no loop update, so its bank is freed as for
any failed estimate, at its end when it ends without its last pilot (Cell
input), and the search waits for a later count-0 symbol. The bank stays
free from then until a start cell takes it. A
search that finds no peak, or finds it at the context's own offset, leaves
the context as it is. A peak at another offset moves the context to the
new offset:

* An ISDB-Tsb context restarts state 1 and keeps its count and frame.
* A DRM+ context becomes a candidate again. ``CTX_STATE`` shows state 3
  with the new offset and ``CTX_STATE[2]`` cleared, and the searched symbol
  counts 0. The context's next estimate confirms or rejects the candidate
  as after a first search. That is the first estimate of the context that
  completes after the result, also when its symbol was already in the
  estimator when the result came and was walked at the old offset. A
  confirmation sets ``CTX_STATE[2]`` again, and a rejection returns the
  context to state 0.

A symbol of the context that is already in its estimate when the result
moves the offset keeps its history and its old offset, and goes on as a
symbol in flight at an acquisition does (specification, Pilot estimator and
loop filters). Either way the context enters state 2 once the search is
done and its loops run on the tracking gains, which after a new offset
takes ``CTX_GAINS[31:24]`` more updates. Writing ``CTX_CONFIG.restart``
returns a context to acquisition.

Only one search runs at a time, and contexts in acquisition rank for it.
Contexts 0 and 1 rank above every other context. Within each group, the
contexts not searched since they entered acquisition rank first, by context
number, and the others follow with the context searched least recently
first. A context enters acquisition when it is enabled, at every
``CTX_CONFIG.restart`` (also one of a context already in acquisition), when
its DRM+ candidate is rejected, and at the core reset, so a restarted
context ranks as not searched. With
``CONTROL.pair`` set, the order between contexts 0 and 1 is instead bit 0
of a 16-bit LFSR: 0 puts context 0 first and 1 puts context 1 first. The
LFSR is set to 0xACE1 by the core reset and steps once each time a search
of context 0 or 1 starts, as
``s = (s >> 1) | ((s[0] ^ s[2] ^ s[3] ^ s[5]) << 15)``. A fixed alternation
would search the two branches on symbols of fixed parity, so with an even
frame length one branch would never be searched on its frame start.

When a burst of a context in acquisition has been written and no search
runs, the burst is searched unless both of these hold:

* another context in acquisition that ranks above the burst's own context
  is waiting,
* the burst's own context is not passed over.

Such a burst is refused for rank. A context is waiting from the end of any
of its bursts that ends while it is in acquisition and is not searched,
whatever the reason (a search was still running at the decision, it was
refused for rank, a start cell took its bank before the decision, its search
was abandoned, it was dropped for want of a bank, or it started while the
context was a DRM+ candidate that was rejected before the decision), until a search
of the context starts. The exception is an ISDB-Tsb
burst of a ruled-out phase, which asks for no search and so leaves its
context as it was. A context is passed over from a refusal for rank of one
of its bursts until a search of it starts. Entering acquisition clears
both, and so does ``CONTROL.enable`` going to 1. Only enabled contexts
count here, and only while ``CONTROL.enable`` is 1, so a burst that ends
while ``CONTROL.enable`` is 0 is searched whenever no search runs. A
context in state 3 is not in acquisition. The decision is taken when the
burst's search would be armed, eight cycles after its end. A burst whose
end comes while a search runs gives its bank up at its end. If the running
search has ended by the decision and no start cell has taken the bank, the
burst is searched. A burst whose bank a start cell has taken by then, also
in the cycle of the decision, is not searched, but it is ranked as if it
still held the bank, so its context is waiting, and is passed over too when
the burst is refused for rank.

No context's burst is therefore refused for rank twice in a row. After one
refusal, the context's next burst that is written while no search runs is
searched, whichever contexts are silent, never acquire or rank above it. A
context that sends no bursts, or whose every burst since it entered
acquisition was searched, is never waiting, so it keeps no burst from its
search.

A search runs for ``passes·(512 + LANES) + 3·LANES + 11`` cycles, where
``passes`` is ``INFO[12:8]`` (4,195 at 8 lanes, as ``SEARCH_LAST[15:0]``
reports), and holds its bank from its burst's end until it ends. A new
burst takes the other bank when that one is free, so at the 1,024-cycle spacing a search
completes as long as the other bank frees within 1,024 cycles. If a new
burst finds the other bank busy and needs the searched one, the search is
abandoned, ``FLAGS.search_abandoned`` is set, and the context is searched
again on a later symbol. Because searches take turns, at most one search
starts in that many cycles.

The searched bank is held in this way from the burst's end, although the
search is armed only at the decision, eight cycles later. A start cell in
those cycles or in the decision's own cycle that finds the other bank not
free therefore takes the burst's bank, the burst is not searched, and
``FLAGS.search_abandoned`` is set from the cycle after the start cell, as
for a running search. At its decision the burst leaves its context
waiting, or passed over when it is refused for rank, as any burst whose
bank a start cell took.

Whether a burst is to be searched is judged in every cycle from that cycle's
state, as the decision would take it then, and the bank of an ended burst of
a context in acquisition is searching while the burst is to be searched and
free while it is not (specification, Bank states). Of two bursts that have
ended with their decisions still to come, only the earlier can be searched,
because its search is armed at its decision, before the later one's. While
the earlier one is to be searched, the later one is therefore not searched,
and its bank is free from its own end. For example, when a burst of context
2 that is to be searched ends in cycle *b* and a two-cell burst of context 6
starts in *b*, a start cell of context 10 from *b* + 2 on takes the bank of
context 6's burst, and the search of context 2's burst is armed in *b* + 8
and runs.

With ``CONTROL.pair`` set, an offset and frame start found on context 0 or
1 of the DRM+ standard apply to both. For ISDB-Tsb each branch acquires on
its own search and finds its own frame, and the pair bit only orders the
searches. The two branches' bursts of one symbol must start less than
2,048 cycles apart. The partner's symbol that becomes frame position 0 is
its burst that started less than 2,048 cycles from the searched burst,
since both branches carry the same transmitted symbol, and its later
symbols count on from it whatever bursts of either branch come before the
confirmation.

After ``CTX_CONFIG.restart`` the context is in state 0, and its
``CTX_STATE`` offset and frame position are not defined until it acquires
again. A burst of the context that is still in the block when the restart
takes effect goes on as given under Meeting requests.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - host access to a pattern SRAM during a search of that standard
     - the access waits for the gap between two passes; the search is not disturbed
   * - host access to a pattern SRAM of the other standard, or with no search
     - performed at once
   * - host access to the pilot list while symbols arrive
     - performed in a cycle in which the estimator does not read the list
   * - host write of a pattern or pilot-list entry that a running search or symbol uses
     - the order is free: the search or symbol sees either the old or the new word. After a write to a pilot-list word in cycle *w*, the cycle in which the block performs it, the block reads that list again in cycles in which no walk reads the list, and knows its last pilot from cycle *w* + 69 on when no walk or other host access uses the list meanwhile. A burst of that list of a context that has acquired, whose start cell comes before then and whose end is in the west input register in cycle *w* + 2 or later, and that misses its last pilot, frees its bank and rejects a DRM+ candidate at its failed estimate, nine cycles after its end, instead of at its end. When such a burst rejects a candidate and its end is in cycle *b*, a start cell of its context in *b* to *b* + 8 opens a burst of the candidate, which is neither rotated nor searched, and nothing of it goes east or west. A start cell from *b* + 9 on opens a burst of a context in acquisition, which is not rotated and is searched under the usual rules (Acquisition and tracking). A burst that ends earlier is judged at its end by the list as it stood, and its estimate fails if it did not take that last pilot, whatever the walk reads after the write
   * - host write of a configuration register during a burst or search, other than ``CTX_CONFIG.restart``
     - takes effect from the next symbol or search
   * - host read of ``CTX_FREQ``, ``CTX_DRIFT`` or ``CTX_PHASE`` during the loop update of any context
     - the read waits until that update has been written back, and returns its values for the updated context
   * - ``CTX_CONFIG.restart`` of a context while a burst of that context is in the block
     - let the burst's start cell, last pilot and end be in the west input register in cycles *s*, *p* and *b*, and let the restart take effect in cycle *r*, the cycle after the block performs the write. With *r* up to *s* + 7 the whole burst is one of a context in acquisition: nothing of it goes east or west, it is searched at its end under the usual rules, and its bank is free again as after any such burst. From *r* = *s* + 8 on, the symbol is rotated with its own loop update and sent east in full, and its estimate is formed as without the restart, with the previous symbol's pilot errors as history where they are usable. With *r* up to *p* + 19 it sends no correction words and leaves ``CTX_FREQ``, ``CTX_DRIFT`` and ``CTX_PHASE`` as they were, and later than that its words come as usual in cycle *p* + 23. With *r* up to *b* + 7 the burst is then searched as one of a context in acquisition, and from *b* + 8 on it is not. ``CTX_STATE[5:2]`` read 0 after the restart in every order, also when a synchronization-word match in cycle *r* would have been taken at once or confirmed a candidate (specification, Reset and restart)
   * - start cell or counted run of a context after its searched burst has ended and up to the cycle in which its search result is applied
     - the count that the search gives the context advances with it, so an acquisition leaves the count of the context's latest symbol, the searched one being 0. This holds for every start cell and counted run after the searched burst's end, also one that counts before the search is armed or in the cycle in which the result is applied. A start cell of the searched context or of its pair partner holds the result for the seven cycles after it, and a start cell of context 0 or 1 in the result's cycle holds it too (specification, Loop budget). A start cell of contexts 2 to 15 in the result's own cycle is tracked with the offset, frame and count that the result gives. A symbol of the context that is tracked after the acquisition leaves its pilot errors as history for its next symbol, whatever the distance of its start from the result
   * - two symbols of one context, the second before the first's loop update is written back
     - the second uses the first's updated state, or, when the first's estimate fails, the state as it was before the first, in whichever cycle the second's start cell reaches the loops
   * - new burst and a search both need a bank, the search running or its burst ended and its search still to be armed
     - the burst wins, the search is abandoned and ``FLAGS.search_abandoned`` is set
   * - start cell that takes the bank of a burst to be searched in the cycle of that burst's search decision
     - the burst is not searched, as with a start cell in the eight cycles before, and ``FLAGS.search_abandoned`` is set
   * - TMCC word completed by a symbol whose context has already started its next burst, or counted a run with no burst open
     - the count moves by the same amount whichever came first, so the frame position applies from the next symbol in both orders
   * - count move from a found or confirmed synchronization word and a counted run of the same context, in the same cycle or in adjacent cycles
     - each is applied once. In the same cycle the run counts first and the move follows a cycle later, as behind a start cell. In every order the count ends at its old value plus one plus the move, modulo ``STD_FRAME``, and the frame position applies from the context's next start cell
   * - start cell of a context in the west input register two cycles after the end of a counted run of the same context, so that both counts fall in one cycle
     - the count advances by two, and the new burst takes the second value, as if the run had counted a cycle earlier. With the start cell one cycle earlier or later each counts in its own cycle, with the same result
   * - confirmed count move of a context whose next burst started before the restart reached the loops
     - as for an acquisition: that symbol is rotated with its update, but sends no words and writes no state, and its history is unusable
   * - branch 1's burst of an OFDM symbol before or after branch 0's, ISDB-Tsb pair
     - no outcome depends on the order, since the branches share no count
   * - burst dropped for want of a bank, of a context in acquisition or tracking
     - its context's count advances, it gives no TMCC decision, and the next symbol gives none either
   * - three bursts in a row with the third starting before any bank is free or searching
     - the third is dropped with ``FLAGS.overrun``; a bank whose rotation reader is ahead of the new burst's first carrier counts as free
   * - host write of 1 to a ``FLAGS`` bit in the cycle in which the block sets that bit
     - the bit stays set

Resets
------

Both resets are asserted and released through two-flop synchronizers of
their own clock, so a reset takes effect two clock edges after its pin
falls and ends two edges after it rises. The clock must run during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``rst_core_n`` alone
     - every ``clk_core`` register returns to its reset value, both banks are freed, the east and west outputs stop at once, every context returns to acquisition with its symbol count, TMCC decision word and count, candidate match, ruled-out phases and ``CTX_STATE[5:2]`` cleared, ``FLAGS`` reads 0, and the last burst and run are forgotten, so no run after the reset is a remainder or is taken over by a late start, and a run that has not reached its count when the reset takes effect is never counted. SRAM contents are kept. The register port holds ``reg_ack`` low until the core is out of reset and has read the whole pilot list, 545 ``clk_core`` cycles after the reset ends, and then performs a pending request. A request that the core performed before the reset stays pending while ``reg_req`` is high, so it is performed again, and a read then returns the register's value after the reset
   * - ``rst_reg_n`` alone
     - the register port returns to idle with ``reg_ack`` low. A core access not yet performed is abandoned; one already performed completes with its result dropped. After the reset the port takes a new request only once the core has lowered its done level
   * - both
     - as each of them

No port accepts a transfer while the logic behind it is in reset. After
``rst_core_n`` ends, cells are taken again from the next start cell.
