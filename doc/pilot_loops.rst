Pilot estimator and loop filters
================================

Once a context has acquired, every symbol of it is measured from its
pilots and the measurement drives three loops: common phase, fractional
frequency and sampling drift. The pilot estimator compares each pilot with
its reference and with the same pilot in the context's previous symbol, and
fits a line of phase against carrier index. The loop filters turn the fit
into the angle and slope that the rotator applies to the symbol, and into
the frequency and drift words sent west to the resampler. The method is
the least-squares fit of pilot phase against subcarrier index described in
"A 0.5 V 4.85 Mbps Dual-Mode Baseband Transceiver With Extended Frequency
Calibration for Biotelemetry Applications", Section IV-B, run here as a
tracking loop on every symbol.

The definitions below are exact, in the manner of the arithmetic page. All
values are two's complement unless called unsigned. ``>>>`` is an
arithmetic shift right (rounding towards minus infinity), ``wrapN(v)`` is
``v`` modulo 2^N read as a signed N-bit number, and ``satN(v)`` limits
``v`` to the signed N-bit range. Phases are fractions of a turn.

Pilot list
----------

The list of standard s and pilot phase q holds up to 64 entries at list
addresses ``256·s + 64·q + i``. The entries are in increasing carrier
order and the last one has its last-pilot flag set. The pilot phase of a
symbol is ``CTX_STATE`` frame position modulo 4, as the symbol arrives.

.. list-table:: List word
   :header-rows: 1

   * - bits
     - field
   * - [8:0]
     - list carrier k
   * - [9]
     - last pilot of the list
   * - [10]
     - no partner in the previous pilot phase
   * - [15:11]
     - shift t (signed), the pilot stood at carrier k − t in the previous pilot phase
   * - [31:16]
     - reference phase r, 2^-16 turn

Entry i describes the same physical pilot in every pilot phase of its
standard, so the history compares a pilot with itself.

Pilot estimator
---------------

A symbol is estimated when its context is tracking (``CTX_STATE`` state 1
or 2) at the symbol's start cell. The estimator takes the symbol's offset d
from ``CTX_STATE.offset`` and walks the list of its standard and pilot
phase. Pilot i is the cell received at carrier ``k_i + d``. Its phase φ_i is
the vectoring CORDIC's phase of that cell.

For each pilot i, in list order (TMCC entries are not pilots here, see
*ISDB-Tsb frame and search*):

1. Pilot error: ``e_i = wrap16(φ_i − r_i)``, in 2^-16 turn.
2. Unwrap along the carrier index, in 22 bits. The step from the pilot
   before, ``w_i = k_i − k_(i−1)`` carriers long, is taken about a
   reference ``ρ_i``:
   ``Δ_i = wrap22(ρ_i + wrap16(e_i − e_(i−1) − ρ_i))``, with ``u_0 = e_0``
   and ``u_i = wrap22(u_(i−1) + Δ_i)``. The reference of a step of at most
   12 carriers is 0. A longer step takes the step before it, scaled by the
   ratio of the gaps: ``ρ_i = Δ_(i−1)`` when ``w_i = w_(i−1)``,
   ``ρ_i = wrap22(2·Δ_(i−1))`` when ``w_i = 2·w_(i−1)``, and 0 for any other
   ratio and for the step from the first pilot.
3. Carrier position: ``x_i = k_i − first``, where first is
   ``STD_CARRIERS.first`` of the standard (10-bit signed).
4. Sums over all pilots: ``N`` (count), ``Su = Σ u_i`` (28 bits) and
   ``Sxu = Σ x_i·u_i`` (38 bits).
5. History difference, only for a pilot whose no-partner flag is clear and
   only when the history is usable (see below):
   ``h_i = wrap16(e_i − p_i − ((t_i · σ_prev) >>> 3))``, where p_i is the
   pilot's error stored by the previous symbol and σ_prev is the slope
   field of the context's ``CTX_PHASE`` (2^-19 turn per carrier), which
   holds the slope of the previous symbol's loop update. The sums are
   ``Nh`` (count) and ``Sh = Σ h_i`` (22 bits).

The unwrap follows the phase from pilot to pilot. It holds while every
short step stays within half a turn of zero and every long step within
half a turn of its reference. The DRM+ list steps 8 carriers at a time, so
it is unwrapped about zero throughout and tracks below 1/16 turn a carrier,
above the 0.04 to which the slope copies of the search acquire.

The ISDB-Tsb lists step 12 carriers, except across the scattered pilots
left out beside TMCC carriers (slots 11, 19 and 34), where the gap is 24.
Each list opens with a 12-carrier step, and each 24-carrier step follows a
12-carrier one, so it is unwrapped about twice that step. A slope of s
turn a carrier then puts ``12·s`` plus noise into every short step and
leaves only noise in the error of a long step, which is its own noise less
twice that of the step before. The estimate of a symbol therefore holds
while ``12·s`` plus the noise of one short step stays below half a turn,
that is below 1/24 turn a carrier (0.0417) less noise. A 12-carrier step
carries the phase noise of two pilots, about ``1/√ρ`` rad at a pilot
signal-to-noise ratio ρ. At 20 dB that is 0.016 turn, and a margin of
five times that leaves 0.035 turn a carrier. At the 37 dB and more of the
bench's channels the limit is 0.040. Each symbol holds this on its own,
because the reference comes from the same symbol. No slope is carried
over, so a stale slope after a restart, or a step of the timing slope,
cannot hold the fit one twelfth of a turn a carrier away, where a
reference taken from the previous symbol would reproduce itself with no
residual. Release 1.1 instead unwrapped every step about zero, so the
24-carrier gaps of the ISDB-Tsb lists held only below 1/48 turn a carrier.

The shift term removes the
phase that the previous symbol's slope puts between carrier k − t and
carrier k, because a scattered pilot moves by t carriers from one symbol to
the next. A pilot with no partner is left out of ``Sh`` and ``Nh``, but
still counts in the fit.

The history is usable when the context's previous symbol was estimated
completely, was of pilot phase ``(q − 1) mod 4``, and no acquisition event
of the context came in between. A symbol whose estimate fails leaves the
history unusable for the next one.

Pilot history
-------------

The history word of context c and pilot pair j is at address ``32·c + j``.
It holds the pilot errors of the context's last estimated symbol, with
``e_(2j)`` in [15:0] and ``e_(2j+1)`` in [31:16]. A symbol whose list ends
at an even pilot 2j writes 0 into [31:16] of pair j. The stored error is
``e_i``, which is also ``u_i`` modulo one turn.

Line fit
--------

The fit gives the phase ``a`` at the first active carrier (16 bits, 2^-16
turn) and the slope ``b`` (24 bits, 2^-24 turn per carrier) of the line
through the unwrapped errors, and the mean history difference ``m``
(16 bits, 2^-16 turn), which is the phase advance per symbol. Every
constant of the least-squares solution depends on the pilot set alone, so
the host computes them and writes them into FIT_A and FIT_B of the standard
and pilot phase. With ``x̄ = Σx_i / N`` and ``D = Σ(x_i − x̄)²``:

.. list-table:: Fit constants
   :header-rows: 1

   * - field
     - name
     - value
   * - FIT_A[15:0]
     - M1, unsigned
     - ``round(2^(E+20) / D)``
   * - FIT_A[31:16]
     - M2, unsigned
     - ``round(x̄ · 2^(E+12) / D)``
   * - FIT_B[15:0]
     - M3, unsigned
     - ``round((1/N + x̄²/D) · 2^14)``
   * - FIT_B[27:16]
     - M4, unsigned
     - ``round(2^11 / Nh)`` for the pilot count Nh with a partner
   * - FIT_B[31:28]
     - E, unsigned
     - the largest value from 0 to 15 for which M1 and M2 stay below 2^16

The estimator computes, with ``T = Sxu >>> 8``:

* ``b = wrap24(((T · M1) >>> (E + 4)) − ((Su · M2) >>> (E + 4)))``
* ``a = wrap16(((Su · M3) >>> 14) − ((T · M2) >>> (E + 4)))``
* ``m = wrap16((Sh · M4) >>> 11)``

Each product is shifted before the subtraction. The estimate carries a flag
``m_valid``, set when the history was usable and ``Nh`` is above 0.

Example: pilots at x = 0, 12, 24 and 36 give N = 4, x̄ = 18 and D = 720,
so E = 5, M1 = 46603, M2 = 3277 and M3 = 11469. Unwrapped errors of
``1000 + 50·x`` give Su = 7600, Sxu = 172800 and T = 675, and the fit
returns a = 1000 and b = 12797, against an exact slope of 50 · 2^8 = 12800.

Pilot coherence
---------------

On the right pilot phase every history difference ``h_i`` is the phase
that the whole symbol turned since the previous one, so they all agree. A
context whose count has slipped walks the list of another pilot phase, and
its "pilots" are data carriers whose differences point anywhere. The
estimator tells the two apart by a coherence sum over the pilots that
enter ``Sh``:

``C = Σ cos64[wrap16(h_i − g)[15:10]]``

with the correlator's cosine table (the index is taken as unsigned, as in
the TMCC sum) and ``g = wrap16(d·G)``, the guard term of the loop update
below. C is 14 bits wide and cannot overflow, since at most 64 terms of at
most 127 enter it. A symbol is *incoherent* when ``m_valid`` is 1 and
``C < 64·Nh``, that is when the mean cosine is below about one half. The
flag goes to the loops with the estimate.

The sum takes the guard term alone and not the whole predicted advance ν of
the TMCC decision, because a pilot can be the burst's first cell (offset
−32), while the loop state that holds F arrives several cycles after the
symbol's first cell. The guard term is formed from the offset and the
guard ratio within two cycles. With L = 1 every update lands its
correction at once and leaves F at 0, so g is the whole prediction. With a
longer resampler delay F is the residual still on its way west, which is
small once the loops run on their tracking gains.

We set the threshold from the model's channel: gain 8,000, a tracking
context with an offset of 2 carriers, a fractional offset of 0.05 carrier,
a timing slope of 0.004 turn a carrier and L = 1, and complex noise for
pilot signal-to-noise ratios from 7 to 43 dB. Symbols after the loops'
eighth update count as right. For a slipped count the transmitter drops
one symbol that the block never sees, and every later symbol counts as
slipped. The per-pilot cosines of each set, convolved over the list's
``Nh`` pilots, give the rates below. The bench's channels run at 37 dB
and above.

.. list-table:: Coherence per symbol, from the model
   :header-rows: 1

   * - pilot SNR
     - ISDB-Tsb (Nh = 34), right symbols found incoherent
     - ISDB-Tsb, slipped symbols found coherent
     - DRM+ (Nh = 26 or 27), right symbols found incoherent
     - DRM+, slipped symbols found coherent
   * - 43 dB
     - none
     - 3.4·10^-5
     - none
     - 8.5·10^-5
   * - 20 dB
     - none
     - 3.3·10^-5
     - none
     - 8.2·10^-5
   * - 15 dB
     - none
     - 3.3·10^-5
     - none
     - 9.2·10^-5
   * - 10 dB
     - 3·10^-36
     - 2.9·10^-5
     - 7·10^-59
     - 9.6·10^-5
   * - 7 dB
     - 2·10^-9
     - 2.6·10^-5
     - 4·10^-16
     - 9.7·10^-5

The mean cosine of a right pilot falls from 127 at 43 dB to 108 (ISDB-Tsb)
and 114 (DRM+) at 7 dB, and that of a slipped one stays within 4 of 0.
Each row rests on 31 right and 160 slipped symbols. "None" means that no
combination of the cosines seen on right pilots falls below the threshold.

A right symbol is therefore practically never found incoherent. A slipped
ISDB-Tsb context passes as coherent about 3 times in 10^5 symbols, so over
the up to 424 symbols of the recovery in *ISDB-Tsb frame and search* one of them
steers the loops with a chance of about 1%. The DRM+ lists have fewer
pilots with a partner and pass about once in 10^4 symbols. Release 1.1
had no coherence sum.

Estimate outcome
----------------

The estimate is complete at the pilot with the last-pilot flag. If the
burst ends before that pilot has been received, for example because its
cell lies outside the burst or was dropped, the estimate fails. It also
fails when a pilot that needs its history word reaches the history
difference before the word could be read, which only a burst much shorter
than the standard's carriers and guards can cause. A failed
estimate sets ``FLAGS.lost_pilot``, frees the bank, updates no loop and
sends nothing east or west. An incoherent estimate is complete. Its symbol
is rotated and sent east, its history is written and its TMCC decision
taken, and only its loop update may coast (below).

Loop state
----------

Each context has four 64-bit words in the loop-state store at address
``4·c + w``. Bits not listed are written as 0.

.. list-table:: Loop-state words
   :header-rows: 1

   * - word
     - bits
     - field
     - unit
   * - 0
     - [23:0]
     - P, phase prediction at the first active carrier
     - 2^-24 turn
   * - 0
     - [55:24]
     - S, slope prediction (signed)
     - 2^-32 turn per carrier
   * - 0
     - [56]
     - primed, set by the first update after acquisition
     -
   * - 1
     - [23:0]
     - F, residual frequency (signed)
     - 2^-24 turn per symbol
   * - 1
     - [47:24]
     - D, residual drift (signed)
     - 2^-32 turn per carrier per symbol
   * - 1
     - [51:48]
     - hold, updates until the pending correction lands
     -
   * - 1
     - [59:52]
     - count, updates since acquisition, saturating at 255
     -
   * - 2
     - [23:0]
     - Wf, frequency word sent west
     - as ``corr_freq``
   * - 2
     - [47:24]
     - Wd, drift word sent west
     - as ``corr_drift``
   * - 2
     - [63:48]
     - θ[23:8] of the last update, the common phase of ``CTX_PHASE``
     - 2^-16 turn
   * - 3
     - [23:0]
     - Pf, frequency correction on its way west
     - as ``corr_freq``
   * - 3
     - [47:24]
     - Pd, drift correction on its way west
     - as ``corr_drift``

The words are read when the symbol's first cell leaves the vectoring
CORDIC and written back after the symbol's update. When a symbol of a
context is read while an earlier symbol of the same context still has its
update or write-back pending, the later symbol takes the earlier one's
updated state, so no update is lost. The same holds when the earlier
symbol's estimate fails, in which case the later symbol takes the state as
it was before. The earlier symbol's slot hands its state over when its
update ends or, after a failed estimate, when it has finished loading. A
later symbol whose first cell leaves the CORDIC in that very cycle takes
the state at once, since the failed slot is free again in the next cycle.

Each context also has a valid flag, cleared by ``rst_core_n``, by an
acquisition and by a release. A context whose flag is clear reads all four
words as 0, and its first write-back sets the flag. This is how the
acquisition initialises a context: zero frequency, drift, predictions,
pending corrections and count, with the offset d that the search found,
which the loops take from ``CTX_STATE.offset``. A release returns the
context to acquisition and stops its updates. A symbol of the context that
is already past its first cell when the acquisition or release comes is
still rotated with its update. The rejection of a DRM+ candidate is the
exception, because it leaves every symbol that started while the context was
a candidate unrotated (*Slope-tolerant search*, Confirmation). If the
acquisition or release comes before the update sends its west words, they
are not sent, nothing is written back and the status words keep their
values. If it comes later, the words are sent and written back as usual, but
the valid flag stays clear.

Loop update
-----------

The update of a symbol of context c uses the estimate (a, b, m, m_valid),
the context's offset d, its guard ratio G (``CTX_CONFIG[31:16]``, unsigned,
2^-16), its gains, and the resampler delay L (``CONTROL[7:4]``, where 0 is
taken as 1). Gains are right shifts. The acquisition set
(``CTX_GAINS[3:0]`` phase, ``[7:4]`` frequency, ``[11:8]`` drift) applies
while count is below ``CTX_GAINS[31:24]``, and the tracking set
(``[15:12]``, ``[19:16]``, ``[23:20]``) after that. The shifts are gp, gf
and gd. The update *coasts* when its estimate is incoherent and the tracking
set applies (count at least ``CTX_GAINS[31:24]``). The steps are in order:

1. Guard term: ``g = wrap16(d · G)``, in 2^-16 turn.
2. Phase and slope. If primed is 0, ``θ = a·2^8`` and ``σ = b·2^8``
   (sign-extended to 32 bits). Otherwise
   ``εp = wrap24(a·2^8 − P)``, ``θ = wrap24(P + (εp >>> gp))``,
   ``εs = wrap32(b·2^8 − S)`` and ``σ = wrap32(S + (εs >>> gp))``, where
   εp and εs are 0 when the update coasts, so that ``θ = P`` and ``σ = S``.
3. Frequency. If primed is 1, m_valid is 1 and the update does not coast,
   ``μ = wrap16(m − g)`` and ``F1 = F + ((μ·2^8 − F) >>> gf)``, computed in
   25 bits, which cannot leave the 24-bit range. Otherwise ``F1 = F``.
4. Drift. If primed is 1, ``D1 = sat24(D + (εs >>> gd))``. Otherwise
   ``D1 = D``.
5. Landing. ``hold1 = hold − 1`` when hold is above 0, and 0 otherwise.
   When hold is 1 the pending correction lands:
   ``F2 = sat24(F1 − Pf)`` and ``D2 = sat24(D1 − Pd)``. Otherwise
   ``F2 = F1`` and ``D2 = D1``.
6. Sending. If hold1 is 0 and the update does not coast, the residuals
   are sent west:
   ``Wf' = sat24(Wf + F2)``, ``Wd' = sat24(Wd + D2)``,
   ``Pf' = Wf' − Wf``, ``Pd' = Wd' − Wd`` and ``hold' = L − 1``. When hold'
   is 0 the correction lands at once: ``F3 = F2 − Pf'`` and
   ``D3 = D2 − Pd'``. Otherwise ``F3 = F2`` and ``D3 = D2``. If hold1 is
   above 0, or the update coasts, nothing is sent: ``Wf' = Wf``,
   ``Wd' = Wd``, ``Pf' = Pf``, ``Pd' = Pd``, ``hold' = hold1``,
   ``F3 = F2`` and ``D3 = D2``.
7. Prediction for the context's next symbol:
   ``P' = wrap24(θ + F3 + g·2^8)`` and ``S' = wrap32(σ + D3)``.
8. ``count' = min(count + 1, 255)`` and primed' = 1. The new state
   (P', S', F3, D3, hold', count', Wf', Wd', Pf', Pd') is written back.

The frequency loop follows the mean history difference, which is the
phase by which every pilot has turned since the previous symbol, and
advances the phase prediction by it. The drift loop integrates the slope
error and advances the slope prediction. Together with the phase gain on θ
and σ this makes a second-order loop for the slope and two coupled
first-order loops for the phase and frequency.

A correction sent west after the update of symbol n first acts on symbol
n + L. Until then the pilots still show the old residual, so the loop
holds the correction in Pf and Pd and sends nothing new. At the update of
symbol n + L − 1 the correction is taken off F and D, so the prediction
for symbol n + L already expects the smaller residual, and the next
correction is sent in the same update. With L = 1 every update sends and
lands at once.

A coasting update takes no error from its symbol. The loops run on their
predictions, ``P' = θ + F3 + g·2^8`` with ``θ = P``, and the slope advances
by the drift, while a correction already sent still lands. The words sent
west stay as they are, so neither the loops nor the resampler follow data
carriers. The count still steps, so a context that coasts keeps its
tracking gains. ``CTX_STATE[3]`` shows whether the context's last update
coasted. Coasting needs the tracking set, because during the acquisition
set the frequency loop is still pulling in. Until then the history
differences can turn by up to half a turn from g, and a context held on
them would never pull in. For the same reason a frequency step of more
than about 1/6 turn a symbol (0.15 carrier at a DRM+ guard of 1/9, 0.13
at an ISDB-Tsb guard of 1/4) on a context that runs on its tracking gains
leaves it coasting for good, with ``CTX_STATE[3]`` set, until the host
restarts it. Release 1.1 instead updated the loops from every complete
estimate.

The guard term handles the integer offset, which is corrected inside the
block and never sent west. The FFT windows of two symbols lie 1 + G useful
symbols apart, so every carrier of a spectrum shifted by d carriers turns
by ``d·(1 + G)`` turns from one symbol to the next, that is by ``d·G``
modulo a turn. Without the guard term the frequency loop would take this
for a fractional offset of ``d·G / (1 + G)`` carrier and send it west. For
example, d = +5 with a guard of 1/4 (G = 16384) gives g = 81920 modulo
65536 = 16384, a quarter turn per symbol, which is taken off μ and added
to P'.

The sampling drift also moves the phase at the first active carrier,
because the slope pivots about the centre of the FFT and not about the
first carrier. The frequency loop takes up that part until the drift
correction has landed, so F and ``corr_freq`` carry a small bias while the
drift residual is large.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - output
     - width
     - value
   * - ``rotation_phase``
     - 16
     - θ[23:8], angle at the first active carrier, 2^-16 turn
   * - ``rotation_slope``
     - 24
     - σ[31:8], signed, 2^-24 turn per carrier
   * - ``corr_freq``
     - 24
     - Wf', signed
   * - ``corr_drift``
     - 24
     - Wd', signed
   * - ``CTX_FREQ``
     - 24
     - Wf' of the last update
   * - ``CTX_DRIFT``
     - 24
     - Wd' of the last update
   * - ``CTX_PHASE``
     - 32
     - [15:0] θ[23:8], [31:16] ``sat16(σ >>> 13)``, the slope in 2^-19 turn per carrier

``corr_freq`` is the frequency offset as the phase that it adds in one
OFDM symbol (useful part and guard), in 2^-24 turn. A value X is
``X · 2^-24 / (1 + G)`` carrier spacings, and a positive value means that
the received phase advances with time and is to be removed by the
resampler. ``corr_drift`` is the sampling drift as the change of the
timing slope in one symbol, in 2^-32 turn per carrier, so a relative
sampling error ξ gives about ``ξ · (1 + G) · 2^32``. The first update after
an acquisition sends zero words, which clears any correction that the
resampler kept from an earlier acquisition.

Every update raises ``corr_valid`` for one cycle with the context and both
words, also when hold keeps them unchanged or the update coasts.
``CTX_FREQ``, ``CTX_DRIFT`` and ``CTX_PHASE`` keep their values across an
acquisition or release until the context's next update, and read 0 after
``rst_core_n``.

The status words live in the loop-state store, not in registers: the host
reads Wf and Wd and the common phase from word 2, and only the slope half
of ``CTX_PHASE`` is kept in a register per context, because the estimator
reads it as σ_prev for every pilot. A read is served in a cycle in which no
update or write-back of any context is in progress and no state is being
loaded, so it sees every update that has been written back and never half
of one. The store keeps its words through ``rst_core_n``, so a flag per
context, cleared by the reset and set by the context's first write of word
2, makes a context without one read 0.

Timing
------

The estimator and the loops take the pilot list, the history and the loop
state ahead, so after the last pilot only the arithmetic counts. The last
pilot is in the west input register at edge 0 and leaves the vectoring
CORDIC at edge 8. The rotator gets ``rotation_valid`` with the angle and
slope 10 edges later, at edge 18 at the latest, and the west words follow
a few cycles later.
