=============
Design review
=============

The plan of Saloum-SYNC was reviewed before design work by readers who had
only the requirements and the plan, and who worked concrete cases through it
and recomputed its budgets from the kit's Liberty and LEF. Rows 1 to 13 are
their findings, rows 14 to 19 come from a second reading of the plan, and
rows from 20 on were found while the design was written. Rows E1 to E5 come
from the same kind of review of the release 1.2 plan, the functional ECO for
rows 27 and 28, and rows G1 to G4 from a review of the plan for closing that
ECO after its first layouts (runs 016 to 018), and rows S1 to S6 from a
review of the release 2.0 plan. Rows 44 to 54 are faults of release 2.0
seen at its ports and in its repair flow, which release 2.1 mends. Rows 55
to 58 are faults of release 2.1 seen at its ports, which release 2.2
mends, and rows 59 and 60 faults of release 2.2 seen at its ports, which
release 2.3 mends. Every fix is part of *Saloum-SYNC specification* or
*Saloum-SYNC interface*.

Bench runs are named as the testbench takes them (``+test=NAME``, with its
vectors in ``tests/cases/NAME``). "Passes" in the status column means that
the run passed in the sign-off command's bench check on the RTL of the
commit that last changed this table. A bench case is played either behind a
run of that check or alone by ``make cases``, which plays every case of
release 2.0 on release 1.3's RTL, where it must fail, and on ``rtl/``, where
it must pass, and the earlier cases that it does not find in a run as
guards that must pass on both. "Passes at the ECO level" is a result of
release 1.2, which was checked on level ``saloum_sync_eco1`` with its
patched RTL, each of its cases also run alone on the 1.1 RTL. That level
is retired and its RTL is now ``rtl/``. Rows that rest on layout name the
run record under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 1
     - The block is idle and the input gate is closed. A cell taken at edge 0
       reaches the gate's state copy at edge 2, so the first gated edge is 3
       and cells 0 and 1 never reach the CORDIC. The rotator's gate lags by
       the same two edges.
     - serious
     - The input and pilot gates each take a copy of ``cell_in_valid``
       registered at their taps at the edge at which the input register takes
       the cell, and a copy of the sequencer's count of cells in the CORDIC,
       so they open one edge after the cell is taken while every enable still
       decodes from sequencer registers. The rotator's gate opens from the
       waiting state.
     - ``+test=idle_bursts``, pilot latency figure of ``+test=workload``
     - passes
   * - 2
     - A context acquires *d* = +5, which goes west in ``corr_freq`` while the
       rotator also removes it. Once the resampler acts, every cell leaves as
       carrier *k* − 5.
     - serious
     - *d* is removed only inside the block. The west words carry the
       fraction and drift alone, and the loops model the resampler's delay.
     - ``+test=acquire_offset``, loop convergence test of the model
     - passes
   * - 3
     - After reset the host writes the DRM+ pattern with no search running.
       The correlator gate is closed, the write gets no edge, and ``reg_ack``
       still returns.
     - serious
     - A pending port access opens its SRAM's gate, and is issued only in a
       cycle in which the gate is known to be open.
     - ``+test=sram_windows``, idle and in traffic
     - passes
   * - 4
     - ISDB-Tsb scattered pilots move 3 carriers a symbol. With a slope of
       0.39 rad a carrier, each history difference carries 1.18 rad in three
       symbols of four, and the frequency loop sees a quarter turn a symbol.
     - serious
     - Each list word holds the pilot's shift from the previous pilot phase.
       Shift times the previous slope is subtracted, and pilots with no
       partner are left out.
     - ``+test=timing_slope``, model test
     - passes
   * - 5
     - A 433-cell ISDB-Tsb symbol is still leaving east when a short DRM+
       burst behind it reaches its last pilot, so that symbol misses 28
       cycles.
     - serious
     - Bursts start at least 1,024 cycles apart, which a streaming FFT does
       anyway, and the target holds under that contract. Closer bursts are
       taken while a bank is free.
     - ``+test=workload`` at the minimum spacing, ``+test=three_bursts``
     - passes
   * - 6
     - With single-port banks, the 32 or more cells after the last pilot
       are written until about cycle 39, and the first corrected cell would
       leave at about cycle 48.
     - serious
     - Two-port banks (RM_IHPSG13_2P_512x32), written on port A and read on
       port B. The outline grows by about 142,000 um².
     - ``+test=workload`` with offsets −32 and +31 and the most cells after
       the last pilot
     - passes
   * - 7
     - Bursts A, B and C of 497 cells back to back. C starts while A's bank
       rotates and B's fills, and is dropped whole.
     - serious
     - A burst may fill a bank behind its rotation reader. The burst contract
       covers the rest.
     - ``+test=three_bursts``, at the minimum spacing and closer
     - passes
   * - 8
     - A pattern write waits behind a search and ``rst_reg_n`` pulses. A read
       of 0x010 in the first cycle after the reset takes the old write's done
       and returns stale data.
     - serious
     - The register file copies address and data at capture and abandons an
       access whose request falls first. After its reset the port waits for
       the synchronized done to be low.
     - ``+test=reset_reg``
     - passes
   * - 9
     - The reset synchronizer flops become scan flops, and a 0 shifted
       through the second stage clears every ``clk_core`` flop.
     - serious
     - A mux after each synchronizer passes the reset pin when ``test_mode``
       is 1.
     - scan shift simulation through every chain (``make checks``,
       check-scan), run 010
     - passes
   * - 10
     - Contexts 0 and 1 arrive back to back and the one search always goes to
       context 0. If that branch is faded, neither acquires.
     - serious
     - Searches go to contexts 0 and 1 first and then to the context searched
       least recently. A diversity pair shares frame start and offset.
     - ``+test=diversity_fade``
     - passes
   * - 11
     - SRAM clock-to-output is 6.4 to 6.7 ns at the slow corner, which leaves
       well under 1 ns. A read of ``u_sb0`` from the east zone through a bank
       mux misses by about 0.1 ns.
     - serious
     - Every read is captured by a flop row along the macro's pin edge, with
       selection in the next cycle and a cycle more in every read-ahead.
     - placed timing at the slow corner, each SRAM read path in the run
       record
     - passes in runs 003 and 004 (every SRAM read meets)
   * - 12
     - At 24 lanes the last pass gives offsets 32 to 39, and a 6-bit offset
       wraps +39 to −25.
     - minor
     - Lanes beyond +31 are masked in the last pass.
     - ``+test=acquire_offset`` at offsets −32 and +31 with 8 lanes. The
       masking at 24 lanes ran only in a unit bench while the correlator
       was written, which the project does not keep
     - passes
   * - 13
     - Symbol N + 1 of a context reads its loop state before symbol N has
       written it back, and then overwrites N's update.
     - minor
     - A read of a context with a pending write-back takes the pending value.
     - ``+test=same_context``, at the minimum spacing and closer
     - passes
   * - 14
     - The integer offset turns every carrier by *d·G* a symbol, which the
       frequency loop takes for a fraction. With a 1/4 guard and *d* = 1 that
       is 0.2 carrier, about 8.5 dB signal to interference.
     - serious
     - Guard ratio per context in ``CTX_CONFIG[31:16]``. Each symbol *d·G*
       is taken off the mean history difference and added to the phase
       prediction.
     - ``+test=acquire_offset`` (context 10: *d* = 1, guard 1/4, no fraction,
       must settle at zero fraction), and the model's own test
     - passes
   * - 15
     - ISDB-Tsb continual pilots stand alone among data carriers, so
       differences between adjacent carriers find no peak.
     - serious
     - Each lane compares a carrier with the previous flagged carrier, so
       reference cells need not be adjacent (*Arithmetic*, Correlator).
     - ``+test=acquire_offset``, whose ISDB-Tsb pattern holds lone continual
       pilots, and the model's own test
     - passes
   * - 16
     - A bank whose last pilot never arrives waits for ever, and two such
       bursts stop every context.
     - serious
     - A burst that ends without its last pilot frees its bank, discards its
       estimate and sets ``FLAGS.lost_pilot``.
     - ``+test=malformed``
     - passes
   * - 17
     - An asynchronous assertion of ``rst_core_n`` catches an SRAM in
       mid-access and corrupts contents that must survive the reset.
     - serious
     - Both resets are asserted and released through their synchronizers,
       so the SRAM controls clear on an edge, and the paths are timed as
       recovery and removal.
     - static timing of the reset paths, ``+test=reset_core``,
       ``+test=reset_reg``
     - passes
   * - 18
     - Continual pilots are the same in every symbol, so they cannot mark the
       ISDB-Tsb frame start or the scattered-pilot phase.
     - serious
     - The pattern holds the scattered pilots of pilot phase 0, so a peak
       gives the offset and pilot phase. Each context's frame start comes
       from the TMCC synchronization word in its own differential
       decisions, and ``cell_out_frame`` stays low until it is found
       (*ISDB-Tsb frame and search*). Rows 27 to 33 are the review of this
       change.
     - ``+test=isdb_frame`` with the testbench's frame checks, model tests
       in ``model/test_tmcc.py``
     - passes
   * - 19
     - A fractional offset near half a carrier aliases in the frequency loop,
       which locks one carrier off.
     - serious
     - After ``CTX_GAINS[31:24]`` symbols with the acquisition gains the
       context is searched once more, and re-acquires if the peak lies at
       another offset.
     - ``+test=acquire_offset`` (context 5: acquisition at 0.45 carrier)
     - passes
   * - 20
     - The plan hangs both ports of the symbol banks on the input region's
       tree. Rotation and search read a bank after its burst has ended, when
       no cell holds the input gate open, so the reads get no clock edge.
     - serious
     - Port B hangs on the rotator's tree, and a running search holds the
       input gate open.
     - ``+test=idle_bursts`` and every run that rotates or searches
     - passes
   * - 21
     - Searches take turns in rank order. With 16 DRM+ contexts in
       acquisition, a peak at every search and bursts 1,024 cycles apart,
       all are searched once by burst 96 and all acquired by burst 112,
       where 48 would do (``model/test_acquisition.py``). Release 2.0's rule
       needed 256 and 272 bursts (the reference model at commit 23d069b). Note that no search is abandoned
       at this spacing, since the other bank is always free.
     - minor
     - Release 2.1 shares the searches out by the waiting and passed-over
       rule (row 47), and the order keeps the guarantee of row 10. At
       spacings of one search or more (4,330 cycles at 8 lanes) every burst
       in acquisition is searched. The rest is the search's length.
     - ``+test=workload``, ``FIGURE search_cycles`` and ``search_passes``;
       the acquisition table's rows in ``model/test_acquisition.py``
       (commit 0f0955d)
     - open
   * - 22
     - Three CORDIC iterations of a 20-bit add and select take about 9 ns at
       the slow corner, not the plan's 5 ns, so six-stage CORDICs miss the
       8.203 ns period by 1.2 ns (run 002).
     - serious
     - Eight stages of two iterations in both CORDICs; the pre-rotations,
       the rotator's first phase difference and the east register absorb
       the extra stages, so the pilot loop takes 27 cycles.
     - synthesis and placed timing; ``FIGURE pilot_latency_cycles`` of
       ``+test=workload``
     - passes
   * - 23
     - With the pair bit set, strict alternation searched branch 1 only on
       symbols of one parity, so with an even frame length and branch 0
       faded neither context acquired. Row 10's fix alone did not hold.
     - serious
     - The order between contexts 0 and 1 comes from an LFSR that steps at
       each of their searches.
     - ``+test=diversity_fade``
     - passes
   * - 24
     - Acquisition fails above a timing slope of about 0.015 turn a carrier
       (DRM+) or 0.03 (ISDB-Tsb), because reference carriers are unevenly
       spaced and the correlator compares each with the previous one. Row
       4's case, 0.39 rad (0.062 turn) a carrier, therefore cannot acquire.
     - serious
     - Release 2.0 searches three slope copies (0 and ±0.027 turn a
       carrier) and confirms a DRM+ peak by the step sum of the next
       symbol, so both standards acquire to ±0.04 (specification,
       Slope-tolerant search). Row 4's 0.062 stays out of reach, because
       ISDB-Tsb pilots 12 carriers apart cannot track beyond 1/24.
     - model tests ``test_drm_acquires_and_tracks_across_the_sweep`` and
       ``test_isdb_acquires_and_tracks_across_the_sweep``; the DRM+ slope
       cases and ``false_candidate_drm`` behind ``+test=acquire_offset``,
       the ISDB-Tsb slope cases behind ``+test=timing_slope``
     - passes
   * - 25
     - A step in the timing slope (an FFT window jump) drives ``corr_freq``
       to its limit for about 25 symbols, because the history difference
       corrects only by the previous symbol's slope.
     - minor
     - None yet.
     - found with the model; no bench run
     - open
   * - 26
     - The block is about twice the planned size: 69,812 cells with 8
       lanes, of which 11,559 registers (runs 001 and 002), and 73,364 cells
       with 12,211 registers after synthesis and 85,048 cells after routing
       at the release (runs 011 and 012).
     - minor
     - The outline grew to hold 52% utilization at RTL freeze, and the
       locked cell ceiling holds the design. Reading the status copies from
       the loop-state store would save about 1,280 registers and is kept for
       a later area recovery.
     - run records 001 to 004, 010
     - open: 94,551 placed cells at release 2.1 (run 032), 94,695 at
       release 2.2 (run 036) and 94,789 at release 2.3 (run 039), about
       three times the 32,000 of the first plan; see ``block-size`` in
       ``signoff/pending``
   * - 27
     - An ISDB-Tsb context tracks with its frame known, and the start cell
       of one of its bursts is lost. The rest of that burst is dropped with
       ``FLAGS.no_start``, which names no context, and the count falls one
       symbol behind. Every later symbol then walks the list of the wrong
       pilot phase, whose scattered-pilot entries lie on data carriers, so
       the fit and the loops run on data. The TMCC word still matches, at
       count 15, but a known frame ignores matches, so the context stays
       in state 2 with wrong corrections and a wrong ``cell_out_frame``, and
       the host cannot tell which context to restart.
     - serious
     - Keep matching the word while the frame is known. A match at another
       count, followed 204 symbols later by a match of the other form at
       the same count, moves the count and sets a status bit of the
       context. The same check would catch a false first match, which has
       a chance of about 2 in 2^16 in each of the 203 other windows of a
       frame when the TMCC content is random.

       Release 1.2 (the ECO level): a run of cells with no burst open is
       counted as a symbol of its context and named in ``FLAGS[11:8]``,
       and the word is matched while the frame is known, so that a match
       at another count confirmed a frame later by the other form moves
       the count and restarts the loops (*ISDB-Tsb frame and search*).
       The 1.1 database keeps the fault.
     - bench cases ``lost_start`` and ``lost_burst`` (played by
       ``+test=isdb_frame`` in the bench check), each failing on the 1.1
       RTL
     - passes at the ECO level
   * - 28
     - The new ISDB-Tsb pattern flags carriers exactly 12 apart, so the
       search finds its peak at any timing slope (the model's correlator
       gives 20.8 to 21.1 million at offset 0 on a noise-free symbol of
       pilot phase 0 for slopes of 0 to 0.06 turn a carrier). The unwrap across the 24-carrier gaps left by slots 11, 19
       and 34 fails above 1/48 turn a carrier. At 0.025 turn a carrier the
       model's fit of a pilot phase 1 symbol returns a slope of 0.0179 and
       a common phase 0.33 turn off, so the context acquires and then
       tracks wrongly. Row 24's ISDB-Tsb limit of 0.03 no longer applies.
     - serious
     - Release 1.2: a step of more than 12 carriers is unwrapped about the
       same symbol's previous step scaled by the ratio of the gaps, and a
       shorter step about zero, so every symbol holds on its own to 1/24
       turn a carrier less noise (*Pilot loops*). Unwrapping about the
       previous symbol's slope, the first proposal, has the false stable
       state of row E2. The 1.1 database keeps the fault.
     - model tests ``test_large_timing_slope_keeps_frequency_word_small``
       and ``test_history_shift_term_removes_the_slope_between_moved_pilots``,
       ``+test=timing_slope`` at 0.03 and 0.038 turn a carrier, bench
       case ``restart_slope`` (played by ``+test=timing_slope``) and model
       test ``test_isdb_tracks_steady_slopes_up_to_0_04``, each failing on
       the 1.1 RTL or model
     - passes at the ECO level
   * - 29
     - The acquisition times in *Search and acquisition time* assume a peak
       at every search. An ISDB-Tsb search finds one only on a symbol of
       pilot phase 0, so a context needs up to four searches. With 16
       ISDB-Tsb contexts in turn at 1,024 cycles that is about 1,024 bursts
       (8.6 ms) by the table's own rule, not 256. The frame then waits for
       the next TMCC word, up to 220 symbols of each context (about 0.28 s
       in mode 3 with a 1/4 guard). The specification states neither.
     - moderate
     - The ISDB-Tsb acquisition and frame times are stated beside the
       table in *Search and acquisition time*, as derived figures.
     - ``+test=isdb_frame`` (up to four searches a context) and
       ``+test=workload`` with ISDB-Tsb contexts in acquisition, ``FIGURE
       search_cycles``. No run measures the acquisition time
     - open
   * - 30
     - With ``CONTROL.pair`` set on ISDB-Tsb, branch 0 is faded while both
       branches acquire. Branch 1 acquires, and branch 0 sends nothing east
       until its own search finds a peak after the fade, so the fix of row
       10 no longer holds for this standard. The reason given, that a copied count
       can put the later branch one symbol off, does not hold for the
       DRM+ rule, which picks the partner's symbol by a start within 2,048
       cycles of the searched burst and not by arrival order.
     - moderate
     - Share the offset and pilot phase with the partner by the 2,048-cycle
       rule, and the frame in the same way when either branch finds the
       word.
     - ``+test=isdb_frame`` once its pair has a faded branch, which it does
       not yet, ``+test=diversity_fade``
     - open
   * - 31
     - A burst of an ISDB-Tsb context at frame position 8 is dropped before
       its frame is known. Positions 8 and 9 give no decision, the word of
       that frame is not matched, and the frame is found 204 symbols later.
       The plan expected one lost decision per lost symbol.
     - minor
     - None. A differential decision needs the previous symbol's phase, and
       the cost is one frame and only before the frame is known.
     - ``+test=isdb_frame`` (context 7's burst at frame position 10
       dropped), model test ``test_lost_symbol_keeps_the_frame_count``
     - open
   * - 32
     - The TMCC sum is written as ``cos64[δ_i >> 10]`` with a signed
       ``δ_i``. For ``δ_i`` = −1024 an arithmetic shift gives index −1,
       where the model and the correlator use bits [15:10], index 63.
     - minor
     - The index is written as ``δ_i[15:10]``, taken as unsigned, as in
       *Arithmetic* and the RTL.
     - model test ``test_frame_found_from_both_forms`` against the RTL in
       ``+test=isdb_frame``
     - passes
   * - 33
     - The confirming search of an ISDB-Tsb context finds a peak at another
       offset. *ISDB-Tsb frame and search* keeps the count and frame, and
       the model keeps ``CTX_STATE[2]``, but its reset and restart rules say
       that a new acquisition clears bit 2. The loop-budget paragraph also
       counts on at least 32 guard carriers after the last pilot, which is
       only 10 at offset +22.
     - minor
     - A confirming search that moves the offset keeps the count and bit 2,
       and only an acquisition from state 0 clears them. The loop-budget
       sentence now rests on one burst of a context holding one symbol, so
       the context's next start cell comes at least a burst later.
     - ``+test=acquire_offset`` once an ISDB-Tsb context re-acquires one
       carrier away in it, which none does yet
     - open
   * - 34
     - The floorplan gave the port registers no place of their own, and the
       timing-driven placement put them beside their loads. On the routed
       layout of release 1.0 (run 012), 164 of the 227 port registers of
       the four pin groups lay more than 100 um from their pins, the
       ``cell_in_context`` registers 2.4 mm away, and repair hung buffers
       up to 1.2 mm from their input pins on the port nets. *Saloum-SYNC
       specification* and *Saloum-SYNC interface* say that every signal
       port is registered right at its pin. In run 013 the fast Liberty
       view gave the worst hold from the inputs as 0.2134 ns, where the
       flat netlist has 0.1969 ns, and ``check-views`` failed.
     - major
     - After the zoned placement, the port registers of the ``cell_in_*``,
       ``corr_*``, ``cell_out_*`` and ``reg_*`` pins go to a region along
       their span of the edge, about 55 um deep, and the signal pins are
       placed again within the same spans once the registers have their
       places. The floorplan check holds every port register within 100 um
       of its pin. The enable copies at the gate taps, the scan ports,
       ``scan_en``, ``test_mode`` and the resets are no such ports.
     - ``make checks`` (``check-floorplan``) on the routed layout, and the
       floorplan check that CI runs on the placed one; seen to fail on the
       layouts of runs 012 (164 ports) and 013 (131). Run 014, and
       ``check-views``
     - passes (run 014)
   * - E1
     - ISDB-Tsb context 5 knows its frame, and its burst at frame position
       40 has a one-cycle gap in ``cell_in_valid`` at carrier 300. A rule
       that counts the first cell with no burst open after a gap counts
       the burst's own remainder, and the next start again, so the count
       slips as in row 27. A start flag one cell late slips the same way.
     - serious
     - A run that continues the expected carrier of its context's last
       burst after a gap is that burst's remainder and is not counted, and
       a start right after a counted run of its context takes the run over
       without a second count (*Saloum-SYNC interface*, Runs with no
       burst open).
     - bench cases ``gap_in_burst`` and ``start_one_cell_late``
       (ISDB-Tsb, played by ``+test=malformed`` and as guards by ``make
       cases``) and the DRM+ gap and late start inside ``malformed``.
       ``start_one_cell_late`` fails on the 1.1 RTL. ``gap_in_burst``
       passes on both, because 1.1 counts no run at all, and fails on a
       copy of the release 1.2 RTL that counts the remainder
     - passes at the ECO level
   * - E2
     - Context 9 tracks at +0.030 turn a carrier and is restarted onto a
       station at −0.025, whose first estimate is discarded. Unwrapping
       about the previous symbol's slope makes every long step one turn
       high, and the fit returns 0.058, which then reproduces itself with
       zero residual. A slope step of more than 1/24 turn a carrier enters
       the same state.
     - serious
     - Long steps are unwrapped about the same symbol's previous step
       scaled by the gap ratio, short ones about zero, so no reference is
       carried between symbols. The previous slope stays in the history
       term alone.
     - bench case ``restart_slope`` (played by ``+test=timing_slope``),
       model tests ``test_restart_onto_another_slope_with_a_lost_first_estimate``
       and ``test_isdb_tracks_steady_slopes_up_to_0_04``, each failing on
       the 1.1 RTL or model
     - passes at the ECO level
   * - E3
     - A whole burst of tracking context 5 is lost upstream at position
       100. The word completes 120 symbols later and is confirmed 204 after
       that, and for those 324 symbols the list walks data carriers and
       the words sent west random-walk the timing slope by about 0.06 turn
       a carrier.
     - serious
     - The estimator sums ``cos64`` of each history difference less the
       guard term. Below 64 times the number of pilots with a partner, a
       tracking context's update coasts, its words west stay as they were
       and ``CTX_STATE[3]`` is set. A confirmed count move restarts the
       loops as after an acquisition.
     - bench case ``lost_burst`` (played by ``+test=isdb_frame``),
       which checks the words west while the pilots are incoherent, and
       model test ``test_lost_burst_recovers_in_two_frames``, each failing
       on the 1.1 RTL or model
     - passes at the ECO level
   * - E4
     - Before the frame is known, a false match at count 37 adds 183,
       which is 3 modulo 4, so the context walks the wrong pilot phase for
       one to two frames, and again at every acquisition of that station.
     - moderate
     - A first match that would move the count by other than a multiple of
       4 waits as the context's candidate (``CTX_STATE[5]``) and is taken
       only when the other form confirms it a frame later.
     - model test ``test_false_first_match_waits_for_its_confirmation``
       and bench case ``false_word`` (played by ``+test=isdb_frame``),
       each failing on the 1.1 RTL or model
     - passes at the ECO level
   * - E5
     - Burst B of context 7 follows burst A with no idle cycle and loses
       its start cell. B's cells are order errors inside A, and the count
       of context 7 slips.
     - minor
     - A cell of another context below the open burst's expected carrier
       ends that burst as a gap would, and is handled as a cell with no
       burst open.
     - bench case ``back_to_back`` (played by ``+test=malformed``),
       which fails on the 1.1 RTL
     - passes at the ECO level
   * - 35
     - The ECO's timing rounds read hold 0.11 ns better than sign-off on run
       018's database. On ``candidate_count[53]`` to ``[61]`` (a scan path
       between two new registers on distant new clock leaves) the flow read
       +0.069 ns and sign-off -0.062 ns.
     - serious
     - Two causes, found by reading sign-off's parasitics into the flow's
       own session. The database carries a tenth of the via resistance of
       the kit's technology LEF, and the flow scaled wire resistance by 19%
       at the corners where sign-off keeps it nominal: a long new clock net
       had a third of sign-off's resistance. The flow also timed cells with
       the kit's later Liberty, which read the worst setup path 0.21 ns
       slower than sign-off's. The ECO rounds and the project's clock checks
       now take the LEF's via resistance and scale capacitance alone, and
       the rounds read the flow platform's Liberty, as sign-off and the
       hand-off views do. On that database the flow then reads hold 3 ps
       better and setup 58 ps worse than sign-off, and the rounds keep a
       hold margin of 0.02 ns.
     - run 019: the flow's last round against sign-off on the same
       database
     - passes (run 019)
   * - G1
     - The worst new flop of run 018 (``u_sequencer.candidate_count[8]``,
       3.090 ns) is ungated, like most new sequencer flops, so no regional
       gate's tree is its own. Hanging about ten new leaves on a 1.1 leaf
       parent 800 um away adds 116 fF and moves that parent's 1.1 sinks by
       about 73 ps, and the new flops arrive 0.19 ns after their region's
       leaves, against 0.15 ns of insertion headroom.
     - serious
     - New flops get leaf buffers of their own at the centre of their
       groups, driven through a chain of repeaters by one new buffer on
       their region's top net (below the region's gate, or the ungated
       buffer at a tap), and padded to the region's mean 1.1 flop arrival.
       A full top net passes the branch to the 1.1 buffer below it with the
       most room. No trunk net or gate input takes a load.
     - the project's clock check (insertion, skew, gate arrivals) and
       ``check-arrivals`` on the ECO database, and sign-off's clock slew
     - passes (runs 019 and 020: 2.629 ns, 0.361 ns, gates within 0.063 ns
       of plan, slew 58 ps) but for the arrivals of row G2
   * - G2
     - One new flop 100 um from a 1.1 ``buf_4`` leaf adds 14.5 fF of wire
       and a 2.75 fF pin, which moves every sink on that leaf by 22 ps at
       the slow corner, and two such flops by 44 ps.
     - moderate
     - A new flop joins a 1.1 leaf only where the timer shows that no sink
       on it moves by more than 4 ps on estimated wires (a join estimated
       at 8 ps measured 19 ps after routing). The rest take new leaves.
     - ``check-arrivals`` (every 1.1 sink within 20 ps of release 1.1 at
       both corners), seen to fail on run 018 (714 ps)
     - passes from release 1.3 (run 022: 0 pins over 20 ps, worst 15.1 ps
       at the slow corner and 6.2 ps at the fast one); release 1.2 missed
       it on coupling from new wires beside the held 1.1 clock wires (975
       sinks, up to 39.7 ps, runs 019 and 021), and no new register joins a
       1.1 leaf any more (row 39)
   * - G3
     - ``frame_known`` changes only on a 16-bit sync-word match, so the
       random patterns find its new input equal to the old and cut there.
       The proof then lists it, and copying past every cut point takes the
       1.1 term ``frame_apply``, whose start points are the west-edge port
       registers 2.4 mm away: the shape of run 018's -0.784 ns path.
     - serious
     - Every endpoint that the patterns pass is proved by register, and the
       changed set is the union. Every cut point is proved too, tried
       nearest to its endpoints first, and an unproved one is dropped so
       that the copy descends one level a round. The patch stage reports
       every copied path that starts more than 1 mm from its endpoint.
     - the patch stage's reach report, ``make eco-equiv-final`` and
       sign-off's equivalence check on the ECO database
     - the proofs pass (run 019); the reach report lists 72 paths, each a
       copy of a 1.1 same-cycle crossing, which stay open in
       ``signoff/pending``
   * - G4
     - Context 5 at count 39 with its start flag one cell late: cell 0 is
       counted as a headless run, the start sets the count to 40, the run,
       two registers deep, then adds one to give 41, and the late start
       reaches the sequencer only after both. The count is off by one
       modulo 4, row 27's failure in its commonest form.
     - serious
     - The input stage holds a counted run until it ends and sends it only
       if the run does not end in an accepted start of its own context, so
       a late start counts once, through its start, and nothing of it
       crosses the die. The run is registered at the input stage and again
       beside the sequencer.
     - bench cases ``start_one_cell_late``, ``late_start_drm``,
       ``run_before_other_start``, ``run_meets_start``, ``order_run_first``,
       ``order_same_cycle`` and ``order_move_first``, played alone by
       ``make cases`` as guards, with the changed copies ``own_start``,
       ``frame_hold`` and ``start_after_run`` of ``rtl/`` each failing a
       case
     - passes at the ECO level
   * - 36
     - Release 1.2: a host restart that takes effect in cycle *r*, with the
       context's burst start in the west input register in cycle *s* and
       *r* from *s* to *s* + 7. The burst's bank has already gone to a
       tracked symbol whose estimate never starts, so the bank waits until
       the core reset and only the other bank takes bursts.
     - serious
     - Release 2.0: with *r* up to *s* + 7 the whole burst is one of a
       context in acquisition, searched at its end, with nothing sent east
       or west, and its bank is free again as after any such burst
       (*Saloum-SYNC specification*, Reset and restart).
     - bench case ``restart_at_start`` (*r* = *s* + 3, then two
       back-to-back bursts that need both banks), and the sequencer's
       assertion ``untracked_symbol_not_waited``
     - passes on release 2.0's RTL, fails on release 1.3's
   * - 37
     - Release 1.2: a start cell of contexts 2 to 15, or a counted run of
       any context, in the cycle after the context's search ends, when the
       search's count is applied. The start or run is lost, so the count is
       one short. A start of context 0 or 1 holds the result back a cycle
       and is counted.
     - serious
     - Release 2.0: a start cell or counted run of the context that counts
       in the cycle in which the result is applied is added to the
       search's count (*Saloum-SYNC specification*, Loop budget). The same
       holds for a run that counts before the search is armed, which
       release 1.2 did not add either.
     - bench cases ``run_at_search_result`` (a counted run in the result's
       cycle) and ``run_before_search`` (a run counted while the search is
       armed)
     - both pass on release 2.0's RTL and fail on release 1.3's
   * - 38
     - Release 1.2: a sync-word match in the very cycle of a host restart
       that is taken at once or confirms a candidate still moves the count
       a cycle later and sets ``CTX_STATE[2]`` (and ``[4]`` on a
       confirmation) on a context that is now in acquisition. The
       sequencer's own assertion on frame moves reports it.
     - moderate
     - Release 2.0: a match in cycle *r* is dropped whatever it would have
       done, so it moves no count and sets neither bit
       (*Saloum-SYNC specification*, Reset and restart). The case
       ``restart_in_decision`` plays a match that only becomes the
       candidate, which release 1.2 already drops.
     - bench case ``restart_in_match`` (a first match taken at once in
       cycle *r*) and the sequencer's assertion
       ``frame_of_tracking_context``
     - passes on release 2.0's RTL, fails on release 1.3's
   * - 39
     - Track-clear route, first try: the router lays a 1.1 clock net that
       gains or loses a pin anew. Beside the blocked tracks the register
       tap's ungated top net came back with 95 wire pieces for 50, and 403
       of its sinks arrived more than 20 ps late, by up to 84.5 ps at the
       slow corner.
     - serious
     - The 1.1 clock nets with new or lost pins are joined first by a
       route without blockages, as in release 1.2, and then held with the
       other 1.1 clock nets while the patch's nets are routed beside
       blocked tracks. No new register joins a 1.1 leaf.
     - ``check-arrivals`` and the route stage's count of changed held
       clock nets (run 022)
     - passes (run 022)
   * - 40
     - With one free track beside every held clock wire, the patch's wires
       on the second track still added 20 fF to the correlator tap's first
       tree net, and the new branch's buf_8 added 8 fF of pin load to its
       top net, which the patch stage had put at 4.6 ps: 911 pins over 20
       ps, worst 35.8 ps, all below that tap.
     - serious
     - Clock nets that drive only clock buffers and gates keep two free
       tracks on either side, since their coupling moves every sink below
       them, and a top buffer may move the 1.1 buffers on its top net by 3
       ps in the estimate instead of 6 (a buf_4 there).
     - ``check-arrivals``, the clock check and ``make eco-clock-coupling``
       (run 022)
     - passes (run 022: worst 15.1 ps; insertion 2.686 ns)
   * - 41
     - Beside the free tracks the patch's sequencer paths are slower. The
       second timing round then started 0.07 to 0.15 ns short, and its full
       repair added 489 buffers around the sequencer, whose seating moved a
       launching register by 87 um (-0.99 ns). The rounds also never freed
       1.1 buffers and inverters on failing paths, so the inv_2 that drove
       275 fF on ``acquired[9]`` to ``search_threshold[1]`` could not be
       sized (sign-off -0.071 ns).
     - serious
     - A round that starts within 0.3 ns of closure changes a few cells at
       a time, a third round runs if the second leaves a miss, and only
       1.1 cells that drive a clock net stay held among the cells on
       failing paths.
     - sign-off's slack check on the ECO database (run 022)
     - passes (run 022: setup +0.065 ns, hold +0.082 ns)
   * - 42
     - Release 1.2: a start cell of the searched context, or of its partner
       in a pair, one to six cycles before the search's result makes the
       context acquire. The estimator takes the symbol as untracked a cycle
       after its start, but the loops take it as tracked when its start cell
       leaves the CORDIC eight cycles after it. The loop slot then waits for
       an estimate that never comes, the context's next symbol waits behind
       it, and once both banks wait every burst of every context is dropped
       until the core reset. A start of context 0 or 1 in the result's own
       cycle, which holds the result a cycle, does the same when the next
       symbol takes the other bank.
     - serious
     - A start of the searched pair holds the result for seven cycles, so
       the context acquires either before the estimator takes the symbol
       or after the loops do, and the symbol is untracked in both
       (*Saloum-SYNC specification*, Loop budget).
     - bench case ``start_before_result`` (a start three cycles before the
       result, played behind ``+test=reset_core`` and by ``make cases`` with
       the meet check ``start_result:8``), the ``make cases`` mutant
       ``result_hold``, which removes the hold and fails the case, and the
       sequencer's assertion ``estimator_and_loops_agree``
     - passes on release 2.0's RTL, fails on release 1.3's. A sweep of
       starts from eight cycles before to one after the result, run on the
       simulator with vectors that were not committed, left no stuck slot,
       and the assertion fired on the RTL without the hold.
   * - S1
     - Release 2.0 plan: a DRM+ threshold set between the typical false
       power and the worst true peak of three copies (about 3.5 M) is passed
       by about one trial in 30,000 on a symbol without time references.
       With 64 x 3 trials a search, about 0.6% of such searches would end in
       a frame start at a random offset, and about 18% of acquisitions would
       lock falsely first.
     - serious
     - The thresholds come from the tail of the false power over 64·H
       trials (``model/false_tail.py``, saddlepoint and tilted simulation),
       and a DRM+ peak is only a candidate that the step sum of the
       context's next symbol confirms or rejects. Nothing goes east or west
       before the confirmation (*Saloum-SYNC specification*, Search).
     - model tests ``test_false_frame_start_no_more_likely_than_release_13``,
       ``test_false_rate_on_symbols_without_references`` and
       ``test_step_sum_rejects_wrong_offsets``; bench cases
       ``false_candidate_drm``, ``slope_drm_plus`` and ``slope_drm_minus``
       (``make cases``)
     - passes. The false rates rest on random phasors, checked against
       model symbols at moderate powers only
   * - S2
     - Release 2.0 plan: one shared squarer for eight lanes of three copies
       lengthens a pass past 540 cycles.
     - moderate
     - The squarer walks copy 0 as in release 1.3, and copies 1 and 2 from
       a row of registers that takes every lane's sums as the walk starts,
       so only the search's last pass grows, by 16 cycles.
     - the bench fails a run whose ``SEARCH_LAST`` gives more than 540
       cycles a pass; workload run's ``FIGURE search_cycles``
     - passes: 4,195 cycles in 8 passes, 524.4 a pass (bench check on
       commit 668ce89)
   * - S3
     - Release 2.0 plan: turning a broadcast difference stream by the copy's
       slope decorrelates the copies.
     - moderate
     - A pass broadcasts the stored phase, each copy turned by its slope
       times the bank address, and each lane keeps its last phase per copy.
     - model tests ``test_each_copy_peaks_at_its_own_slope``,
       ``test_search_takes_the_nearest_copy_at_the_true_offset`` and the
       sweep in ``model/test_slope.py``; the six slope cases
     - passes
   * - S4
     - Release 2.0 plan: the search completion rule of about 2,700 cycles
       was derived for 16 lanes and no longer holds at 8.
     - moderate
     - The specification derives search completion and acquisition time
       for 8 lanes and 540-cycle passes, with a new burst taking the bank
       that is not searched when it is free or its reader is ahead
       (*Saloum-SYNC specification*, Search and acquisition time).
     - ``model/test_workload.py`` holds the workload's stretches at the
       minimum and the average spacing to the derived rules; the bench
       reads ``FLAGS`` after every stretch
     - passes
   * - S5
     - Release 2.0 plan: the copies on the fixed outline bring utilization
       to about 58% against the requirement of 52%.
     - moderate
     - The host reads loop status from the loop-state store, the loop
       update runs in place, and the estimator, the CORDICs and the rotator
       keep only the bits that reach an output, and the correlator's copies
       share one last phase a lane and a shifted hold row. Synthesis ends
       at 1,171,121 um² with the copies, against release 1.3's 1,213,859
       um².
     - the floorplan check's utilization line, sign-off's cell area, and
       the synthesis report by unit before and after (``runs/029_area_by_unit.rst``)
     - open: 53.9% at the first routed pass of release 2.0 (run 026),
       52.8% after the correlator's own recovery (run 027), and 54.3% at
       release 2.1, whose mends grew synthesis to 1,213,429 um² (runs 030
       and 032), 54.8% at release 2.2 (run 036) and 54.9% at release 2.3
       (run 039); see ``utilization`` in ``signoff/pending``
   * - S6
     - Release 2.0 plan: an ISDB-Tsb winning copy carries no slope, and
       seeding its table-rounding slope would cut the first tracked
       symbol's coherence.
     - minor
     - No copy seeds the loops or the estimator's previous slope; a DRM+
       copy's slope enters only the confirmation's step sum.
     - model test ``test_first_tracked_isdb_symbol_seeds_zero``
     - passes
   * - 43
     - Release 2.0: a burst of one cell of a tracking context frees its
       bank two cycles after its start, so a new start in that bank can
       come eleven cycles after it. On slot 1, whose reads wait behind slot
       0's write-back and load, up to three words of the cut load are then
       still in flight. The new load counts them, is ready after its own
       word 1 and drops its word 3, so with ``CONTROL[7:4]`` of 2 or more
       the context's next correction word is wrong.
     - serious
     - None yet. The RTL is frozen at release 2.0, and a fix needs the
       load to drop words tagged with the cut start.
     - a trial outside the bench on copies of ``rtl/`` with a print-only
       probe (freq 0x093609 against 0x0938A8 for context 6); no bench case,
       because the model does not yet decide the bank of the short burst
     - open (``loop-load-cut`` in ``signoff/pending``); found while
       mutant 27 was examined, after the release
   * - 44
     - Release 2.0: an ISDB-Tsb context in acquisition, 512-cell bursts
       1,114 cycles apart at 8 lanes. A search without a peak ends after
       the next searchable burst has started, and that burst's phase was
       judged at its start cell, so it is searched on a phase that is
       ruled out by its end, and each such search delays the acquisition by
       one search. A restart that takes effect between the start
       cell and the end leaves the burst judged by the mask that the
       restart cleared, so it is never searched.
     - serious
     - Release 2.1: a burst's phase is judged by the mask at its end, when
       its search would be armed, so a ruling, a restart or a clearing
       that comes while the burst arrives counts for it (*Saloum-SYNC
       interface*, Acquisition and tracking).
     - bench cases ``ruled_out_at_end`` (a ruling between start and end)
       and ``restart_clears_mask`` (a restart between *s* + 140 and
       *s* + 500), at ``LANES`` 8, and at ``LANES`` 24
       ``ruled_out_at_end_24`` (the mask's clearing between start and end,
       because a ruling cannot meet a burst of its phase there) and
       ``restart_clears_mask_24``
     - fixed in release 2.1. On release 2.0's RTL ``ruled_out_at_end``
       first fails with ``SEARCH`` reading 0x051 against 0 under mask 0x001,
       because burst 5 is searched, and ``restart_clears_mask`` with
       ``SEARCH`` reading 0x750 against 0x151 under mask 0x1FF1. Both pass
       on release 2.1's RTL (``make cases-bench-21`` on commit 7eca0bd)
   * - 45
     - Release 2.0: a burst's bank stays held until its end token leaves
       the vectoring CORDIC, eight cycles after its last cell, and a burst
       of an acquired context that ends without its last pilot holds its
       bank until its estimate fails. A start cell that cuts a burst of a
       context in acquisition, or comes up to eight cycles after it, while
       a search runs in the other bank then takes the searched bank, and
       the search is abandoned. The same happens after a tracked burst that
       lost its last pilot, and beside a rotating bank whose reader is
       ahead of the new burst's first carrier. Only bursts closer than the
       1,024-cycle contract meet it, and searches are lost, no data.
     - moderate
     - Release 2.1: a burst's end hands on its bank in the cycle of the end
       in the west input register, free, searching, waiting or rotating,
       and a burst without its last pilot frees its bank there once the
       host has written its list's entry with the last-entry flag
       (*Saloum-SYNC specification*, Bank states). Release 2.2 drops that
       condition (row 55).
     - bench cases ``cut_burst_frees_bank`` (a cut or a start 1 to 8
       cycles after the last cell), ``lost_pilot_frees_bank`` (a start 0
       to 8 cycles after a burst of 20 to 400 cells) and
       ``rotating_bank_at_gap`` (a reader 35 to 87 carriers ahead), at
       ``LANES`` 8, and their copies ``NAME_24`` at ``LANES`` 24
     - fixed in release 2.1. On release 2.0's RTL ``cut_burst_frees_bank`` first fails
       with ``FLAGS`` reading 0x010 (``search_abandoned``) against 0 after B
       is cut after one cell, ``lost_pilot_frees_bank`` with
       ``SEARCH_LAST`` reading 0x15081063 against 0x29080000, then
       ``FLAGS`` 0x018 against 0x008, and ``rotating_bank_at_gap`` with the
       same ``SEARCH_LAST`` read. The three cases pass on release 2.1's
       RTL (``make cases`` on commit d1f39b0), also with bursts of 1 and 8
       cells
   * - 46
     - Release 2.0: ``STD_CARRIERS`` with first and last on the same
       carrier, its value after ``rst_core_n`` among them. A tracked
       symbol rotates its one cell, but the rotator reads it ahead of the
       estimate and returns to idle without marking the rotation done, so
       the bank stays rotating. After two such symbols both banks are held
       until the core reset, and every later burst is dropped with
       ``FLAGS.overrun``.
     - serious
     - Release 2.1: a rotation of one carrier frees its bank after that
       carrier like any other rotation (*Saloum-SYNC specification*, Bank
       states).
     - bench case ``one_carrier_rotation`` (two one-cell symbols, then two
       bursts back to back), at ``LANES`` 8, and its copy
       ``one_carrier_rotation_24`` at ``LANES`` 24
     - fixed in release 2.1. On release 2.0's RTL the case first fails with
       ``FLAGS`` reading 0x001 (overrun) against 0 after *k* = 0, and again
       after every later *k*. It passes on release 2.1's RTL (``make cases-bench-21`` on commit 7eca0bd)
   * - 47
     - Release 2.0: a burst is refused whenever an enabled context in
       acquisition ranks above its own, whether or not that context has a
       burst to search or can ever acquire. A silent context 2 keeps
       context 10 from every search, and with all 16 DRM+ contexts in
       acquisition and no station anywhere, bursts 4,330 or 8,000 cycles
       apart are searched only for contexts 0 and 1.
     - serious
     - Release 2.1: a burst is refused for rank only while a context that
       ranks above its own is waiting, after a burst of its own went
       unsearched, and its own context has not been passed over. No
       context's burst is refused twice in a row, and a silent context
       holds back none (*Saloum-SYNC interface*, Acquisition and
       tracking; *Saloum-SYNC specification*, Search and acquisition
       time).
     - bench cases ``silent_context_rank`` (a silent context 2 beside a
       context 10 a search apart, also after one search of the silent
       context) and ``sixteen_without_station`` (every burst searched, by
       ``SEARCH_LAST[27:24]``), at ``LANES`` 8, and their copies
       ``NAME_24`` at ``LANES`` 24; the model's rows for 16 contexts at
       1,024 and 2,200 cycles
     - fixed in release 2.1. On release 2.0's RTL ``silent_context_rank``
       first fails with ``SEARCH_LAST`` reading 0 against 0x4A080000 under
       mask 0xFFFF0000, because no search starts, and
       ``sixteen_without_station`` with ``SEARCH_LAST`` reading 0x21081063
       against 0x22080000, because the burst of context 2 is refused and
       context 1 was the last searched. Both pass on release 2.1's RTL
       (``make cases-bench-21`` on commit 7eca0bd)
   * - 48
     - Release 2.0: a tracked context past its ``CTX_GAINS[31:24]``
       updates, whose next count-0 symbol starts at carrier 300 or ends at
       carrier 299. The estimate fails with ``FLAGS.lost_pilot``, and the
       second search still runs on the bank, which holds part of a symbol
       and stale cells, so it can find a peak at another offset and move
       the context.
     - serious
     - Release 2.1: the second search takes only a count-0 symbol whose
       own loop update is the ``CTX_GAINS[31:24]``-th or later, so a
       failed estimate frees its bank and a later count-0 symbol is
       searched (*Saloum-SYNC interface*, Acquisition and tracking).
     - bench case ``second_search_failed_estimate`` (a start at carrier 300
       and an end at carrier 299), at ``LANES`` 8, and its copy
       ``second_search_failed_estimate_24`` at ``LANES`` 24
     - fixed in release 2.1. On release 2.0's RTL the case first fails with
       ``SEARCH`` reading 0x071 against 0 under mask 0x001, a search of the
       cut symbol. It passes on release 2.1's RTL (``make cases-bench-21`` on commit 7eca0bd)
   * - 49
     - Release 2.0: a DRM+ context acquired with ``STD_FRAME`` 16, and the
       host writes 8 between two symbols while the count is 8 to 15. The
       count returns to 0 only when the count plus one equals the frame
       length, so it runs on to 255 before it returns to 0, and until then
       there is no frame mark and no count-0 symbol.
     - moderate
     - Release 2.1: the next count is (*c* + 1) modulo ``STD_FRAME`` also
       when the frame length has been lowered to *c* or below
       (*Saloum-SYNC interface*, Acquisition and tracking).
     - bench case ``frame_length_lowered`` (count 10 gives 3 after the
       write), at ``LANES`` 8, and its copy ``frame_length_lowered_24`` at
       ``LANES`` 24
     - fixed in release 2.1. On release 2.0's RTL the case first fails
       with ``CTX_STATE`` of context 12 reading 0x010D0606 against
       0x01050606, count 13 where the frame of 8 gives 5. Both copies pass
       on release 2.1's RTL (``make cases-bench-21`` on commit abcd668)
   * - 50
     - Release 2.0: a DRM+ candidate whose next burst has 1 to 150 cells,
       followed *g* cycles after its last cell by a 512-cell burst. The
       candidate is dropped only when the estimate fails, some cycles
       after the end, so a burst that starts before then is either rotated
       and sent east with the candidate's state or neither sent east nor
       searched.
     - serious
     - Release 2.1: a burst without its last pilot rejects the candidate at
       its end, so the next burst, also one that starts in the cycle of
       that end, is one of a context in acquisition and is searched under
       the usual rules (*Saloum-SYNC specification*, Confirmation).
     - bench case ``candidate_failed_next`` (*g* from 0 to 10), at
       ``LANES`` 8, and its copy ``candidate_failed_next_24`` at ``LANES`` 24
     - fixed in release 2.1. On release 2.0's RTL the case first fails at
       *g* = 0 with ``unexpected east cell: start 1 context 3 carrier 32``,
       the failed candidate's symbol rotated and sent east. It passes on
       release 2.1's RTL (``make cases-bench-21`` on commit 7eca0bd)
   * - 51
     - Release 2.0, 24 lanes: contexts 0 and 1 DRM+ with ``CONTROL.pair``
       set and context 1's copy 600 cycles behind context 0's. The partner
       takes its count at the confirmation from the pair's last two starts,
       so when context 1's copy of the confirming symbol starts 18 to 30
       cycles after the confirming symbol's last pilot it is taken for the
       searched symbol. Context 1 then counts 2 where context 0 counts 1,
       sends the symbol east with the pilots of the wrong phase, and its
       words run away while it reads acquired with its frame known.
     - serious
     - Release 2.1: the partner's frame position 0 is its burst that
       started less than 2,048 cycles from the searched burst, whatever
       starts of either branch come before the confirmation
       (*Saloum-SYNC interface*, Acquisition and tracking).
     - bench case ``pair_frame_partner_24`` (``LANES`` 24)
     - fixed in release 2.1. On release 2.0's RTL the case first fails at
       east cell 639, the first of context 1's copy of the confirming
       symbol, with I/Q 0x0E4C1B9C against 0xE28509E1. It passes on release
       2.1's RTL (``make cases-bench-21`` on commit 7eca0bd)
   * - 52
     - Release 2.0: an ISDB-Tsb context 2 to 15 that held offset −9 is
       restarted, its frame-start burst is searched with a peak at +18, and
       its next burst has its start cell in the result's own cycle. The
       grant takes the bank's state from before the result, so the bank
       does not wait for the estimate, the first corrected cell leaves
       35 cycles after the last pilot, and the cells sent as carrier
       *k* are those received at carrier *k* − 9.
     - serious
     - Release 2.1: a start cell of contexts 2 to 15 in the result's own
       cycle is tracked with the offset, frame and count that the result
       gives, and its bank waits for its estimate (*Saloum-SYNC
       specification*, Loop budget).
     - bench case ``start_at_result_cycle`` (a burst 2,200 or more cycles
       after the one before), at ``LANES`` 8, and its copy
       ``start_at_result_cycle_24`` at ``LANES`` 24, both with the meet
       check, and the pilot latency figure
     - fixed in release 2.1. On release 2.0's RTL the case first fails with
       ``east symbol 4 starts 35 cycles after its last pilot``, then every
       cell of it from
       the old offset. The case passes on release 2.1's RTL, with the meet
       check ``start_result:0`` (``make cases`` on commit d1f39b0, and its
       meet check by ``make cases-bench-21`` on commit 5ee7b9b)
   * - 53
     - Release 2.0: the host reads INFO, and ``rst_core_n`` falls 100 to
       260 ns after ``reg_req`` rose, once the core has performed the read,
       for 2 to 6 ``clk_core`` cycles. The core reset clears the held read
       word while the done and ready levels still reach ``clk_reg`` through
       their synchronizers, so for falls from 126 to 204 ns after the
       request (about ten ``clk_core`` cycles) ``reg_ack`` rises with
       ``reg_rdata`` 0x00000000, in half of them inside the reset. The reasons given for the two waived
       crossings of ``core_ready`` and the read word do not hold then.
     - moderate
     - Release 2.1: ``reg_ack`` stays low until the core is out of reset,
       and a request that the core performed before the reset is performed
       again after it (*Saloum-SYNC interface*, Resets). The waivers'
       reasons hold under the reset.
     - bench case ``read_near_core_reset`` (0x00000808 at 8 lanes) and its
       copy ``read_near_core_reset_24`` (0x00000318 at 24 lanes), and
       sign-off's crossing check
     - fixed in release 2.1. On release 2.0's RTL the case first fails with
       ``read of 002 with a core reset 126.0 ns after the request: expected
       00000808 under mask ffffffff, got 00000000``, and with
       ``+max_errors=500`` 35 of its 81 falls fail. It passes on release 2.1's RTL (``make cases-bench-21`` on commit 7eca0bd)
   * - 54
     - Release 2.0: the ECO stage decides from the flow's own extraction
       whether to repair. That extraction scales resistance by ±19% at the
       corners and keeps the database's tenth of the via resistance, while
       sign-off keeps nominal resistance with the technology LEF's vias and
       scales capacitance by 12%. On run 018's database it read +0.07 ns of
       hold where sign-off read −0.06 ns (commit c739614).
     - moderate
     - Release 2.1: one script (``flow/extract.tcl``) extracts for the
       routing and ECO stages, the parasitics check and the views, with
       sign-off's rules: nominal resistance with the technology LEF's vias,
       and capacitance scaled by 1.12 and 0.88. On release 2.0's netlist
       laid out again by this flow (commit 26f6c4b), the ECO stage reads a
       worst slack of 0.413 ns for functional setup at the slow corner,
       0.058 ns for functional hold at the fast corner and 0.225 ns for
       shift hold at the slow corner, against sign-off's 0.488, 0.082 and
       0.151 ns. The old extraction read 0.438, 0.028 and 0.158 ns on the
       same database. The rest of the
       difference comes from the cell library, because the layout times
       with the kit's cell Liberty and sign-off with the flow platform's
       copy of it.
     - the layout of release 2.1 (run 030), whose ECO stage reads
       0.020 ns of functional hold at the fast corner where sign-off reads
       0.056 ns, 0.069 ns of setup at the slow corner against 0.203 ns,
       and 0.002 and 0.081 ns of shift hold against 0.051 and 0.170 ns
     - fixed in release 2.1 (run 030): the ECO stage now reads every
       figure more pessimistically than sign-off, so it repairs at least
       what sign-off would fail
   * - 55
     - Release 2.1: the sequencer knows a pilot list's last pilot only from
       the host's write of its flagged entry, which ``rst_core_n`` forgets
       while the list keeps its words, and which any write of an unflagged
       word to the list clears. After a core reset with no list word
       written again, a tracked burst without its last pilot holds its
       bank until its estimate fails, nine cycles after its end. A start in
       between finds the bank held, so the other context's search is
       abandoned, and a DRM+ candidate's next symbol starting 0 or 1 cycles
       after such a burst is rotated and sent east.
     - moderate
     - Release 2.2: the estimator reads every pilot list from its SRAM
       after the core reset, and a list again after each host write to it,
       and keeps the carrier of its first flagged entry. The register port
       holds ``reg_ack`` low until the first reading has ended, 545
       ``clk_core`` cycles after the reset ends, so no burst comes before
       the lists are known. Only a burst of a list that the host writes
       while it arrives, or up to 69 cycles before its start, keeps the
       release at its failed estimate (*Saloum-SYNC interface*, Resets and
       Meeting requests).
     - bench cases ``candidate_failed_after_core_reset`` (*g* = 0 to 8
       after a cut burst of 1 to 150 cells, after core resets of 2 to 6
       cycles) and ``lost_pilot_after_core_reset`` (a start 0 to 8 cycles
       after a burst of 20 to 400 cells, also after unflagged list writes),
       and their copies ``NAME_24``
     - fixed in release 2.2. On release 2.1's RTL the first fails with
       ``unexpected east cell: start 1 context 3 carrier 32`` at *g* = 0,
       and the second with ``SEARCH_LAST`` reading 0x15081063 against
       0x29080000. Both pass on release 2.2's RTL (``make cases-bench-22``
       on commit 0c47f43)
   * - 56
     - Release 2.1: a burst's search decision reaches the rank logic only
       with its end token, which is dropped when a start has taken the
       burst's bank again within the CORDIC's eight cycles or in the
       token's own cycle. Such a burst leaves neither the waiting mark of
       its context nor the passed-over mark of a refusal, so a context
       ranked below a waiting one is searched, and a context refused once
       is refused again.
     - minor
     - Release 2.2: a delay line beside the CORDIC carries each burst's
       context, standard, pilot phase and candidate mark with its end
       token, and the decision is taken for every ending burst, whether or
       not its bank is still its own. Only a burst that still holds its
       bank is searched.
     - bench cases ``waiting_after_bank_taken`` (*g* = 0 to 8) and
       ``passed_over_at_decision_start`` (a start in the decision's
       cycle), and their copies ``NAME_24``
     - fixed in release 2.2. On release 2.1's RTL the first fails with
       ``SEARCH`` reading 0x021 against 0 (B searched), and the second
       with ``SEARCH`` reading 0x750 against 0x051 (the passed-over context
       refused again). Both pass on release 2.2's RTL (``make
       cases-bench-22`` on commit 0c47f43)
   * - 57
     - Release 2.1: a tracked count-0 symbol that is due for the second
       search and ends without its last pilot frees its bank only in the
       cycle of its end. From the next cycle its bank counts as awaiting
       that search, and stays held until the end token eight cycles later,
       so a start in between that needs the bank is dropped with
       ``FLAGS.overrun``.
     - minor
     - Release 2.2: a tracked burst whose estimate is lost, by a cut at its
       end or a failure, keeps a mark up to its bank's next grant. The
       mark frees the bank and keeps the burst from being searched.
     - bench case ``failed_count_zero_frees_bank`` (cuts 5 to 20 cycles
       after the pilot, counts-0 bursts of 1 to 60 cells, starts 1 to 8
       cycles later) and its copy ``failed_count_zero_frees_bank_24``
     - fixed in release 2.2. On release 2.1's RTL the case first fails
       with ``FLAGS`` reading 0x009 against 0x008. It passes on release
       2.2's RTL (``make cases-bench-22`` on commit 0c47f43)
   * - 58
     - Release 2.1: a start whose context's other loop slot is ready after
       a failed estimate waits for that slot's state, but the failed slot
       goes idle in the same cycle and forwards nothing. The symbol gets no
       update and is never rotated, and its bank stays held until
       ``rst_core_n``.
     - moderate
     - Release 2.2: a start takes the state at once from a failed slot of
       its context that is ready, as from one that writes its state back,
       which is the state from before the failed symbol (*Saloum-SYNC
       specification*, Pilot estimator and loop filters).
     - bench case ``start_behind_failed_slot`` (the one-cell burst 5 to 20
       cycles after the pilot, ``CONTROL[7:4]`` of 2 and 3) and its copy
       ``start_behind_failed_slot_24``, and the assertion
       ``waiting_slot_has_source``
     - fixed in release 2.2. On release 2.1's RTL the case first fails on
       the assertion ``held_estimate_kept``, then with correction 10 of
       context 5 where context 9's is due. It passes on release 2.2's RTL
       (``make cases-bench-22`` on commit 0c47f43)
   * - 59
     - Release 2.2: DRM+ contexts A (2 to 5) and B (6 to 9) in acquisition
       with ``CTX_THRESHOLD`` 0xFFFFFFFF, no search running, and an
       ISDB-Tsb context T (10 to 15) tracking. A burst to be searched holds
       its bank from its end *b* to its search decision in *b* + 8 without
       the bank counting as searching, so a start in between can neither
       take it nor abandon its search, and a later burst that ends before
       that decision is held the same way although only the earlier can be
       searched. A's 2-cell burst ends, B's 2-cell burst starts 0 to 2
       cycles later, and T's 512-cell burst that starts from B's end up to
       seven cycles after A's end is dropped with ``FLAGS.overrun``. So is
       T's 12-cell burst from carrier 500 that starts up to seven cycles
       after the end of A's 2-cell burst at carriers 500 and 501, while the
       rotation of T's previous symbol is still below carrier 500. Only
       bursts far closer than the 1,024-cycle contract meet it, but a
       tracked symbol is lost.
     - moderate
     - Release 2.3: whether a burst is to be searched is judged in every
       cycle as its decision would take it, and the bank of a burst to be
       searched is searching from the burst's end. A start that finds the
       other bank not free takes it up to the decision's own cycle, and the
       search is abandoned before it is armed, with
       ``FLAGS.search_abandoned``. Of two ended bursts whose decisions are
       still to come, the later is not searched while the earlier is to be,
       and its bank is free from its end (*Saloum-SYNC specification*, Bank
       states; *Saloum-SYNC interface*, Acquisition and tracking).
     - bench cases ``later_burst_frees_bank`` (B 0 to 2 cycles after A's
       end, T from B's end to seven cycles after A's end) and
       ``takes_bank_before_arm`` (T's start 0 to 7 cycles after A's end,
       beside the rotating bank), at ``LANES`` 8, and their copies
       ``NAME_24`` at ``LANES`` 24
     - fixed in release 2.3. On release 2.2's RTL ``later_burst_frees_bank``
       first fails with ``read of 001: expected 00000000 under mask
       ffffffff, got 00000001`` (T dropped with ``FLAGS.overrun``) at
       cycle 177,679, and ``takes_bank_before_arm`` with ``read of 001:
       expected 00000018 under mask ffffffff, got 00000001`` at cycle
       183,772; every trial of both fails when played alone, and the
       24-lane copies fail at cycles 168,279 and 171,572 (``make
       cases-bench-23`` on commit c9a54db). Both pass, with their copies,
       on release 2.3's RTL (``make cases-bench-23`` on commit b38bc94)
   * - 60
     - Release 2.2: a DRM+ context becomes a candidate on its searched
       frame start, and the host writes one word of the pilot list of the
       next symbol's pilot phase, with the value that the word already
       holds, 10 to 50 cycles before that symbol starts. The symbol has 1
       to 150 cells and ends without its last pilot in *b*, but is not cut
       there while the list is read again, so the candidate is rejected
       only at the failed estimate in *b* + 9. The context's next 512-cell
       burst, starting in *b* + *g*, is granted with the candidate's state,
       and at *g* = 0 or 1 it is rotated and sent east before the
       rejection reaches it.
     - moderate
     - Release 2.3: when the next symbol's own estimate rejects a DRM+
       candidate, a burst that a start cell of the context opened behind
       it loses its estimate, so it is neither rotated nor searched, sets
       no ``FLAGS.lost_pilot`` and frees its bank at its end. A start in
       *b* to *b* + 8 therefore sends nothing east or west. The same cause
       let a later start dropped for want of a bank, or a later counted
       run, reject the candidate while the next symbol's burst waited for
       its estimate, and that burst was then rotated and sent east with
       the context in acquisition. That estimate now decides the candidate
       (*Saloum-SYNC specification*, Confirmation; *Saloum-SYNC
       interface*, Acquisition and tracking and Meeting requests).
     - bench cases ``candidate_next_in_list_write`` (*g* from 0 to 9),
       ``candidate_next_before_rejection`` (a step sum that does not hold
       with the next start at *g* = 0 to 7, and a start in *e* + 1 behind a
       counted run) and ``confirming_burst_decides`` (a counted run or a
       dropped start behind a confirming burst), at ``LANES`` 8, and their
       copies ``NAME_24`` at ``LANES`` 24
     - fixed in release 2.3. On release 2.2's RTL
       ``candidate_next_in_list_write`` first fails with ``unexpected east
       cell: start 1 context 3 carrier 32`` at cycle 76,808 (*g* = 0; the
       trials at *g* = 0 and 1 fail, those at 2 to 9 pass as guards),
       ``candidate_next_before_rejection`` with an unexpected east cell at
       cycle 76,993 (step sums up to *g* = 5 fail), and
       ``confirming_burst_decides`` with ``read of 08c: expected 02020305,
       got 02020300`` at cycle 185,245 (all six trials fail); the 24-lane
       copies fail at cycles 74,008, 74,193 and 170,245 (``make
       cases-bench-23`` on commit c9a54db). All pass, with their copies, on
       release 2.3's RTL (``make cases-bench-23`` on commit b38bc94)

The 24-lane copies of the cases of rows 55 to 58 each fail on release
2.1's RTL and pass on release 2.2's, both built with ``LANES`` 24 (``make
cases-bench-22`` on commit 0c47f43).

The 24-lane copies of the cases of rows 44 to 50, 52 and 53 each fail on
release 2.0's RTL and pass on release 2.1's, both built with ``LANES`` 24
(``make cases-bench-21`` on commit abcd668). Their first failures are given
in the testbench notes (``tb/README.rst``, Cases at 24 lanes).
