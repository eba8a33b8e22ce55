=========================
Saloum-SYNC specification
=========================

Saloum-SYNC (``saloum_sync``) is the post-FFT synchronizer of our DRM+ and
ISDB-Tsb VHF receiver. It sits between the streaming FFT on its west side and
the equalizer on its east side, and serves up to 16 channel contexts: two
foreground tuners with diversity, and the rest on background scan. For every
context it finds frame start and integer carrier offset, tracks common phase,
fractional frequency and sampling drift from the pilots, corrects every cell
and sends it east. The fractional frequency and drift go back west to the
resampler. The block is one flat level in IHP SG13G2 at 121.905 MHz, with
about 32,000 placed instances and seven SRAMs.

This page describes release 2.3. Its function is that of release 2.0, whose
search tolerates timing slopes (*Slope-tolerant search*) and confirms a
DRM+ peak before the context acquires, with a search ranking that no
context can block (*Search and acquisition time*) and the faults of rows 44
to 60 of *Saloum-SYNC design review* mended. The rest of the function is
that of release 1.2, which changed how an ISDB-Tsb context keeps its symbol
count and how pilots are unwrapped. Where a rule changed up to release 2.0,
its section says what the earlier release does instead. What is seen at the
ports and registers is specified in *Saloum-SYNC interface*, and this page
does not repeat it. Figures here come from the kit's LEF and Liberty, from
our own estimates (marked as such), or from a run under ``runs/``. No run
has been recorded yet, so every figure that depends on the implementation
is still an estimate.


Function
========

Method
------

A residual carrier offset turns every carrier of a symbol by the same phase,
and a sampling clock offset turns carrier *k* by a phase that grows with *k*.
A line fitted to the pilots' phase error against carrier index therefore
gives both, the intercept as common phase and the slope as sampling drift.
This is the frequency-domain estimator of "A 0.5 V 4.85 Mbps Dual-Mode
Baseband Transceiver With Extended Frequency Calibration for Biotelemetry
Applications" (IEEE Journal of Solid-State Circuits, November 2009, Section
IV.B), and the OFDM baseband transceiver for wireless body area networks
(WiBoC) tracks the same two residuals after its FFT (Section II.B). We add a
frequency loop on the change of common phase from one symbol to the next, a
correlation search for the integer offset, and state per context, so that one
block serves 16 channels.

Search range
------------

The search range follows from the 100 ppm clock tolerance of the same JSSC
paper (abstract and Section VI.C). At the top of each band the offset is:

========== ========== ============ ================ ===================
standard   band top   100 ppm      carrier spacing  offset in carriers
========== ========== ============ ================ ===================
DRM+       108 MHz    10.8 kHz     444 Hz           24
ISDB-Tsb   222 MHz    22.2 kHz     992 Hz           22
========== ========== ============ ================ ===================

A search over the 64 offsets from −32 to +31 carriers covers both standards
with room to spare.

Units
-----

=================== ============================== =========================== ==================================================================
unit                module                         clock region                job
=================== ============================== =========================== ==================================================================
input stage         ``input_stage``                ungated                     west port registers, symbol framing, bank choice
vectoring CORDIC    ``cordic_vector``              input and buffers           I and Q to magnitude and phase
symbol buffer       ``symbol_buffer``              input and buffers           two two-port banks, written from the CORDIC, read by search and rotator,
                                                                               port B on the rotator's clock
correlator          ``correlator``,                correlator bank             ``LANES`` lanes, pattern delay line, peak search
                    ``correlator_lane``
pilot estimator     ``pilot_estimator``            pilot and loops             pilot list walk, reference and history differences, line fit
loop filters        ``loop_filters``               pilot and loops             three coupled loops per context, loop-state read-modify-write, west outputs
rotator             ``rotator``, ``cordic_rotate`` rotator and output          angle per carrier, rotation CORDIC, east outputs
register file       ``reg_file``                   register and pattern load   configuration and status, SRAM loads and reads
register port       ``reg_port``                   ``clk_reg``                 four-phase handshake, crossings
sequencer           ``sequencer``                  ungated                     bank and search scheduling, region enables
=================== ============================== =========================== ==================================================================

Every kit cell that the RTL instantiates sits behind a wrapper:
``sram_512x32_2p``, ``sram_512x32``, ``sram_512x16``, ``sram_64x64``,
``clock_gate``, ``clock_mux``, ``sync_cell`` and ``reset_sync``. The number
of correlator lanes is the parameter ``LANES``, 8 in this build, the
smallest the design accepts (8 to 24), because the block came out at about
twice the planned size (run record 001).

Data flow
---------

A cell taken by the west input register is turned into magnitude and phase
by the vectoring CORDIC and written to a symbol bank at the address given by
its carrier. We keep cells in polar form because the correlator and the
pilot estimator need only phases, and the rotator then needs one CORDIC.

For a context in acquisition the correlator searches one buffered symbol for
the integer offset and frame start. It compares phase differences between
reference cells with the pattern that the host has loaded for the context's
standard, so a channel phase that changes slowly across the band cancels.
The reference cells are the time-reference cells in DRM+, and in ISDB-Tsb
the scattered pilots of pilot phase 0 with the continual pilot. Neither
standard's tables are built into the hardware.

For a context that has acquired, the pilot estimator walks the pilot list of
the context's standard and pilot phase as the cells come out of the CORDIC.
It compares each pilot with its reference and with the same pilot in the
context's previous symbol, and fits a line to the phase error against
carrier index. The loop filters turn the fit into common phase, fractional
frequency and sampling drift, and the rotator turns every cell of the symbol
back by the resulting angle and sends it east.

The integer offset *d* is removed inside the block and nowhere else. The
estimator matches list carrier *k* at received carrier *k + d*, and the
rotator sends received carrier *k + d* out as carrier *k*. The words sent
west carry only the fractional frequency and the drift, which the resampler
removes, so the loops track what is left after it. The resampler's delay in
symbols is a register (``CONTROL[7:4]``), and the loop model allows for it.

An integer offset also advances every carrier by *d·G* turns a symbol, *G*
being the guard ratio, which the loops subtract so that it is not taken for
a fractional offset (see the loop update below).

Contexts 0 and 1 are the foreground pair. With ``CONTROL.pair`` set, the
frame start and integer offset found on either branch of a DRM+ pair apply
to both, so a faded branch still acquires. An ISDB-Tsb context takes its
frame start from the TMCC synchronization word, and each branch of an
ISDB-Tsb pair acquires on its own (see *ISDB-Tsb frame and search*).


.. include:: arithmetic.rst


.. include:: pilot_loops.rst


Pilot loop budget
=================

The requirement is at most 28 cycles from a symbol's last pilot in the west
input register to that symbol's first corrected cell in the east output
register. We count clock edges, with edge 0 the one that loads the last pilot
into the input register. Only the angle path counts. The symbol's first
cells are read on port B of its bank and gain-compensated while the estimate
is formed, and the pilot list, history and loop state are all read ahead.

======================================================================== ========= ==========
step                                                                     edges     at edge
======================================================================== ========= ==========
last pilot in the west input register                                              0
vectoring CORDIC, eight stages of two iterations                         8         8
pilot estimator and loop filters, up to ``rotation_valid``               10        18
hop across the SRAM band with the phase subtraction, rotation CORDIC     9         27
whose last stage is the east output register
requirement                                                                        28
======================================================================== ========= ==========

That leaves one cycle of margin. The steps inside the estimator and the
loops are in *Pilot estimator and loop filters* above. The rotator's gate
opens when its bank starts waiting for the estimate, well before the first
angle is needed.

The plan put three iterations in a stage, expecting about 5 ns at the slow
corner. The first synthesis of the whole design (run 002) measured about
9 ns for three chained iterations of a 20-bit add and select, so each stage
holds two. The two extra stages of each CORDIC are paid for without new
cycles elsewhere: the vectoring pre-rotation folds into the first stage's
adders, the rotator forms its first phase difference in the hop register,
and the rotation CORDIC's last stage drives the east port directly.

The workload run prints ``FIGURE pilot_latency_cycles``, and sign-off holds
it to 28 (goal ``bench_pilot_latency_cycles``).


ISDB-Tsb frame and search
=========================

An ISDB-Tsb context gets three things from two sources. The correlator gives
the integer offset and the scattered-pilot phase, and the TMCC
synchronization word gives the frame start. Continual pilots cannot mark the
frame, because they are the same in every symbol. The carrier map below is
that of one segment in mode 3 with synchronous modulation, 433 carriers, as
given in ARIB STD-B31 "Transmission system for digital terrestrial
television broadcasting", Section 3 (frame structure of the OFDM segment for
synchronous modulation, and the arrangement of the AC and TMCC carriers for
mode 3), on which ARIB STD-B29 "Transmission system for digital terrestrial
sound broadcasting" builds its one-segment format.

Carrier map
-----------

Carriers are numbered 0 to 432 within the segment, and the burst holds
carrier *k* at cell 32 + *k*.

================ ==================================================== ==========================================
carriers         positions                                            modulation
================ ==================================================== ==========================================
scattered pilots 3·(*n* mod 4) + 12·*p* in symbol *n* of the frame    BPSK from the carrier's PRBS bit
continual pilot  432                                                  BPSK from the carrier's PRBS bit
TMCC             70, 133, 233, 410                                    DBPSK, one bit per symbol, the same bit on all four
AC               10, 28, 161, 191, 277, 316, 335, 425                 DBPSK, auxiliary data
================ ==================================================== ==========================================

The PRBS is the standard's generator x\ :sup:`11` + x\ :sup:`9` + 1,
clocked once per carrier from carrier 0. The frame is 204 symbols, and 204
is a multiple of 4, so the pilot phase of frame position *n* is *n* mod 4 in
every frame. We could not check the TMCC and AC carrier numbers or the
PRBS initial state of this segment against the standard's text. The model
uses the numbers above and an all-ones initial state, and says so where it
types them in. Neither is built into the hardware. They reach the block
only as pattern and pilot-list words that the host loads.

TMCC decisions
--------------

The TMCC carriers are entries of their own type in the pilot list of every
pilot phase (see the pilot-list word in *Saloum-SYNC interface*). The
estimator walks them with the pilots, in carrier order, but leaves them out
of the unwrap, the fit and the history sums. It stores each one's phase in
the history like a pilot's error, with a reference of 0, so entry *i* must
describe the same TMCC carrier in all four pilot phases. A scattered pilot
whose four positions straddle a TMCC carrier (slots 11, 19 and 34 of the map
above) is therefore left out of the list, and every entry keeps its index in
every pilot phase. This leaves gaps of 24 carriers between listed pilots.
The unwrap takes each of them about twice the 12-carrier step before it,
so an ISDB-Tsb symbol is estimated right up to a timing slope of 1/24 turn
a carrier less noise (*Pilot estimator and loop filters*). Release 1.1
instead unwrapped them about zero, which held only below 1/48.

For a TMCC entry *i* of a symbol whose history is usable (same rule as the
history difference in *Pilot estimator and loop filters*), the estimator
forms

* the predicted advance ``ν = wrap16((f + (g << 8)) >>> 8)``, where *f* is
  the frequency state and *g* the guard term of the loop update that this
  symbol will run, both read ahead with the loop state,
* ``δ_i = wrap16(φ_i − p_i − ν)``, with *p_i* the phase stored by the
  previous symbol,
* ``S = Σ cos64[δ_i[15:10]]`` over the symbol's TMCC entries, in 12 bits,
  with the correlator's cosine table. The index is the top six bits of δ
  taken as unsigned, so δ = −1024 reads entry 63.

The decision bit is 1 when ``S < 0``, that is when the TMCC carriers turned
by about half a turn since the previous symbol. A symbol gives a valid
decision when its estimate completes, its history was usable, and its list
holds at least one TMCC entry.

Synchronization word
--------------------

Bits B1 to B16 of every TMCC frame are the synchronization word, and the two
forms alternate from frame to frame (ARIB STD-B31, Section 3, TMCC
synchronizing signal). B0 is the differential reference, so the decision of
frame position *n* is B\ :sub:`n`, and the word is complete with the
decision of position 16.

============ ======================== ========
form         B1 to B16                word
============ ======================== ========
w0           0011010111101110         0x35EE
w1           1100101000010001         0xCA11
============ ======================== ========

The sequencer keeps, per context, a 16-bit decision word and a count of
valid decisions in a row (5 bits, held at 16). At each loop update of the
context it shifts the decision into bit 0 of the word and steps the count,
or clears the count if the symbol gave no valid decision. A *match* is a
count of 16 with the word equal to either form. The decided symbol is then
frame position 16, so a match on a symbol that carried count *x* calls
for a move of the context's count by 16 − *x* modulo ``STD_FRAME``. What
the match does depends on the move and on whether the context knows its
frame (``CTX_STATE`` bit 2):

.. list-table::
   :header-rows: 1

   * - match
     - outcome
   * - frame known, no move (*x* is 16 modulo ``STD_FRAME``)
     - the frame is confirmed, and a waiting candidate is dropped
   * - frame not known, *x* a multiple of 4
     - taken at once: the count moves, bit 2 is set, a waiting candidate is
       dropped
   * - another form than the candidate's, at the candidate's count *x*
     - confirmed: the count moves, bits 2 and 4 are set, the candidate is
       dropped, and the loops restart
   * - any other
     - becomes the context's candidate, replacing any earlier one, and sets
       bit 5

The move is added to the count one cycle after the decision. A start cell
of the context that came before the update is shifted with the rest, so
the new frame position applies exactly from the next symbol either way.
``cell_out_frame`` marks frame position 0 of a context only while bit 2 is
set. ``STD_FRAME`` must be at least 16 for the frame to be found.

A first match at a count that is a multiple of 4 needs no confirmation.
Its move is then a multiple of 4 too, since both standards' frames are,
and the searched symbol has already fixed the pilot phase, so a true first
frame always keeps it. A false first match moves the pilot phase,
and because the TMCC parameters repeat from frame to frame such a false
window would come back at every acquisition of the station. It is
therefore taken only when the other form of the word, which alternates
from frame to frame, matches at the same count one frame later. The same
confirmation moves a known frame. A single match never moves it, because a
false match in tracking would move the pilot phase and break the loops,
while a match at another count that the next frame confirms means that
the count has slipped (*Lost symbols*). A false match has a chance of about
2 in 2^16 in each window of random TMCC content. A false candidate is
replaced by the next true match, and a confirmation would need the other
form at the same count a frame later.

A confirmed move restarts the context's loops as an acquisition does. The
offset, the state and the search history stay, but the loop state becomes
invalid and the history unusable, so the next update starts afresh and
sends zero words west, and the acquisition gains apply again
(``CTX_STATE`` shows state 1 until the count reaches
``CTX_GAINS[31:24]``). The symbol whose decision confirmed the move is
already in its update when the restart comes, so it is rotated and sent
east with that update, but it sends no correction words and leaves
``CTX_FREQ``, ``CTX_DRIFT`` and ``CTX_PHASE`` as they were.

Release 1.1 instead ignored every match once the frame was known, and took
every first match at once, whatever its move.

Lost symbols
------------

Every start cell of an enabled context advances the context's symbol count
by one, modulo ``STD_FRAME``, in every state. This includes a burst that is
dropped for want of a bank and a burst that ends without its last pilot. A
dropped or malformed symbol gives no decision and leaves the history
unusable, so the symbol after it gives none either. The decision count
restarts, and a word that contains the lost symbol is not matched, but the
count and the frame stay right, and the next frame's word is found.

A burst whose start cell is lost arrives as a run of cells with no burst
open, and that run counts as a symbol of the context that its cells carry,
as a dropped burst does. The cells themselves are dropped. The run must
not be a piece of a burst that has already been counted, so two cases are
told apart by the input stage (see *Saloum-SYNC interface*, Cell input):

* A one-cycle gap in the middle of a burst ends the burst, and the cells
  after it continue its context at its expected carrier. Such a remainder
  is not counted.
* A start flag that comes a cell or more late follows the run directly.
  The late start opens its burst and counts the symbol as any start does,
  and the run is not counted.

The input stage therefore counts a run only when it has ended, because
until then a start flag of its own context can still follow it. A run
ended by a gap, by a start cell of another context or by a cell of another
context counts one symbol. A run ended by an accepted start cell of its
own context counts nothing, and sets no flag. A late start thus behaves as
in release 1.1, which dropped the run's cells and counted the start.

A burst that loses its start right behind a burst of another context, with
no gap, shows as cells of another context below the open burst's expected
carrier. These end the open burst and start a run of their own. After a
counted run the context's next symbol finds its history two pilot phases
back and unusable, so it gives no TMCC decision, but the count and the
frame stay right. After a late start the history stays usable.

A whole burst that is lost before it reaches the block cannot be seen.
The count then falls one symbol behind, and every later symbol walks the
list of the wrong pilot phase, whose scattered-pilot entries lie on data
carriers. Two changes bring such a context back:

1. Its first symbol after the loss still has a usable history, and the
   pilot coherence of *Pilot estimator and loop filters* finds it
   incoherent. From then on its loop updates coast, so neither its loops
   nor the resampler follow the data carriers, and ``CTX_STATE`` bit 3
   says so.
2. The TMCC carriers do not move with the pilot phase, so their decisions
   stay valid and the word matches at count 15. The match becomes the
   candidate, the next frame's match of the other form confirms it, and
   the count moves by one, with the loops restarted.

The context is back on its frame and tracking at most 220 symbols plus one
frame after the loss, 424 symbols at ``STD_FRAME`` 204 (about 0.53 s in
mode 3 with a guard ratio of 1/4), with the loops coasting until then.
Release 1.1 instead dropped a run with no burst open without counting it,
so a lost start cell slipped the count by one, and a slipped count was
never recovered inside the block.

Slope-tolerant search
---------------------

A timing slope *s* (turn a carrier, from an FFT window a few samples off)
turns the difference between two reference cells *m* carriers apart by
*s·m*. The ISDB-Tsb references are all 12 carriers apart, so every
difference turns alike and the power does not change. The DRM+ references
lie 2 to about 30 carriers apart on the model's map, so their differences
turn by different amounts and the peak falls. Release 1.3 searched at zero
slope alone and lost the DRM+ peak above about 0.015, which stopped DRM+
acquisition there although tracking holds to 0.04.

The correlator therefore searches three slope copies of the symbol. Copy
*h* turns bank address *m* by −*s_h·m*, and every lane keeps ``C_cos`` and
``C_sin`` per copy (*Arithmetic*, Correlator). The correction depends on
the address alone, so it is right for a difference of any span. The best
(offset, copy) of the whole search wins. At equal power the smaller offset
wins, then the lower copy number, and ``SEARCH_LAST[30:29]`` reports the
copy.

====== ============= ===================
copy   word *s_h*    slope
====== ============= ===================
0      0             0
1      +1769         +0.027 turn a carrier
2      −1769         −0.027 turn a carrier
====== ============= ===================

The lanes form the copies from one phase. A lane keeps a single ``last``,
that of copy 0, and a turned copy's error is copy 0's error less *s_h*
times the addresses since the previous flagged pattern word. That turn is
formed once, where the pattern word enters the delay line, and travels down
the line with the word. Copies 1 and 2 have opposite slope words, so one
16-bit turn serves both (copy 1 subtracts it, copy 2 adds it). Because
*s_h·m* − *s_h·m'* = *s_h*·(*m* − *m'*) modulo 2^16, the error is the
arithmetic's own, bit for bit. For example, with flagged words at addresses
40 and 43 the word at 43 carries 3 × 1769 = 5307, and a lane whose copy 0
error there is 1000 gives copy 1 the error 1000 − 5307 = 61229 and copy 2
the error 6307, both modulo 2^16.

With copies at 0 and ±*a*, the worst point lies midway between two copies
(*a*/2) or at the range's end (0.04 − *a*), which balance at *a* = 0.027.
The table gives the noise-free DRM+ power at the true offset on the model's
map (model test ``test_search_takes_the_nearest_copy_at_the_true_offset``
and a print of the same powers, commit ecd6630). Release 1.3's DRM+ rule
needed 6,000,004.

=============== ============== ============== ============== ==========
slope           copy 0         copy 1         copy 2         winner
=============== ============== ============== ============== ==========
0               8,536,597      3,204,626      3,204,626      0
+0.0135         6,203,408      6,203,408      1,655,560      0
+0.027          3,204,626      8,551,285      377,369        1
+0.04           1,794,290      6,389,986      433,540        1
=============== ============== ============== ============== ==========

Negative slopes mirror the table with copies 1 and 2 exchanged. The worst
power from −0.04 to +0.04 is 6,203,408, midway between copies. Five copies
at 0, ±0.02 and ±0.04 would keep 7,195,172, but cost two more sets of
``last``, ``C_cos`` and ``C_sin`` in every lane (832 registers at 8 lanes),
and three copies with the confirmation below meet the target. An
ISDB-Tsb search gives the same power in every copy but for the table's
rounding (within 3%).

Thresholds
~~~~~~~~~~

On a DRM+ symbol without time references, the 23 differences of an
(offset, copy) fall on data, pilots and guard cells, so each trial's sum is
that of 23 random entries of the cosine and sine tables (mean power about
371,000). A search makes 64·*H* = 192 such trials. We compute the tail of
one trial's power with a saddlepoint density integrated over the tail, and
check it with exponentially tilted Monte Carlo (within 6%) and with plain
Monte Carlo where that has hits (``python3 model/false_tail.py``, commit
ecd6630). On 240 DRM+ symbols of the model at random slopes and offsets the
46,080 trial powers follow this tail (model test
``test_false_rate_on_symbols_without_references``).

==================================== ================== ===================
case                                 trials a search    false peak a search
==================================== ================== ===================
release 1.3, ``CTX_THRESHOLD`` 1.5 M 64                 6.7·10^-8
DRM+, ``CTX_THRESHOLD`` 1,300,000    192                9.0·10^-6
DRM+ after the step sum              192                3.6·10^-8
ISDB-Tsb release 1.3, 2,000,000      64                 1.6·10^-5
ISDB-Tsb, 2,150,000                  192                1.3·10^-5
==================================== ================== ===================

A DRM+ peak found at 1,300,000 (a power of at least 5,200,004) is only a
candidate. A false candidate lands at a wrong offset 63 times in 64, where
the step sum below passes with probability 1.3·10^-4, and at the true
offset once in 64, where it passes whenever the searched symbol's count
has the pilot phase of a frame start (at most one symbol in four). That
gives 3.6·10^-8 false frame starts a search, below release 1.3's, and
1.4·10^-6 for the 39 symbols without time references of a 40-symbol
frame. The worst true peak is 19% above the threshold. ISDB-Tsb has no
confirmation, so its threshold is raised to 2,150,000 to keep the rate a
search below release 1.3's. Its noise-free peak (20.9 M) stays 2.4 times
above it and its largest alias at another pilot phase (2.4 M) 3.5 times
below. The host must load these two values.

At the noise of the bench's timing-slope case (60 on a gain of 8,000), 70
frame-start symbols at 0, ±0.0135, ±0.027 and ±0.04 with a fractional
offset of ±0.45 were all found at the true offset and confirmed by the next
symbol (model test ``test_detection_at_the_bench_noise``, commit ecd6630).
No false peak is expected at that noise in a run of the bench.

Confirmation
~~~~~~~~~~~~

When a DRM+ search finds a peak, the context takes the offset and the
searched symbol's count 0 as an acquisition does, but enters state 3
(candidate) with its frame unknown, and the sequencer keeps the winning
copy. The context's next symbol is walked by the estimator at that offset
as the first symbol after an acquisition is. Its step sum adds ``cos64`` of
each step between neighbouring pilots less the copy's slope over their
gap, and the candidate holds when the sum reaches 64 a step, the share
that the coherence sum of release 1.2 uses (*Arithmetic*, Step sum).

* If it holds, the context enters state 1 with its frame known, and the
  symbol goes on as the first tracked symbol of release 1.3: its loop
  update runs, its words go west and the symbol is rotated and sent east.
  On a diversity pair the partner takes the offset and the count then,
  and a search of the partner that is still running changes nothing.
* If it fails, the context returns to acquisition as after a restart
  (``CTX_STATE[5:2]`` cleared, loops invalid), the symbol is not rotated,
  no words go west, and its bank is free once the estimate is done.
* A next symbol that gives no estimate rejects the candidate too: a burst
  dropped for want of a bank, at its start cell, a burst that ends without
  its last pilot, at its end, and a counted run with no burst open, when
  it counts. A burst whose pilot list the host writes while it arrives, or
  shortly before, rejects it at its failed estimate instead, nine cycles
  after its end (*Bank states*).

Only the next symbol rejects in these ways. While a burst of it waits for
its estimate, that estimate decides, and a later start cell of the context
dropped for want of a bank, or a later counted run, leaves the candidate as
it is. A burst of the context whose start cell comes in the cycle of the
rejection or later is one of a context in acquisition, so it is not rotated
and is searched under the usual rules. When the next symbol's own estimate
rejects the candidate, a burst that a start cell of the context opened
behind it, before that estimate, is neither rotated nor searched: nothing
of it is sent east or west, its estimate is discarded, its bank is free
from its end, or at once if it has already ended, and it sets no
``FLAGS.lost_pilot``. Its search decision, eight cycles after its end,
leaves the context waiting when the context is then in acquisition. For
example, when a burst without its last pilot ends in cycle *b* and its
failed estimate rejects the candidate in *b* + 9, a start cell of the
context in *b* to *b* + 8 opens a burst of the candidate, and one from
*b* + 9 on a burst of a context in acquisition. A start cell of the context
after a rejecting run's end and before the run counts (in cycle *e* + 1,
where *e* is the cycle of the run's end in the west input register) opens a
burst of the candidate, which is neither rotated nor searched.

The burst that confirms or rejects a candidate is never searched, also when
it rejects it. So until its candidate holds, a context sends nothing east
or west. The history sum of release 1.2 cannot decide here: it needs the
previous symbol's pilots, which the searched symbol does not give, and it
turns with the fractional frequency, which is not yet corrected (a fraction
of 0.45 puts the history differences near half a turn). The step sum
compares pilots within one symbol, so common phase and fractional frequency
cancel, and it reuses the coherence sum's table and accumulator, which the
confirming symbol leaves idle. The copy's turn over each gap comes from a
multiply by the copy's constant slope word, formed as the pilot is matched.

The winning copy's slope serves the step sum alone. It does not seed the
loops or ``CTX_PHASE``: the confirming symbol has no usable history, its own
fit gives the first update its slope, and the first symbol with a history
takes its previous-slope term from that update, as in release 1.3. An
ISDB-Tsb context has no candidate state and seeds nothing (zero), so a
copy that wins by rounding cannot offset its history differences (model test ``test_first_tracked_isdb_symbol_seeds_zero``).

Every context of either standard then acquires at the true offset, DRM+ on
its frame-start symbol, and tracks at every constant slope from −0.04 to
+0.04 in steps of 0.005 at the bench's noise (model tests
``test_drm_acquires_and_tracks_across_the_sweep`` and
``test_isdb_acquires_and_tracks_across_the_sweep``, commit ecd6630). Release
1.3 failed the DRM+ sweep from ±0.015 outward, with no peak. ISDB-Tsb holds
to 1/24 turn a carrier, beyond which pilots 12 carriers apart cannot tell a
slope from one 1/12 away.

Search on the real map
----------------------

The ISDB-Tsb pattern holds the scattered pilots of pilot phase 0 and the
continual pilot, 37 flagged carriers 12 apart with their PRBS phases, so the
correlator sums 36 differences. A peak above the threshold gives the offset
and pilot phase 0 for the searched symbol. Scattered pilots move 3 carriers
a symbol, so a symbol of pilot phase *q* puts its pilots where the phase-0
pattern lands at offset *d* + 3*q* + 12*j*. The pilots there are other
carriers of the PRBS, and their differences agree with the pattern's only by
chance. The table gives the correlation power of noise-free symbols of each
pilot phase at offset 0 on the model's carrier map, with data on the other
carriers (model test ``test_isdb_alias_margin``).

============ ===================== =========================================
pilot phase  power at offset 0     largest power at any other offset
============ ===================== =========================================
0            20,949,840            2,441,800 (offset 16)
1            below 2,441,800       2,441,800 (offset 16)
2            below 2,441,800       2,441,800 (offset 16), 2,245,882 (−6)
3            below 2,441,800       2,441,800 (offset 16)
============ ===================== =========================================

At offset 0 all 36 differences of a phase-0 symbol agree with the pattern.
At the aliased offsets of the other phases the net agreement (agreeing less
disagreeing differences) stays at or below 13 of 36 for the PRBS initial
states that we tried (model test
``test_isdb_alias_net_agreement_over_initial_states``). We load
``CTX_THRESHOLD`` with 2,150,000 for ISDB-Tsb (*Slope-tolerant search*), so a
peak needs a power of at least 8,600,004. That is 2.4 times below the
noise-free peak and 3.5 times above the largest power that another offset
or pilot phase gives, in every slope copy, because all the differences span
12 carriers. A search therefore never ends at an aliased offset, and it
finds no peak on a symbol of pilot phase 1, 2 or 3.

That leaves a hazard of its own. Searches take turns, so a context can be
searched on every second or fourth symbol and never on one of pilot phase 0.
The search rule is changed for ISDB-Tsb contexts to avoid it. The sequencer
keeps a 4-bit mask of ruled-out phases per context, indexed by the symbol
count modulo 4. A search that completes without a peak sets the bit of the
searched symbol's count. A burst of a context in acquisition is a search
candidate only if its bit is clear at the burst's end, when its search
would be armed, so a ruling, a restart or a clearing that comes while the
burst arrives counts for it. When all four bits are set they are
cleared together, and acquisition, a restart and the core reset clear the
mask. A steady signal is therefore acquired within four searches, whatever
the pilot phase of the first searched symbol. The mask does not apply to
DRM+, whose time reference marks a frame start and not a pilot phase.

On a peak the context takes the offset, and its symbol count is moved so
that the searched symbol counts as 0 modulo 4. The confirming second search
runs on frame position 0, which is of pilot phase 0 once the frame is known.
If it finds a peak at another offset, an ISDB-Tsb context takes the new
offset and restarts state 1 with its count and frame kept.

Diversity pair
--------------

The two branches' bursts of one OFDM symbol can arrive in either order, so
a count copied from one branch to the other can put the later branch one
symbol off. With ``CONTROL.pair`` set, an ISDB-Tsb search result therefore
applies to the searched branch alone. Each branch is searched, acquires and
finds its synchronization word in its own decisions, and the pair bit only
orders the two branches' searches. DRM+ pairs keep the shared acquisition.

Reset and restart
-----------------

The core reset clears the decision word, the decision count, the phase
mask, the symbol count, the candidate match and ``CTX_STATE`` bits 2 to 5
of every context. A restart clears the same for its context, except the
symbol count, which keeps running. An acquisition from state 0 clears the
decision count and bit 2, and every acquisition clears bit 3. A
confirming search that moves the offset keeps the decision count and bit 2,
as above. None of this state is in an SRAM.

A restart from the host takes effect in the cycle after the block performs
the write of ``CTX_CONFIG.restart``, and from that cycle the context is in
acquisition. A burst of the context that started earlier can still be in
the block then. Let that burst's start cell, last pilot and end be in the
west input register in cycles *s*, *p* and *b*, and let the restart take
effect in cycle *r*.

With *r* up to *s* + 7 the start cell reaches the pilot estimator after the
restart, so the whole burst is one of a context in acquisition. Nothing of
it is sent east, it sends no correction words, ``CTX_FREQ``, ``CTX_DRIFT``
and ``CTX_PHASE`` keep their values, and it is searched at its end under the
usual rules. Its bank is then free again exactly as after any burst of a
context in acquisition, so both banks keep taking bursts.

From *r* = *s* + 8 on, the burst's first cells have reached the pilot
estimator and the loops, and its symbol goes on as follows:

* It is rotated with its own loop update and sent east in full.
* With *r* up to *p* + 19 it sends no correction words and leaves
  ``CTX_FREQ``, ``CTX_DRIFT`` and ``CTX_PHASE`` as they were, as the
  symbol of a confirmed move does. Later than that its words leave as
  usual, in cycle *p* + 23.
* With *r* up to *b* + 7 its search has not been armed, so the burst ends
  as one of a context in acquisition and is searched under the usual
  rules. The context can acquire on that very symbol. From *b* + 8 on it
  is not searched.
* Whatever its TMCC decision, ``CTX_STATE`` bits 2 to 5 read 0 after the
  restart. A match in cycle *r* itself is dropped too, although the
  candidate or the count move that it makes is written a cycle after the
  decision. This holds for a match that would become the candidate, for
  one taken at once and for one that confirms a candidate: none of them
  moves the count or sets bit 2 or bit 4.

A search of the context that is armed or running when the restart takes
effect goes on, and its result is applied as that of a search of a context
in acquisition, because a burst of the context up to *b* + 7 may still give
an acquisition. A peak therefore acquires the context, and an ISDB-Tsb
search without one rules out its phase in the mask that the restart
cleared. Only a second search whose peak lies at the offset that the
context held before the restart changes nothing.

For example, a restart in the cycle of the symbol's TMCC decision,
*p* + 16, sends the symbol east without words, leaves ``CTX_STATE[5:0]``
at 0, and the burst, which ends later, is searched. The host cannot choose
*r*, so a restart written during a burst of the context can give any of
these outcomes.

The bench cases ``restart_at_start`` (*r* = *s* + 3, followed by bursts
that need both banks) and ``restart_in_match`` (a first match taken at
once in cycle *r*) check these two outcomes.

Loop budget
-----------

The TMCC steps are off the angle path. The cosine look-up and the sum run in
the estimator's accumulate stage beside the history difference, and the last
TMCC carrier passes at least one cycle before the last pilot, because the
list ends with the continual pilot at carrier 432. The decision reaches the
sequencer with the estimate, and the shift, the compare with both forms and
with the candidate, and the count update take effect at the loop
write-back. Their result is used only from the context's next start cell,
which is at least one whole burst later, because one burst of a context
holds one symbol.

The pilot coherence sum also runs beside the history difference, and its
flag reaches the loops with the estimate, where it only selects the errors
of the first update stage. The unwrap keeps its two cycles. The gap to the
pilot before and its ratio to the gap before that are compared when the
pilot is matched at the CORDIC output, and the previous error plus the
scaled previous step, less half a turn, is summed and registered a pilot
ahead. The pilot's turn count is then finished in the match cycle, beside
the reference registers, and registered with its error. The unwrap stage
sits about 1.3 mm from those registers, so it takes the unwrapped error from
them as it is and adds no logic of its own. The budget table above is
therefore unchanged, at 27 of the 28 edges, which the workload run measures.

Two of the new events cross the die between units. The input stage sits
at the west edge and the sequencer about 2.4 mm away, so a counted run is
registered in the input stage when it ends and registered again beside the
sequencer, and only then moves the count. Let the run's end (the gap, start
cell or cell of another context after its last cell) be in the west input
register in cycle *e*. The input stage sends the run's context in cycle
*e* + 1, the sequencer holds it in cycle *e* + 2, and the count,
``FLAGS.lost_start`` and ``FLAGS[11:8]`` change at the end of that cycle. A
start cell in the west input register in cycle *s* moves its count at the
end of cycle *s*, so a run's count and a start's count of one context meet
when the start cell comes two cycles after the run's end. The sequencer
then advances the count by two and gives the new burst the second value,
because the run came first. The start takes part only through its own
context's write enable, which release 1.1 already forms. Nothing of a late
start crosses the die, because a run that its own start ends is never sent.

A count move from the synchronization word waits one cycle while a start
cell or a counted run of its context moves the count, so in the same cycle
the run counts first and the move follows. In adjacent cycles each applies
in its own cycle. The move adds its amount to whatever the count is, so in
every order the count ends at its old value plus one plus the move, modulo
``STD_FRAME``.

A search keeps the count that it will give its context if it acquires. The
searched symbol counts 0, and every later start cell or counted run of the
context moves the search's count on from the searched burst's end, as it
moves the context's own count. Let the searched burst's end be in the west
input register in cycle *b*. The search is armed in cycle *b* + 8 and runs
from *b* + 10, and a run whose end is in the west input register in cycle
*e* counts in *e* + 2. A run is added wherever it counts against these
cycles, so a run that ends in *b* + 7 and counts in *b* + 9, while the
search is armed but not yet running, still leaves the context on the
transmitter's count (bench case ``run_before_search``).

The search's count is applied to the context in the cycle after the search
ends, and a start cell or counted run of the context that counts in that
same cycle is added to it, so the count again ends on the transmitter's
(bench case ``run_at_search_result``). A start cell of context 0 or 1 in
that cycle holds the result back instead. The burst of a start cell
that counts before the result is applied is one of a context in
acquisition, so it is neither rotated nor searched. One of contexts 2 to
15 that counts in the result's own cycle is tracked with the offset, frame
and count that the result gives, and its bank waits for its estimate as
that of any tracked symbol, so its first corrected cell keeps the bound of
28 cycles.

The estimator decides whether a symbol is tracked a cycle after its start
cell, and the loops decide when the start cell leaves the CORDIC eight
cycles after it. A start cell of the searched context or of its pair partner
therefore holds the result for the seven cycles after it, so that both see
the same state. Without the hold, an acquisition between the two would
leave a loop slot waiting for an estimate that never comes, and the
context's later symbols, and in the end both banks, would wait behind it.
For example, a start cell of context 5 three cycles before its result
moves the result five cycles later, to the eighth cycle after the start.

A DRM+ candidate is confirmed in cycle *p* + 16, where *p* is the cycle in
which its confirming symbol's last pilot is in the west input register,
and ``CTX_STATE`` shows state 1 from *p* + 17. With ``CONTROL.pair`` set,
the partner acquires a cycle later, in *p* + 17, unless that cycle holds
it. A start cell or counted run of context 0 or 1 in that cycle holds it,
and so do the seven cycles after a start cell of either branch, as for a
search result. The partner then acquires in the first cycle that holds
nothing.

A match of the synchronization word is registered beside the sequencer
before it writes the context's candidate, so ``CTX_STATE[5]`` shows it a
cycle later.


Memories
========

All seven memories are the kit's SRAMs behind wrappers. Sizes are from the
kit's LEF.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - job
     - clock region
   * - ``u_sb0``, ``u_sb1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - symbol banks, {magnitude, phase} by carrier. Port A writes and then
       serves the search, port B serves the rotator
     - input and buffers (port A), rotator and output (port B)
   * - ``u_pat_drm``, ``u_pat_isdb``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.80 x 191.34
     - reference pattern of each standard, one word per carrier
     - correlator bank
   * - ``u_pilot_list``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - pilot list, 64 entries per standard and pilot phase
     - pilot and loops
   * - ``u_pilot_hist``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - pilot-phase history, 16 contexts x 64 pilots, two 16-bit phases a word
     - pilot and loops
   * - ``u_loop_state``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - loop state, four 64-bit words per context
     - pilot and loops

Together they cover 601,848 um² (kit LEF). The banks are two-port so that a
burst can be written on port A while the rotator reads the same bank on port
B. Without that, the 32 or more cells that follow the last pilot would hold
a single port until well after the rotator needs it. The other five are
single-port. Every signal pin lies on Metal2 along the macro's south edge in
its own frame, the supply pins run north to south on Metal4, and the macros
block Metal1 to Metal4. The wrappers tie the BIST inputs inactive and every
``*_DLY`` input to 1.

The history is read one pilot pair ahead and written one pair behind, in
alternate cycles, so pilots on adjacent carriers are supported. The pilot
list is read one entry ahead of its pilot, and in the cycles that the walks
and the host leave free by the reader that finds each list's last pilot
(*Bank states*).

Read capture
------------

Every SRAM read is captured by a row of flops placed along the macro's pin
edge, with no logic before them. Bank selection and arithmetic follow in the
next cycle, and every read-ahead allows one cycle for the capture. The reason
is the macros' clock-to-output time in the kit's slow Liberty (1.08 V,
125 °C). The table gives it at a clock slew of 0.107 ns and a 10 fF load,
the table point nearest a flop beside the pin, and what is left of the 8.203
ns period after 0.246 ns setup uncertainty, 5% late derate on the macro and
0.31 ns setup of the capture flop (``sg13g2_sdfrbpq_1`` at small slews, same
Liberty).

================================== ======================= =================== ============
macro                              clock to output, whole  at 0.107 ns, 10 fF  left (ns)
                                   table (ns)              (ns)
================================== ======================= =================== ============
RM_IHPSG13_2P_512x32_c2_bm_bist    6.45 to 6.86            6.62                0.70
RM_IHPSG13_1P_512x32_c2_bm_bist    6.27 to 6.69            6.45                0.88
RM_IHPSG13_1P_512x16_c2_bm_bist    6.14 to 6.56            6.31                1.02
RM_IHPSG13_1P_64x64_c2_bm_bist     5.04 to 5.46            5.22                2.17
================================== ======================= =================== ============

For the two-port banks, 8.203 − 0.246 − 1.05 × 6.62 − 0.31 = 0.70 ns must
cover the wire to the capture flop, the skew between the macro's clock and
the flop's, and the derate on the clock branches below their common point.
A flop beside the pin edge fits easily. A read from the east zone, about
900 um away, through a bank mux does not. The loop-state store has more room
but follows the same rule, so that all seven read paths look alike. Where a
read path needs it, an SRAM's clock may be planned up to 0.3 ns ahead of its
capture row, inside the skew target. Placed timing at the slow corner reports
every SRAM read path in the run record.


Sequencing
==========

Burst contract
--------------

A burst is one symbol of one context, at most 512 cells, one a cycle, in
increasing and contiguous carrier order. The FFT starts bursts at least
1,024 cycles apart, which a streaming 1024-point FFT does by construction.
The 28-cycle latency is specified under this contract, because at that
spacing a symbol has left the east port before the next symbol's first
corrected cell is due. Closer bursts are still taken while a bank is free
or searching (*Bank states*), with no latency promised. There is no
backpressure on either side.

Bank states
-----------

Each bank is in one of five states, which follow its reader. The writer on
port A runs from the start cell to the end of the burst whatever the state,
because the carriers after the last pilot are still arriving while the
estimate is formed and the rotator reads behind the writer on port B.

=========================== ============================================== ==============================================================
state                       meaning                                        left for
=========================== ============================================== ==============================================================
free                        no reader needs the bank                       filling, when a burst starts in it
filling                     a burst is being written                       waiting, once the first carrier to be sent east is written
                                                                           (context that has acquired), or searching or free at the
                                                                           end of the burst (context in acquisition)
waiting for its estimate    the symbol's estimate is being formed          rotating, at ``rotation_valid``, or free at the end of a burst
                                                                           that ends without its last pilot, or at a failed estimate
rotating                    port B feeds the rotator, one cell a cycle     free, after the last active carrier, also when it is the only one
searching                   the burst is to be searched, and port A feeds  free, at the end of the search or when it is abandoned
                            the correlator once its search runs
=========================== ============================================== ==============================================================

A new burst takes a free bank, and of two free banks it takes bank 0. A
rotating bank whose reader is ahead of the new burst's first carrier counts
as free, because a writer that moves at the reader's rate cannot overtake
it. A searching bank is taken only when the other bank is not free, and the
search is then abandoned. With no bank to take, the burst is dropped.

A burst of an acquired context that ends without its last pilot has its
estimate discarded and frees its bank at its end, so a malformed burst
never holds a bank. The last pilot of a list (standard and pilot phase) is
its first entry with the last-entry flag, where the walk stops. A small
reader in the estimator reads every entry of a list through the list's
port, in cycles that neither a walk nor the host uses, and keeps the
carrier of that entry, or that the list has none. At a grant the sequencer
takes the carrier of the burst's list, moved by the context's offset, and
marks the bank when the cell at that carrier is taken, so a burst that has
not taken it by its end lacks the last pilot, and so does every burst of a
list without a flagged entry. The reader reads all eight lists after the
core reset, 68 cycles a list, and the register port answers only once it
has done so, so every list is known again before the host can set
``CONTROL.enable``, with no list word written again.

After a host write to a word of a list the reader reads that list again,
from its first entry, and starts over if the host writes the list once
more meanwhile. A burst of that list that starts before the reading is
done, or that the write meets before its end, is not cut at its end,
because its walk may see either the old or the new word. When it misses its
last pilot it frees its bank at its failed estimate instead, nine cycles
after its end (*Saloum-SYNC interface*, Meeting requests). The reverse
case needs care too. A write that moves the flag onto an earlier
pilot that the burst took, after the burst has been cut at its end, could
let the walk complete for a bank that is already free. The sequencer's
mark of the cut burst therefore fails its walk in the estimator, so no
estimate comes for a freed bank.

A burst's end counts for the bank in the cycle in which the end is in the
west input register, although the burst's last cells are still in the
vectoring CORDIC. A start cell in that cycle, including one that ends the
burst, or in any later cycle therefore finds the bank in the state that the
end leaves: free when the burst is of a context in acquisition and is not to
be searched, or ended without its last pilot, searching when it is of a
context in acquisition and is to be searched, and rotating or waiting for
its estimate otherwise. Whether a burst is to be searched is judged in every
cycle from that cycle's state, as its search decision would take it then: no
search runs, its context is in acquisition and enabled, its phase is not
ruled out, it is not a candidate's burst and it is not refused for rank. A
burst of a context in acquisition whose end comes while a search runs
therefore gives its bank up at its end, so a start cell right at its end
takes that bank and the running search goes on. The search decision is taken
eight cycles after the end. If the running search has ended by then and no
start has taken the bank, the burst is searched. A start can take the bank
in those eight cycles or in the decision's own cycle, and the bank's
registers then hold the new burst. A delay line as long as the CORDIC
therefore carries each burst's context, standard, pilot phase and candidate
mark beside its end token, and the decision ranks the burst from it, so the
burst leaves its context waiting, or passed over when it is refused for
rank, whoever holds its bank. Cells written behind the end keep their order,
because the new burst's cells pass the same CORDIC after them.

A burst's search is armed only at its decision, but its bank is searching
from the burst's end. A start cell from the end up to the decision's own
cycle that finds the other bank not free therefore takes that bank, as it
takes a bank whose search runs, and the search is abandoned before it is
armed. Of two ended bursts whose decisions are both still to come, only the
earlier can be searched, because its search is armed at its decision, before
the later one's. While the earlier one is to be searched, the later one is
not searched, and its bank is free from its own end. For example, when a
burst of context 2 that is to be searched ends in cycle *b* and a two-cell
burst of context 6 starts in *b*, a start cell of context 10 from *b* + 2 on
takes the bank of context 6's burst, and the search of context 2's burst is
armed in *b* + 8 and runs. If the other bank instead holds a tracked symbol
whose rotation has not yet passed the new burst's first carrier, a start
cell of context 10 in *b* to *b* + 8 takes the bank of context 2's burst,
and that search is abandoned before it is armed.

Search and acquisition time
---------------------------

One search runs at a time. The ranking of contexts for it, and the rule
that decides whether a burst is searched, are given in *Saloum-SYNC
interface* (Acquisition and tracking). Contexts 0 and 1 rank first, then
the least recently searched, with an LFSR ordering a diversity pair, and a
burst written while no search runs is refused for rank only when a context
that ranks above its own is waiting and its own context has not been
passed over. A burst that is not searched frees its bank at its end, and
its context waits for a later symbol.

The rule keeps contexts 0 and 1 first whenever they have a burst to
search, and lets no context starve another. A context can hold back
another context's burst only while it is waiting itself, that is after a
burst of its own ended unsearched (a ruled-out ISDB-Tsb phase does not
count), and only once in a row, because the
refused context is then passed over and its next burst written while no
search runs is searched. The bound does not depend on how many contexts
rank above it or why they have not acquired. A context that sends nothing,
or whose every burst was searched, is never waiting and holds back no one,
so a tuner without a station costs the others nothing.

A search reads its bank once per pass, in ``ceil(64/LANES)`` passes, 8 at
8 lanes. A pass fills the pattern delay line in ``LANES`` − 1 steps, then
broadcasts the 512 bank addresses, and leaves one cycle for the host before
the next pass, so it takes 512 + ``LANES`` cycles. The copies do not
lengthen a pass, because each copy's powers are squared without holding the
lanes. The squarer walks copy 0 of the lanes while the next pass fills its
delay line, as in release 1.3, and copies 1 and 2 from a row of registers
that takes every lane's sums in the last cycle of that walk and then shifts
one sum a cycle to the squarer. The squarer keeps six stages, the second of
which only delays, so the result keeps its cycle. The walk of one pass thus
overlaps the next pass, and only the search's last pass grows, by the walk
of all three copies and the squarer. Counting the correlator's steps, a
search takes

   *T* = ``ceil(64/LANES)`` · (512 + ``LANES``) + 3 · ``LANES`` + 11 cycles.

At 8 lanes that is 4,195 cycles in 8 passes (524.4 a pass), which the
workload run measures, against 4,180 for release 1.3 (``signoff run
signoff/saloum_sync.toml --only lock,design,bench`` on commit 9d66a7c). The
sign-off goal ``search_cycles_per_pass`` holds this build to *P* = 540
cycles a pass, and the times below use *P* for it. The mean pass grows with
the lanes, so the formula gives 2,171 cycles in 4 passes (542.8 a pass) at
16 lanes and 1,691 cycles in 3 passes (563.7 a pass) at 24. Above 15 lanes
the mean pass is longer than 540 cycles, and a build with more lanes needs
a goal of its own.

A search is armed 8 cycles and starts 10 cycles after its burst's end, and
holds the burst's bank until it ends. With the burst's end in the west
input register in cycle *b*, the search ends in cycle *b* + 11 + *T* and its
result is applied in cycle *b* + 12 + *T*. At 8 lanes, where
``SEARCH_LAST[15:0]`` reads *T* = 4,195, that is 4,206 and 4,207 cycles
after *b*. With a burst of *L* cells that starts in cycle 0 the search thus
ends in cycle *L* + 11 + *T*, at most 4,843 for a full 512-cell burst at 8
lanes with *T* = 8·*P*, and 2,214 at 24 lanes.

A search completes under the 1,024-cycle contract. A new burst takes the
bank that is not searched whenever that bank is free or its rotation reader
is ahead of the new burst's first carrier, and at 1,024 cycles or more it
always is. That bank holds the previous burst, which started at least
1,024 cycles earlier. If that burst was tracked, its rotation began by its
last pilot plus 42 cycles and reads one cell a cycle, so it is ahead. If
not, its bank was freed at its end, or at its estimate for a rejected DRM+
candidate. A searched bank is therefore taken, and its search abandoned,
only by bursts that come closer than the contract. The earlier releases'
rule of about 2,700 cycles to the burst after next, derived for 16 lanes,
no longer applies.

What limits acquisition is that searches take turns. The acquisition times
below hold only for a context whose own bursts are at least one search
apart, *T* + 10 cycles from one burst's end to the next's. The symbol
period of either standard is over a millisecond, more than 100,000 cycles,
so every real channel meets this by far. Closer bursts of one context are
searched only in part. At 8 lanes a lone context with bursts 1,100 cycles
apart has at most one burst in four searched, the searched DRM+ frame
positions then step by four or more, and its frame start may never be
searched. A burst can be searched only if its last cell is written after
the previous search ends, so at an even spacing *S* one burst in ``ceil((T
+ 10)/S)`` can be searched, and every burst from *S* = *T* + 10 on. That
spacing is 4,330 cycles at 8 lanes with *T* = 8·*P*, and 2,181 at 16 lanes
and 1,701 at 24 by the formula above. Which of the bursts is searched
depends on the ranking. The table gives the outcome at 8 lanes and *P* =
540 for bursts that cycle through 16 contexts in turn:

========= =============== ===================== =============================== ================
spacing   bursts a search one context in        16 contexts in acquisition      all 16 searched
*S*                       acquisition                                           once by burst
========= =============== ===================== =============================== ================
1,024     5               every burst searched  one in the first 16 bursts,     163
                                                then 16 in 96 (one in 6)
2,200     2               every burst searched  one in the first 16 bursts,     47
                                                then 16 in 48 (one in 3)
4,330     1               every burst searched  every burst searched            16
8,000     1               every burst searched  every burst searched            16
========= =============== ===================== =============================== ================

A single context in acquisition among 16 sends one burst in 16, at least
16,384 cycles apart, so each of its bursts is written after the previous
search ends and is searched. With all 16 in acquisition at 4,330 cycles
or more, every burst is written after the previous search ends, so no
burst ends while a search runs, no context becomes waiting, and every
burst is searched. This holds for both standards, because an ISDB-Tsb
burst of a ruled-out phase asks for no search and leaves its context not
waiting, so every burst that is a search candidate is searched. At 1,024
and 2,200 cycles fewer bursts can be searched than there are contexts. In
the first 16 bursts only the first is searched. Each later one either ends
while that search runs or is refused for rank, because a context of lower
number that ranks above it is then waiting. From then on the waiting and
passed-over marks share the searches out, so every context is searched in
turn.

The table's last two columns come from the reference model
(``model/test_acquisition.py``, which asserts these rows, at commit
0f0955d), with the bursts cycling through 16 DRM+ contexts whose threshold
no peak reaches, 540 cycles a pass and the search armed 10 cycles after
each burst's last cell. With a peak at every search (a frame of one
symbol), the 16 DRM+ contexts at 1,024 cycles are all searched once by
burst 96 and all acquired by burst 112, which the same test asserts, where
release 2.0's rule needed 256 and 272 (the model at commit 23d069b).

A DRM+ context acquires when its frame-start symbol is searched and the
next symbol confirms the candidate. When every burst of it is searched,
that takes at most one frame plus one symbol of the context, 41 symbols at
``STD_FRAME`` 40. The confirmation adds that one symbol to release 1.3's
time, and it delays nothing else, because the confirming symbol is walked
by the estimator in its ordinary slot. A false candidate (9·10^-6 a search
at the specification's threshold) costs the search of the confirming
symbol, which delays acquisition by one frame only if that symbol was the
frame start. When searches reach a context only every *n* of its symbols,
as with 16 DRM+ contexts in acquisition at the shorter spacings, the
searched frame positions step by *n* modulo ``STD_FRAME``, and when *n* and
the frame length share a factor only the ranking moves them onto a frame
start. An ISDB-Tsb context finds its peak on a symbol of pilot phase 0, so
with the ruled-out phases it needs up to four searches, and then waits for
the next TMCC synchronization word, up to 220 symbols (about 0.28 s in mode
3 with a guard ratio of 1/4). These figures follow from the rules above and
were not run on the bench.

A context that has acquired is searched once more, so that an offset near
half a carrier cannot leave it one carrier off. That search takes the first
symbol of count 0 whose own loop update is the ``CTX_GAINS[31:24]``-th or a
later one and that ends while no search runs, and it is not ranked. A
count-0 symbol whose estimate fails has no loop update, so its bank is
freed and a later count-0 symbol is searched. The sequencer marks a tracked
burst whose estimate is lost, at the cut for a missing last pilot or at its
failed estimate, and keeps the mark until the bank's next grant. A marked
burst is never searched, so the count-0 symbol that the search waits for
frees its bank at its end, or at its failed estimate, and does not hold it
again as a burst still to be searched. A DRM+ peak at another offset
on that search makes a new candidate at the new offset, with
``CTX_STATE`` state 3 and bit 2 cleared, and the context's next completed
estimate confirms or rejects it, also that of a symbol that was already in
the estimator when the result came.

The workload run prints ``FIGURE search_cycles`` and ``FIGURE search_passes``.


Clocking
========

Clocks
------

============= =========== ============================================= ==========================================
clock         period      source                                        clocks
============= =========== ============================================= ==========================================
``clk_core``  8.203 ns    chip clock generator                          all core logic and every SRAM
``clk_reg``   40 ns       host controller, asynchronous to ``clk_core`` the ``clk_reg`` side of the register port
``clk_scan``  40 ns       test controller                               everything, in scan shift only
============= =========== ============================================= ==========================================

``clk_core`` is 120 × 64/63 MHz, 120 times the single-segment ISDB-Tsb
sample rate, so its period is exactly 8.203125 ns. The constraints use
8.203 ns. Setup uncertainty is 3% of each period and hold uncertainty 50 ps.
Setup is checked at the slow corner (1.08 V, 125 °C) and hold at the slow and
fast corners, in the two modes ``func`` and ``shift``.

Each clock enters at the south edge and passes a ``clock_mux``
(``sg13g2_mux2_2``) at its root, which ``test_mode`` switches to
``clk_scan``. In shift the whole block therefore runs on ``clk_scan``.

Only two levels cross between ``clk_core`` and ``clk_reg``, the request and
the done, each through a two-flop synchronizer (``sync_cell``). The captured
address and data and the held read data are qualified crossings, stable while
the synchronized level that enables them is up. The constraints bound each
crossing path by one ``clk_core`` period and check no hold between the
unrelated edges.

Regional gates
--------------

Five regional gates (``sg13g2_slgcp_1`` behind ``clock_gate``) sit on the
``clk_core`` trunk, one per region. Each enable decodes in one cycle from a
local copy of the sequencer state placed beside its gate. The state crosses
the block a cycle earlier as an ordinary register path, so no enable has to
cross the block in the cycle in which its gate's clock arrives early.

=============== =========================== ===========================================================================
gate            region                      open while
=============== =========================== ===========================================================================
``u_cg_input``  input and buffers           a cell is in the west input register or the CORDIC, a taken burst ends,
                                            or a search runs
``u_cg_pilot``  pilot and loops             a cell is in the west input register or the CORDIC, the estimator or the
                                            loops are busy, an acquisition or release is pending, a port access to
                                            the pilot list is pending, or a pilot list is still to be read
``u_cg_corr``   correlator bank             a search runs, or a port access to a pattern SRAM is pending
``u_cg_rot``    rotator and output          a bank is waiting for its estimate or rotating, or the rotator or the loops
                                            are busy
``u_cg_reg``    register and pattern load   a register port access is in progress
=============== =========================== ===========================================================================

Cells arrive unannounced, so the input and pilot gates cannot wait for the
sequencer state to change. Each of the two gates has its own copy of the
``cell_in_valid`` port, registered at its tap at the edge at which the west
input register takes the cell. The gate is then open in the cycle in which
the cell is taken, and the CORDIC's first stage is clocked at the next edge.
For a burst after a long idle time this is the first edge that the input
region sees (``+test=idle_bursts``). The sequencer also counts down the
CORDIC's fixed latency of 8 edges from each cell or end token that enters it,
and each gate has a copy of "count not zero" at its tap. The input gate has a
third copy, of the taken burst being open, for the cycle in which a burst's
end token enters the CORDIC. These copies equal the input register's valid
bit and the CORDIC's busy state in every cycle, so the gates open at exactly
the edges at which they did when they read those registers, and no gate
enable reads a register outside the sequencer.

=============================== ============== ==========================================================
register                        gate           value in a cycle
=============================== ============== ==========================================================
``input_valid_enable_copy``     ``u_cg_input`` ``cell_in_valid`` as the west input register took it
``input_burst_enable_copy``     ``u_cg_input`` a taken burst is open
``input_cordic_enable_copy``    ``u_cg_input`` a cell or end token is in the CORDIC
``pilot_valid_enable_copy``     ``u_cg_pilot`` ``cell_in_valid`` as the west input register took it
``pilot_cordic_enable_copy``    ``u_cg_pilot`` a cell or end token is in the CORDIC
=============================== ============== ==========================================================

The two copies of ``cell_in_valid`` are the only registers of a west input
bit that stand away from the pin, while the input register itself stays
there. The port's budget is 3.3 ns after the mean register clock arrival,
and the setup uncertainty is 3% of 8.203 ns, or 0.246 ns. That leaves
4.657 ns for the route from the pin to each tap and the copy's setup time,
less the time by which the copy's clock at the tap leads the mean register
arrival. The copies are placed at the taps during clock tree synthesis, so
this path is first timed at its full length after the tree is built.

Port A of each symbol bank hangs on the input region's tree and port B on
the rotator's. Rotation and search both read a bank after its burst has
ended, when no cells keep the input gate open, so the rotator reads on its
own clock and a running search holds the input gate open. A pending port
access is issued only in a cycle in which its SRAM's gate is known to be
open.

The test enable of every gate is ``scan_en``, which opens them all in shift.

The ungated branch holds the sequencer, the enable copies, the synchronizers
and the west input registers, about 3% of the ``clk_core`` flops (our
estimate) against the 15% allowed.

Trunk plan
----------

``clk_core`` leaves its clock mux at the centre of the south edge (x 1,400
um), runs along the south strip under the SRAM band to both zones, and turns
north in each. The SRAMs block Metal1 to Metal4 across the middle of the
outline, so this is the way around them. A ``sg13g2_buf_16`` beside the mux
drives the branches, which carry one more every 700 um and one at every
corner and tap. Each tap is the centroid of its region's flops after
placement, rounded to 10 um, so each tree below a gate starts in the middle
of its region. Release 2.0 took the taps again from its own placement (run
026), since the band moved west and the correlator grew. The correlator's
flops now gather north of the rotator's, and the pilot tap sits 30 um south
of its centroid, on the corner where the west branch turns to the input tap.

=============== =========================== =================== =================
gate            region                      tap (x, y um)       planned arrival
=============== =========================== =================== =================
``u_cg_input``  input and buffers           370, 770            1.05 ns
``u_cg_pilot``  pilot and loops             550, 770            1.05 ns
``u_cg_corr``   correlator bank             2330, 950           1.05 ns
``u_cg_rot``    rotator and output          2240, 600           1.05 ns
``u_cg_reg``    register and pattern load   1130, 210           1.05 ns
=============== =========================== =================== =================

The arrivals are planned at the slow corner. The longest branch, 1,840 um
from the root to the correlator's tap, reaches its gate at about 1.15 ns
before routing, and every other gate is padded with ``sg13g2_buf_1`` at its
tap to within 0.05 ns below the plan where it arrives early. With the plan
at 0.95 ns, as in release 1.3, the five gates arrived between +0.038 and
+0.163 ns of it after routing (run 026, ``make check-trunk``), two of them
within 0.05 ns of the tolerance. At 1.05 ns they arrive between -0.057 and
+0.065 ns of the plan, and the insertion delay fell from 2.537 to 2.482 ns
(run 027).

Below each gate a ``sg13g2_buf_16`` at the tap drives one ``sg13g2_buf_8``
for each cluster of the region's clock pins, and the tree builder builds the
rest below the clusters. The capture flops of each SRAM form a cluster of
their own, and the SRAM's clock pin joins the deepest net of that cluster's
tree that has room under the fanout limit of 8, the one nearest to the pin.
The rest of the region is cut by location into clusters of at most 1,100
pins. The pilot region, with 5,436 flops and three SRAMs, therefore has
exactly eight clusters (three of capture rows and five of about 1,060 flops),
and each of its logic clusters is four levels deep. Its latest pin is reached
as follows at the slow corner, before routing (run 009):

=================================== ================================ ==============
stage                               cells                            arrival (ns)
=================================== ================================ ==============
clock mux                           ``sg13g2_mux2_2``                0.25
root and three trunk buffers        ``sg13g2_buf_16``                0.91
regional gate                       ``sg13g2_slgcp_1``               1.16
tap buffer, eight clusters          ``sg13g2_buf_16``                1.38
cluster buffer, 600 um away         ``sg13g2_buf_8``                 1.79
tree, four levels                   ``buf_16``, ``buf_16``,          2.62
                                    ``buf_8``, ``buf_4``
=================================== ================================ ==============

Once the trees are built, each cluster, the ungated branch and the
``clk_reg`` tree are padded at their root until their earliest flop lies
within 0.3 ns of the latest ``clk_core`` pin. An SRAM's clock may lead its
capture flops by up to 0.3 ns, which its read path can use, and each SRAM
clock pin is padded to lead them by at most 0.1 ns, because the earliest
SRAM sets one end of the skew. With 0.4 ns and the SRAM clocks a level ahead
of their capture flops, run 008 ended at 0.547 ns of skew after routing, and
with these values run 009 at 0.310 ns. The ungated branch hangs on a buffer
at the nearest tap. ``clk_reg`` enters beside the register port, passes its
own clock mux and has a small tree of its own, which is padded up to
``clk_core`` because ``clk_scan`` drives both trees in shift.

======================================================================= ==============
clock target                                                            limit
======================================================================= ==============
``clk_core`` insertion delay to every flop and SRAM clock pin           at most 2.7 ns
skew across all regions, and on ``clk_reg``                             at most 0.6 ns
arrival at each regional gate after routing, against the plan           within 0.2 ns
``clk_core`` flops behind a regional gate                               at least 85%
gate enables                                                            met at both corners in both modes
======================================================================= ==============

The project's own scripts measure the first four on the routed design, and
the trunk report lists planned against measured arrival at every gate. The
enables are ordinary clock gating checks of sign-off timing.


Resets
======

Both resets are active low and are taken through a two-flop synchronizer
(``reset_sync``) of their own clock on assertion and on release. Every
register, and every SRAM control input, therefore changes on a clock edge.
An asynchronous assertion could catch an SRAM in mid-access and corrupt
contents that must survive ``rst_core_n``. The synchronized reset is timed as
recovery and removal, or as an ordinary path where a register takes it as
data. The clock must run while a reset is asserted.

A mux after each synchronizer takes the reset pin itself when ``test_mode``
is 1, so shifting the synchronizer flops never resets the design. In shift
both resets are held inactive.

What each reset alone does at the ports is given in the Resets section of
*Saloum-SYNC interface*. Inside the block, ``rst_core_n`` returns the
sequencer, both banks and every context to their reset state and marks all
loop state invalid, while the SRAM contents stay. The register port keeps
``reg_ack`` low until the core is out of reset and the estimator has read
all eight pilot lists, 64 words each, which ends 545 cycles after the reset
ends. Because levels rather than
toggles cross between the two sides, a reset of either side alone returns
both ends of the handshake to idle.


Floorplan
=========

Size
----

The outline is a 2:1 rectangle, long east to west, at 52% utilization,
counted as standard-cell and macro area over core area. It is fixed at RTL
freeze from the area measured after routing (run 006):

================================= ======================= ===================================================
quantity                          value                   from
================================= ======================= ===================================================
SRAM area                         601,848 um²             the seven macros, kit LEF
standard-cell area                1,390,115 um²           81,735 cells after routing, run 006
area at 52%                       3.831 mm²               (601,848 + 1,390,115) / 0.52
core at 2:1                       2,768 x 1,384 um        √(3.831 mm² / 2) = 1,384 um
die, frozen                       2,800 x 1,400 um        core plus two rows and 16 tracks a side, to 10 um
utilization on that core          51.7%                   1,991,963 um² over 3.856 mm²
================================= ======================= ===================================================

The plan's estimate was about 32,000 instances of 17 um² and a 2,100 x
1,050 um die. The design came out at about twice that (run record 001),
and run 006 was laid out on a 2,700 x 1,350 um trial outline at 55.6%.
From run 007 on, the floorplan script takes the frozen die from its
settings, and every position below is given on that die. Run 009 measured
81,072 cells of 1,386,976 um² and 51.6% on it. The enable copies and the
TMCC state added 513 registers after freeze, and the release (run 012)
measures 85,048 cells of 1,450,223 um² and 53.3%.

Release 2.0 keeps the outline. Its slope copies add about 167,000 um² of
synthesized cells to the correlator, and two rounds of recovery in the
other units take about 183,000 um² out, so synthesis gives 1,209,834 um²
against release 1.3's 1,213,859 um² (``make synth`` and ``make area`` on
commit 668ce89). The first routed pass of release 2.0 (run 026) measures
92,139 cells and 53.9%, which is above the requirement of 52%. What limits
the recovery is listed in ``signoff/pending`` (``utilization``).

Zones
-----

The SRAMs form a band between the logic that feeds them in the west and the
logic that reads them in the east, with the register file under them. Only
flops and SRAMs keep their unit's name after synthesis, so each flop is
given to its unit's zone and every other cell to the unit that most of its
loads belong to. We place the band from the zones' sizes. In release 1.3 the
west zone's units held more than twice the east zone's cells and the band
started at x 1,200. Release 2.0's slope copies more than doubled the
correlator while the loop filters and the vectoring CORDIC shrank, so the
band moved 250 um west to x 950, and the east zone is now 837 um wide
instead of 587 um.

================ ============================== ============== ===============================================
zone             extent (um)                    cells (um²)    holds
================ ============================== ============== ===============================================
west zone        x 0 to 900                     479,557        input stage, vectoring CORDIC, pilot estimator,
                                                               loop filters
SRAM band        x 950 to 1,913, y 456 to top                  the seven macros, the feed and pilot channels
south strip      x 940 to 2,800, y 0 to 400     315,647        register file, register port, sequencer, trunk
                                                               root
east zone        x 1,963 to 2,800, y 446 to top 408,785        correlator, rotator
================ ============================== ============== ===============================================

The cell areas are those of the synthesized netlist of commit 668ce89
(``make area``). Scan, the trees and repair add about a fifth (run 026),
which fills about 46% of the west zone, 51% of the south strip and 61% of
the east zone. The south strip also runs under the east zone, so
that the register file and the sequencer get as much room as the
correlator and rotator above them. Corridors of 40 um between the zones and
the band take the cells that belong to no unit, such as the enable copies,
which move to the gate taps with the tree.

The zones hold only the first global placement, because a zone is closed to
every cell outside it, and the buffers of timing-driven placement and of
repair must go anywhere. The timing-driven placement then starts from the
zoned one. In release 2.0 it keeps 95% of the west zone's flops inside
it, 74% of the south strip's and 79% of the east zone's (run 026), most of
the rest within 150 um of the zone's edge, as in run 009. Without zones (run 007) the correlator settled in
the south-west and the pilot region wrapped around the band.

================= ===================== ============= ===============================
macro             origin (x, y um)      orientation   pins face
================= ===================== ============= ===============================
``u_sb1``         950, 455.8            MX            north, into the feed channel
``u_pat_drm``     1676, 484.23          MX            north, into the feed channel
``u_sb0``         950, 765.57           N             south, into the feed channel
``u_pat_isdb``    1676, 765.57          N             south, into the feed channel
``u_pilot_hist``  950, 1025.34          MX            north, into the pilot channel
``u_pilot_list``  1407.5, 1025.34       MX            north, into the pilot channel
``u_loop_state``  950, 1326.68          N             south, into the pilot channel
================= ===================== ============= ===============================

The placer moves each origin onto the tracks by up to 0.42 um in x. The
band is stacked from the core's north edge (y 1,391.04), where the loop
state sits, down to the banks, so that the south strip gets the rest of the
height.

The feed channel (y 675.57 to 765.57, 90 um) takes the ports of both banks
and both patterns, and opens west to the input stage and east to the
correlator and rotator. The pilot channel (y 1,216.68 to 1,326.68, 110 um)
takes the history, the pilot list and the loop state, and opens west to the
pilot and loop logic. It was 64 um in run 006, whose global routing
overflowed by 155 tracks at its mouth. Each channel holds three rows of
capture flops along each of its SRAMs' pin edges, and soft blockages keep
other logic out of the rest of it. The gap between the banks and the
history is 40 um, and gaps of 100 um or less between macros outside the
channels are left to the router. Cells keep 2.5 um from a pin edge and 10
um from the other edges. At 2 um the NWell of the 64x64 store, which reaches
0.225 um below its outline, stood 1.73 um from the NWell of the row below
(rule NW.b1 asks for 1.8 um, the marker of run 006), and the DRC of run 009
found no marker. Signals route on Metal1 to Metal5.

Pins
----

======== ====================================================== ====== ======================================
side     ports                                                  pins   place
======== ====================================================== ====== ======================================
west     ``cell_in_*``                                          47     y 680 to 765, facing the feed channel
west     ``corr_*``                                             53     y 1,220 to 1,325, facing the pilot
                                                                       channel
east     ``cell_out_*``                                         48     y 680 to 765, facing the feed channel
south    ``reg_*``, clocks, resets, ``test_mode``, ``scan_*``   102    clocks at the centre (x 1,400), 10 um
                                                                       apart, ``reg_*`` within 150 um of it,
                                                                       the rest within 450 um
======== ====================================================== ====== ======================================

Pins on the west and east edges are on Metal3 and those on the south edge
on Metal2. Every signal port is registered right at its pin, with no logic
between pin and register. The registers of the ``cell_in_*``, ``corr_*``,
``cell_out_*`` and ``reg_*`` ports are held in a region along their group's
span of the edge, at half density, and the pins are placed within their
spans once the registers have their places. No port register may lie more
than 100 um from its pin, counted from the pin's centre to the flop's
farthest corner. The two copies of ``cell_in_valid`` at the gate taps are
the exception that *Regional gates* gives. The scan ports, ``scan_en``,
``test_mode`` and the resets end at the chains, the scan enable tree and
the synchronizers, and have no port register of this kind.


Power grid
==========

Metal1 rails follow the rows. TopMetal1 straps run north to south and
TopMetal2 straps east to west over the whole die, and the block's VDD and VSS
pins are the TopMetal2 straps. Over every SRAM, Metal5 straps run east to
west across its Metal4 supply pins and join TopMetal1 where they cross it.

===================== ================ ========= ==================
layer                 direction        width     pitch of one net
===================== ================ ========= ==================
TopMetal2             east to west     4 um      80 um
TopMetal1             north to south   4 um      80 um
Metal5, SRAMs only    east to west     2 um      15 um
Metal1 (cell rails)   along the rows   0.44 um   7.56 um
===================== ================ ========= ==================

The strap pitch comes from an estimate of the power, which stands until
sign-off measures the workload's power on the routed design. We expect about
55 mW in the workload and size the grid for 100 mW.

================= =================================================================== =========== ==========
part              basis                                                               workload    grid
================= =================================================================== =========== ==========
flops and logic   about 8,000 flops at about 36 fJ a cycle each, ungated, with pin    43          70
                  and tree load (typical Liberty, ``sg13g2_sdfrbpq_1``), and 24,000
                  other cells at 0.4 output transitions a cycle of 6.6 fJ
SRAMs             in the workload, minimum burst spacing with a search running        12          30
                  throughout, and for the grid, every port busy every cycle
                  (typical Liberty, 36 pJ a read and 42 pJ a write on the 512x32
                  macros)
total (mW)                                                                            55          100
================= =================================================================== =========== ==========

At 1.2 V, 100 mW is 83 mA on each rail, against a limit of 3% or 36 mV. The
block's own drop adds to the chip's, so we give the block a third of it,
12 mV. The chip can reach the TopMetal2 straps only at their west and east
ends. Fed there alone, a strap of width *w* that carries a band of height
*p* across the die width *W* drops I·p·R\ :sub:`sq`\ ·W / (8·H·w) at mid-die,
which with R\ :sub:`sq` = 0.0145 Ω/sq (kit LEF) is 75 uV for every um of
pitch. The share allows 159 um, and we take half of that, 80 um. TopMetal1
uses the same width and pitch.

Sign-off feeds a block over its pins, so in its view current enters along
every TopMetal2 strap and only the short paths below them count. In a hot
spot at twice the average density of the cell zones, about 8 × 10⁻⁸ A/um²,
with the kit's sheet and via resistances:

=============================================================== ===========
path                                                            drop (mV)
=============================================================== ===========
Metal1 rail between two TopMetal1 straps (0.135 Ω/sq)           0.07
via stack from Metal1 to TopMetal1 (about 10 Ω)                 0.24
TopMetal1 between two TopMetal2 straps (0.021 Ω/sq)             0.03
TopVia2 array at a crossing (about 0.55 Ω)                      0.28
total                                                           about 0.6
=============================================================== ===========

Together with 6 mV along the end-fed straps the estimate is about 7 mV, or
0.6% of the supply. The Metal5 pitch is set by the 64x64 store, whose
array supply (``VDDARRAY!``) covers only 19 um of its height. A pitch below
that gives every SRAM VDD straps over its array supply.


Scan and test
=============

Every flop becomes a scan flop after the floorplan. Eight chains are
stitched by location after the first global placement and balanced within
5%, 1,460 or 1,461 flops each in run 006. The ``clk_reg`` flops lead chain 0
and are followed by a lockup latch, because the two clock trees stay separate
in shift and their skew would otherwise race the first ``clk_core`` flop. No
other chain mixes domains, and no chain ends on a synchronizer's first stage.

In shift, ``test_mode`` is 1, ``scan_en`` is 1 and both resets are held
inactive. ``test_mode`` switches both clock roots to ``clk_scan`` and takes
the reset pins around their synchronizers. ``scan_en`` drives the test enable
of every regional gate and opens them all. The scan ports are timed at 10 ns
in and out against ``clk_scan``. They stand in the RTL from the start, with
``scan_out`` tied low until the chains are stitched. The scan shift
simulation runs a pattern through every chain.
