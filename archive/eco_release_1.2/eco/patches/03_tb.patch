--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,6 +9,15 @@
 bursts, host accesses and reset pulses at the cycles the model gives, and
 compares. Six phases that it builds itself are described below.
 
+A run can go on with more vector folders, ``+then=NAME,NAME``, which the
+bench plays after the run's own vectors and phases, each from the power-on
+reset of both domains that its vectors start with. ``+only=NAME`` plays one
+folder alone, without the run's phases. The cases of release 1.2 are played
+this way, so that each of them can also be run alone on either release.
+``+cases=DIR`` reads the vector folders from ``DIR`` in place of
+``tests/cases``. The ECO level's bench takes it, because its patched tree
+lies in the build folder.
+
 The model and its vectors are rebuilt with::
 
     python3 model/saloum_model.py
@@ -87,10 +96,11 @@
        accesses to all three during searches and tracking. Then the bank
        threshold phase
      - 3
-   * - ``timing_slope``
-     - timing slopes of 0.012 (DRM+) and 0.02 (ISDB-Tsb) turn a carrier
-       with no frequency error
-     - 4
+   * - ``timing_slope +then=restart_slope``
+     - timing slopes of 0.012 (DRM+) and 0.02, 0.03 and 0.038 (ISDB-Tsb) turn
+       a carrier with no frequency error, then the DRM+ context with its
+       slope field saturated (see Mutants). Then a restart onto another slope
+     - 4, 28, E2
    * - ``three_bursts``
      - three bursts back to back at 1,024, 700 and 497 cycles, DRM+ bursts
        300 cycles apart, a burst that finds no free bank, and a burst that
@@ -133,9 +143,11 @@
      - no start flag, a carrier out of order, a change of context and a gap
        inside a burst, bursts cut before their last pilot, bursts of a
        disabled context and with the block disabled, and a tracking context
-       sent back to acquisition by ``CTX_CONFIG.restart`` and acquired again.
-       Then the out-of-order tails
-     - 16
+       sent back to acquisition by ``CTX_CONFIG.restart`` and acquired again,
+       and a DRM+ burst whose start flag comes one cell late. Then the
+       out-of-order tails, and ISDB-Tsb cases of a gap in mid-burst, a start
+       flag one cell late and a lost start between back-to-back bursts
+     - 16, E1, E5
    * - ``isdb_frame +phase_mask``
      - ISDB-Tsb alone on 20-symbol frames, in three parts. Eight contexts
        acquire, four at offsets −32, +31, −13 and +22 and four mid-frame,
@@ -147,21 +159,321 @@
        position 10 dropped for want of a bank, both before the frame is
        known, and a core reset in the middle of a later word, after which
        both acquire and find their frame again. Then the phase mask
-       phase
-     - 18, 29, 31, 32
+       phase, a lost start cell, a burst lost upstream and a false word
+       while the frame is known
+     - 18, 27, 29, 31, 32, E3, E4
 
 Runs that fail on the RTL stand in ``signoff/pending`` with their first
 failing check.
 
-Rows 27, 28, 30 and 33 of the design review have no run yet. No run loses
-a start cell of an ISDB-Tsb context after its frame is known (row 27).
-``timing_slope`` keeps the ISDB-Tsb slope at 0.02 turn a carrier, below the
-1/48 at which the unwrap across the 24-carrier gaps fails (row 28). The
-ISDB-Tsb pair in ``isdb_frame`` has no faded branch (row 30). No ISDB-Tsb
-confirming search finds its peak at another offset, in ``acquire_offset``
-or elsewhere (row 33). Row 29 is covered only in that ``isdb_frame`` needs
-up to four searches for a context, and no run measures the acquisition
-time that the row derives.
+Rows 30 and 33 of the design review have no run yet. The ISDB-Tsb pair in
+``isdb_frame`` has no faded branch (row 30). No ISDB-Tsb confirming search
+finds its peak at another offset, in ``acquire_offset`` or elsewhere (row
+33). Row 29 is covered only in that ``isdb_frame`` needs up to four searches
+for a context, and no run measures the acquisition time that the row
+derives.
+
+Cases of release 1.2
+--------------------
+
+Release 1.2 fixes rows 27 and 28, and the review of its plan (findings E1 to
+E5) added failing cases of its own. Most of them are vector folders of their
+own, written by the model from a session of its own and played behind the
+run named in the table. Every ISDB-Tsb context in them runs on frames of 20
+symbols and knows its frame before its fault. A context starts at frame
+position 16, so that its first search falls on pilot phase 0 and its word
+completes 20 symbols later, which keeps the cases short. Row 28 and the
+DRM+ half of E1 sit in the runs' own vectors, because a session of their
+own would spend more time on loading the patterns than on the case.
+
+.. list-table::
+   :header-rows: 1
+
+   * - case
+     - played
+     - what happens
+     - covers
+   * - ``lost_start``
+     - behind ``isdb_frame``
+     - context 5 loses the start cell of its burst at frame position 7.
+       ``FLAGS`` must name it in [11:8] with bit 5, and its count, pilot
+       phase and ``cell_out_frame`` must stay right
+     - 27
+   * - ``lost_burst``
+     - behind ``isdb_frame``
+     - a whole burst of context 5 is lost upstream at frame position 14.
+       Its words are held while its pilots are incoherent, the word matches
+       at the slipped count and is confirmed a frame later, and the count
+       moves back with a restart of the loops
+     - 27, E3
+   * - ``false_word``
+     - behind ``isdb_frame``
+     - on frames of 240 symbols, the TMCC content holds form w0 at frame
+       positions 17 to 32 in every frame. Context 5 finds its frame from the
+       true word, and the false word then matches at count 32, which must
+       leave a match awaiting its confirmation (``CTX_STATE[5]``) and move
+       nothing. Count 32 plus the frame length is 272, whose low eight bits
+       are the right count 16
+     - E4, mutant 24 of release 1.2
+   * - ``gap_in_burst``
+     - behind ``malformed``
+     - a one-cycle gap at cell 300 of an ISDB-Tsb burst. The cells after
+       the gap are the burst's remainder, which is not counted
+     - E1
+   * - ``start_one_cell_late``
+     - behind ``malformed``
+     - the start flag comes with the second cell of an ISDB-Tsb burst. The
+       one-cell run before it is not counted and sets only
+       ``FLAGS.no_start``, and the start counts the symbol
+     - E1, G4
+   * - ``back_to_back``
+     - behind ``malformed``
+     - a burst of context 7 follows one of context 4 with no idle cycle and
+       loses its start cell. Its first cell ends the open burst and counts
+       for context 7
+     - E5
+   * - ``restart_slope``
+     - behind ``timing_slope``
+     - context 9 tracks at +0.030 turn a carrier, is restarted onto a
+       station at −0.025, and its first estimate after the new acquisition
+       fails because the burst is cut at cell 300
+     - 28, E2
+   * - ``timing_slope``
+     - its own vectors
+     - ISDB-Tsb acquisition and tracking at 0.03 and 0.038 turn a carrier,
+       then the saturated slope field
+     - 28, mutant 30
+   * - ``malformed``
+     - its own vectors
+     - a DRM+ burst whose start flag comes one cell late, beside the DRM+
+       gap in mid-burst that the run always had, and the ISDB-Tsb burst
+       without its start cell, which is now counted
+     - E1
+   * - ``order_run_first``, ``order_same_cycle``, ``order_move_first``
+     - alone
+     - context 5 finds its word on a first match at count 0, which moves
+       its count by 16. Its next burst loses its start and is cut after 4
+       cells, and the run's count reaches the sequencer one cycle before,
+       in the same cycle as, or one cycle after the first cycle in which
+       the move could apply. The count must end at the old count plus one
+       plus 16 in every order
+     - G4
+   * - ``run_meets_start``
+     - alone
+     - a run of context 5 that lost its start is cut after 20 cells, and
+       the next burst of context 5 starts two cycles after the run's end,
+       so both count in one cycle and the count advances by two
+     - G4
+   * - ``run_before_other_start``
+     - alone
+     - a run of context 5 that lost its start is cut after 40 cells, and a
+       burst of context 4 starts in the next cycle. A start cell of another
+       context ends the run, which still counts for context 5
+     - E1, G4
+   * - ``late_start_drm``
+     - alone
+     - the start flag of a DRM+ burst comes with its sixth cell. The start
+       ends the five-cell run and counts the symbol once, and the frame
+       marks stay right for two frames
+     - E1, G4
+   * - ``run_before_search``
+     - alone
+     - the first burst of context 5 is searched and acquires. A run of
+       context 5 that lost its start counts in the cycle after the search
+       was armed, before it starts, so it is not added to the search's
+       count, and the count after the acquisition is one short
+     - closing review, search exclusion
+   * - ``restart_in_decision``
+     - alone
+     - on frames of 240 symbols, a false word makes a candidate of context
+       5 while its frame is known, and ``CTX_CONFIG.restart`` of context 5
+       reaches the sequencer in the cycle of that decision. The restart
+       clears the candidate, so ``CTX_STATE[5]`` must read 0. The restart
+       also meets the symbol's update, so the symbol is sent east without
+       words, and its burst, which ends after the restart, is searched as
+       one of a context in acquisition. ``SEARCH_LAST`` and ``CTX_STATE``
+       are read after that search, which acquires the context again
+     - closing review, restart gating
+
+The model tests of release 1.2 stand in ``model/test_eco.py``: ISDB-Tsb
+tracking at steady slopes from 0 to 0.04 turn a carrier, the restart of E2
+onto slopes from −0.025 to 0.04, the whole recovery of E3 on frames of 204
+symbols, and a TMCC content that holds the word at a wrong position (E4).
+The two tests of row 28 in ``model/test_model.py`` were expected failures
+and are now plain tests.
+
+The cases played alone are not behind any run of the sign-off bench,
+which has little time to spare (see the cycle counts below). Their vectors
+come from ``python3 model/timing_cases.py`` in the patched tree, which
+places each event from cycle counts of the RTL that it states at its top,
+so a change of the pipeline can move an event off its meeting. The meet
+check below then fails the case instead of letting it pass without
+testing anything.
+
+Each case must fail on release 1.1 and pass on release 1.2. The make
+include ``scripts/eco_cases.mk`` runs every case alone on the RTL of both
+trees, with the testbench and vectors of the patched tree, and every model
+test on both models, the released model with the patched test files beside
+it in a scratch folder::
+
+    make eco-cases
+
+It prints one line a case and fails if a case passes on release 1.1 or
+fails on release 1.2. A guard must pass on both instead. A gap in
+mid-burst and a late start look the same at the ports of both releases,
+because release 1.1 never counts a run with no burst open and release 1.2
+does not count a run that its own start ends, so ``gap_in_burst``,
+``start_one_cell_late`` and ``late_start_drm`` are guards that keep the E1
+and G4 faults out of later changes. A copy of the release 1.2 RTL that
+counts the remainder, as the first draft of the fix did, fails
+``gap_in_burst`` in the east cells, the correction words, seven register
+reads and four frame checks. ``restart_in_decision`` is a guard because
+release 1.1 never writes a candidate match.
+
+Meet check
+~~~~~~~~~~
+
+A case that tests two events of one context in the same or in adjacent
+cycles is worthless if the events drift apart, and which cycle a frame move
+or a search falls in is set by the pilot pipeline or the end token, not by
+the vectors. Built with ``+define+MEET_CHECK`` on the patched RTL, the
+bench watches the sequencer, and ``+meet=KIND:D`` fails the case with
+``meet check: no KIND at distance D`` unless the second event follows the
+first by exactly D cycles at least once. ``make eco-cases`` runs the
+patched RTL of these cases that way.
+
+.. list-table::
+   :header-rows: 1
+
+   * - case
+     - ``+meet``
+     - first event, second event
+   * - ``order_run_first``
+     - ``run_move:-1``
+     - the first cycle in which the found word could move the count, the
+       counted run reaching the count
+   * - ``order_same_cycle``
+     - ``run_move:0``
+     - as above
+   * - ``order_move_first``
+     - ``run_move:1``
+     - as above
+   * - ``run_meets_start``
+     - ``run_start:0``
+     - the start cell of the context moving its count, the counted run
+   * - ``run_before_search``
+     - ``run_search:1``
+     - the cycle that arms the context's search, the counted run
+   * - ``restart_in_decision``
+     - ``restart_decision:0``
+     - the word decision of the context, ``CTX_CONFIG.restart`` reaching
+       the sequencer
+
+Each passing case prints its meeting, for example ``meet check: run_move of
+context 5 at cycle 106985, distance 0``. The same case with ``+meet=run_move:1``
+fails, and a build without the define fails any ``+meet``.
+
+Mutants of the cases
+~~~~~~~~~~~~~~~~~~~~
+
+``make eco-cases`` also edits a copy of the patched RTL with one ``sed``
+expression a mutant and runs one case on it, which must fail. An
+expression that changes nothing fails too, so a renamed signal cannot let a
+mutant pass unseen. The expressions stand in ``scripts/eco_cases.mk``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - mutant
+     - edit
+     - caught by, first failure
+   * - ``sync_gating``
+     - a registered word match writes the candidate even when its context
+       restarts in the decision's cycle
+     - ``restart_in_decision``, ``CTX_STATE`` reads 0x20 under mask 0x3F
+       against 0
+   * - ``search_arm``
+     - a counted run also moves the search's count in ``SEARCH_ARM``
+     - ``run_before_search``, ``CTX_STATE`` reads 0x01011F01 against
+       0x00001F01
+   * - ``search_any_state``
+     - a counted run moves the search's count in every search state
+     - ``run_before_search``, as above
+   * - ``frame_hold``
+     - a frame move is not held back for a counted run of its context
+     - ``order_same_cycle``, ``CTX_STATE`` reads 0x00101F05 against
+       0x01111F05
+   * - ``start_after_run``
+     - a start cell that counts in the run's cycle takes the count without
+       the run
+     - ``run_meets_start``, correction word 30
+   * - ``own_start``
+     - a start cell of any context takes over a run
+     - ``run_before_other_start``, ``FLAGS`` reads 0x002 against 0x522
+
+.. list-table::
+   :header-rows: 1
+
+   * - case
+     - release 1.1
+     - release 1.2
+     - first failure on release 1.1
+   * - ``lost_start``
+     - fails
+     - passes
+     - ``FLAGS`` reads 0x002 against 0x522
+   * - ``start_one_cell_late``
+     - passes (guard)
+     - passes
+     -
+   * - ``back_to_back``
+     - fails
+     - passes
+     - ``FLAGS`` reads 0x004 (order) against 0x722
+   * - ``lost_burst``
+     - fails
+     - passes
+     - hold check, the words move one symbol after the loss
+   * - ``false_word``
+     - fails
+     - passes
+     - ``CTX_STATE`` reads 0x01210305 against 0x01210325
+   * - ``restart_slope``
+     - fails
+     - passes
+     - first east cell after the restart
+   * - ``timing_slope``
+     - fails
+     - passes
+     - first east cell of the context at 0.038
+   * - ``malformed``
+     - fails
+     - passes
+     - ``FLAGS`` reads 0x002 against 0x022 after the ISDB-Tsb burst without
+       its start cell
+   * - ``gap_in_burst``
+     - passes (guard)
+     - passes
+     -
+   * - ``order_run_first``, ``order_same_cycle``, ``order_move_first``,
+       ``run_before_other_start``, ``run_before_search``
+     - fail
+     - pass
+     - ``FLAGS`` reads 0x002 against 0x522
+   * - ``run_meets_start``
+     - fails
+     - passes
+     - correction word 30
+   * - ``late_start_drm``, ``restart_in_decision``
+     - pass (guards)
+     - pass
+     -
+   * - the six model tests
+     - fail
+     - pass
+     - slope estimates of 0.018 to 0.033 against 0.025 to 0.04, words that
+       move one symbol after the loss, and the frame taken at count 16 on
+       symbol 37
 
 Frame starts
 ------------
@@ -170,8 +482,9 @@
 start against its own count of the stimulus. Each burst carries one
 transmitted symbol, so the bursts of a context number its symbols, and the
 first symbol that the vectors mark fixes frame position 0. The count then
-runs on through cut, dropped and reset-cut bursts, because the transmitter
-does. The frame length is the vectors' last write of ``STD_FRAME`` for
+runs on through cut, dropped, reset-cut and headless bursts, and through
+bursts lost upstream, because the transmitter does. A burst whose start flag
+comes late is one burst of the vectors and one symbol. The frame length is the vectors' last write of ``STD_FRAME`` for
 ISDB-Tsb. An east symbol belongs to the latest burst of its context that
 started at least 256 cycles before it, since a context's next burst may
 begin right after the last pilot and before the rotation.
@@ -205,9 +518,14 @@
        until a core reset or restart
      - ``frame check: CTX_STATE of context C reads V, frame unknown``
 
-A context is judged only when it is configured as ISDB-Tsb, its vectors
-mark a frame start, and none of its bursts lacks the start cell, because a
-lost start cell slips the block's count by design. Because the numbering
+A context is judged only when it is configured as ISDB-Tsb and its vectors
+mark a frame start. Since release 1.2 the block counts a burst whose start
+cell was lost, so such a context is judged like any other. A burst lost
+upstream stands in the vectors as a burst of no cells. The block cannot see
+it, and its count stays one behind until a confirmed word moves it, so the
+checks leave the context alone from that burst until a read of
+``CTX_STATE`` shows bit 4 (recounted). From that read on the context is
+judged again as one that knows its frame. Because the numbering
 starts from the vectors' first mark, that mark is judged only against the
 whole word before it, and a frame start that the model and the RTL both
 place wrongly is not caught by these checks. A read during which a
@@ -219,7 +537,41 @@
 
 The other runs' ISDB-Tsb contexts find no frame, because their frames of 16
 symbols cannot hold the word or, with frames of 204 symbols, the run ends
-first, so these checks judge nothing there.
+first, so these checks judge nothing there. The cases of release 1.2 print
+their own line, for ``lost_start``::
+
+    frame check: 3 frame starts and 2 CTX_STATE reads of 1 ISDB-Tsb contexts checked
+
+On the release 1.1 RTL with ``+max_errors=100000`` the frame checks fail in
+``lost_start`` and in ``back_to_back``, where the count slips, each with
+``CTX_STATE`` position twice, one frame start not marked and one mark at
+frame position 1.
+
+Held words
+~~~~~~~~~~
+
+After a burst lost upstream, every symbol of the context walks the pilot
+list of the wrong pilot phase, so its pilots are incoherent, and the block
+holds the loop update and the words that it sends west. ``corr_valid``
+still comes for each such symbol. The testbench keeps the last correction
+word of each context, and from a lost burst on every word of that context
+must equal it, until a word of zero frequency and drift, which is the first
+update after the restart that follows the confirmed word. A context that
+never sends the zero words before the end of its vectors fails too.
+
+.. list-table::
+   :header-rows: 1
+
+   * - check
+     - message starts with
+   * - words after a lost burst repeat the last word before it
+     - ``hold check: context C sends freq F drift D after its lost burst``
+   * - the loops restart before the end of the vectors
+     - ``hold check: context C never restarted its loops after its lost burst``
+
+Each passing case prints ``hold check: context 5 repeated its words N times
+after its lost burst, then restarted``. On the release 1.1 RTL ``lost_burst``
+fails the first check 49 times and the second once.
 
 Each check was seen to fail once. A copy of the RTL in the build folder
 holds five changes of the sequencer, each behind a define, and each build
@@ -367,12 +719,24 @@
 
 The phases add about 260,000 cycles to ``three_bursts``, 45,000 to
 ``idle_bursts``, 183,000 to ``sram_windows``, 27,000 to ``malformed`` and
-23,000 to ``isdb_frame``. The test clock access, the abort sweep and the
-twin sweep also run in the four-state simulator. The last three phases
-have not yet been run there. Run one after the other on one thread, the
-twelve runs of ``signoff run signoff/saloum_sync.toml --only
-lock,design,bench`` take 27.7 s together, of which ``isdb_frame
-+phase_mask`` takes 6.3 s.
+23,000 to ``isdb_frame``. The cases of release 1.2 add 1.08 million cycles
+behind the runs (``lost_start`` 139,000, ``lost_burst`` 183,000,
+``false_word`` 132,000, ``gap_in_burst`` and ``start_one_cell_late``
+137,000 each, ``back_to_back`` 199,000, ``restart_slope`` 153,000), and
+``timing_slope`` grew by 45,000, so the twelve runs now simulate 6.45
+million cycles against 5.33 million before. Each case spends about 70,000
+of its cycles loading the ISDB-Tsb pattern and pilot lists.
+
+Release 1.1's twelve runs took 27.7 s together, one after the other on one
+thread, of which ``isdb_frame +phase_mask`` took 6.3 s. Scaled by the
+cycles, release 1.2's take about 33.5 s. The sign-off command's bench check
+on the release 1.2 tree reported 34.2 s and 37.5 s of simulation in two
+runs, and one after the other the runs took 37.8 s of processor time, all
+with the machine shared at a load of about 10, which slows every run by a
+quarter or more. The margin to the 40 s of the bench check is therefore
+small, and a case that is added later should share a session with one of
+these. All twelve runs also pass in the four-state simulator, the phases
+and the cases included.
 
 Vector files
 ------------
@@ -410,6 +774,30 @@
    * - ``corr.hex``
      - [51:48] context, [47:24] ``corr_freq``, [23:0] ``corr_drift``
 
+The fault codes of a burst are:
+
+.. list-table::
+   :header-rows: 1
+
+   * - fault
+     - the testbench drives
+   * - 0
+     - the burst as it is
+   * - 1
+     - no start flag
+   * - 2
+     - the fault cell at a carrier 3 too high
+   * - 3
+     - the fault cell with context bit 0 inverted
+   * - 4
+     - an idle cycle before the fault cell
+   * - 5
+     - the start flag with the fault cell instead of cell 0
+
+A burst of no cells drives nothing. It stands for a symbol that the
+transmitter sent and that never reached the block, so that the testbench
+can count it.
+
 Timing that the specification bounds
 ------------------------------------
 
@@ -586,17 +974,76 @@
    * - 30, ``loop_filters``: bit 1 of ``16'h7FFF`` inverted in
        ``saturate16``, which ``u6_status_slope`` uses
      - not drawn
-     - survives, a gap of the bench
+     - survived with the bench of release 1.0, caught with that of release
+       1.2 (below)
    * - 103 (control), ``pilot_estimator``: ``estimate_valid`` never reset
      - 103
      - survives, argued equivalent above
 
-Mutant 30 is no equivalent that we can argue. It changes the slope field
-of ``CTX_PHASE`` (bits 31:16) only when the loop's slope word, shifted
-right by 13, exceeds 32,767, so that the field saturates at its positive
-end. No bench run drives a slope that far, and no run reads the field
-there. Whether the loops can reach such a slope at all from the pilot fit
-was not worked out. It stays a listed miss of this release, whose testbench
-is that of release 1.0: a run would need a context whose slope estimate is
-driven past that end, with ``CTX_PHASE`` read there, and its result
-compared with the model.
+Mutant 30 changes the slope field of ``CTX_PHASE`` (bits 31:16) only when
+the loop's slope word, shifted right by 13, exceeds 32,767, so that the field
+saturates at its positive end, 1/16 turn a carrier. With the fit constants
+that the specification gives, no pilot fit gets there. The DRM+ unwrap
+follows steps of 8 carriers, each less than half a turn, so the fitted slope
+stays below 1/16 turn a carrier, and every step just below half a turn gives
+*b* = 2\ :sup:`20` − 32 and a field of exactly 32,767. The ISDB-Tsb unwrap
+holds to 1/24. The loop's slope lies between its prediction and the fit,
+and with a resampler delay of one symbol the prediction is the previous
+slope, so the loop stays below the end as well. We did not work out whether
+a longer resampler delay, whose prediction runs ahead by the drift, can
+cross it.
+
+The fit constants are host registers, though, so the field is reachable at
+the ports. With the exponent of each DRM+ ``FIT_B`` three lower, the same
+pilots give eight times the slope. After its own checks, ``timing_slope``
+does that to its DRM+ context at 0.012 turn a carrier, with a phase gain
+shift of 0 so that the slope follows the fit at once, and a drift gain shift
+of 15 so that the drift words do not steer the slope back. It reads
+``CTX_PHASE`` after each of five symbols, and the field reads 0x7FFF every
+time. A copy of the RTL with the mutant (``16'h7FFD``) fails
+the first of these reads, 0x7FFD76E4 against 0x7FFF76E4.
+
+Release 1.2's draw
+~~~~~~~~~~~~~~~~~~
+
+The RTL of release 1.2 moves the draw again, and mutant 30 above is no
+longer drawn. The check on the release 1.2 tree, ``signoff run
+signoff/saloum_sync.toml --only design,bench,coverage,mutants -j 4`` with
+the default seed, first gave 27 of 30 over all modules and 19 of 20 in
+control logic. One new mutant survived, and ``false_word`` was written for
+it. With that case the check gives 28 of 30 (93.3%) and 19 of 20 (95.0%),
+with one mutant of the draw over all modules proved equivalent and
+replaced. Coverage is 97.6% of lines and 96.4% of branches. On the patch
+of run 019, which retimes the counted run's crossing, the whole sign-off
+run gives 28 of 30 and 19 of 20 again, with the same three survivors, and
+coverage of 97.4% of lines and 96.2% of branches.
+
+.. list-table::
+   :header-rows: 1
+
+   * - mutant, release 1.2 draw
+     - verdict
+     - test or reason
+   * - 17, ``sram_64x64``: ``A_REN`` stuck at 1
+     - survives
+     - argued equivalent above
+   * - 24, ``sequencer``: bit 8 of the nine-bit sum of the count and
+       ``STD_FRAME`` inverted in the test of the right count
+       (``decision_right``)
+     - caught
+     - ``isdb_frame`` with ``false_word`` behind it. The sum reaches 272 at
+       count 32 of a 240-symbol frame, where the mutant takes the false word
+       for the right count and leaves no match awaiting its confirmation
+   * - 26, ``loop_filters``: the ``2'd1`` item of the word decode inverted
+     - survives
+     - argued equivalent above (23 of release 1.1)
+   * - 102 (control; 105 on the patch of run 019), ``pilot_estimator``:
+       ``estimate_valid`` never reset
+     - survives
+     - argued equivalent above (103 of release 1.1)
+
+Two branches of the release 1.2 RTL stay unreached. The estimator's unwrap
+about a previous step of the same gap needs two gaps above 12 carriers in a
+row, which no ISDB-Tsb list has, and the host could reach it only with a list
+of its own. The other is the arm of the sequencer's count move that takes
+``frame_count_wrapped``, which no run reaches.
--- a/tb/saloum_sync_tb.sv
+++ b/tb/saloum_sync_tb.sv
@@ -27,6 +27,7 @@
   localparam logic [2:0] FAULT_CARRIER = 3'd2;
   localparam logic [2:0] FAULT_CONTEXT = 3'd3;
   localparam logic [2:0] FAULT_GAP = 3'd4;
+  localparam logic [2:0] FAULT_LATE_START = 3'd5;
 
   // Run words
   localparam int RUN_END_CYCLE = 0;
@@ -61,6 +62,9 @@
 
   string test_name;
   string case_dir;
+  string cases_root = "tests/cases";
+  string case_names [$];
+  string only_case;
 
   // Clocks and resets
   real core_period_ns = 8.203;
@@ -153,6 +157,11 @@
   bit bank_threshold = 1'b0;
   bit phase_mask = 1'b0;
   bit free_outputs = 1'b0;
+  bit west_vectors = 1'b0;
+
+  // Vector cycles count from the start of their case
+  int unsigned base_cycle = 0;
+  int unsigned watchdog_cycle = 0;
 
   int unsigned burst_last_pilot_cycle [0:MAX_BURSTS-1];
   int unsigned burst_end_cycle [0:MAX_BURSTS-1];
@@ -174,22 +183,12 @@
     end
   endtask
 
-  // Load the run
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
-    end
-    void'($value$plusargs("max_errors=%d", max_errors));
-    trace = $test$plusargs("trace");
-    scan_clock_first = $test$plusargs("scan_clock");
-    abort_sweep = $test$plusargs("abort_sweep");
-    twin_sweep = $test$plusargs("twin_sweep");
-    order_tail = $test$plusargs("order_tail");
-    bank_threshold = $test$plusargs("bank_threshold");
-    phase_mask = $test$plusargs("phase_mask");
-    void'($value$plusargs("period_ns=%f", core_period_ns));
-    case_dir = {"tests/cases/", test_name, "/"};
-
+  // Load a case
+  // A run plays its own vectors and then the cases of +then=NAME,NAME, each from a
+  // power-on reset of both domains. +only=NAME plays that case alone.
+  task automatic load_case(input string name);
+    test_name = name;
+    case_dir = {cases_root, "/", name, "/"};
     for (int i = 0; i < 16; i++) run_words[i] = 32'd0;
     $readmemh({case_dir, "run.hex"}, run_words);
     $readmemh({case_dir, "bursts.hex"}, bursts);
@@ -205,11 +204,58 @@
       $error("no vectors");
       $finish;
     end
-    reg_phase_ns = real'(run_words[RUN_REG_PHASE_PS]) / 1000.0;
     $display("test %s: %0d bursts, %0d host operations, %0d east cells, %0d correction words, clk_core %0.3f ns",
              test_name, run_words[RUN_BURSTS], run_words[RUN_HOST], run_words[RUN_EAST],
              run_words[RUN_CORR], core_period_ns);
+    east_index = 0;
+    symbol_index = 0;
+    symbol_cells_left = 0;
+    corr_index = 0;
+    free_outputs = 1'b0;
+    west_done = 1'b0;
+    host_done = 1'b0;
+    resets_done = 1'b0;
     prepare_frame_checks();
+    prepare_hold_checks();
+  endtask
+
+  function automatic void split_names(input string list);
+    int from;
+    from = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        if (i > from) case_names.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+  endfunction
+
+  initial begin
+    string then_list;
+    if (!$value$plusargs("test=%s", test_name)) begin
+      test_name = "workload";
+    end
+    void'($value$plusargs("max_errors=%d", max_errors));
+    trace = $test$plusargs("trace");
+    scan_clock_first = $test$plusargs("scan_clock");
+    abort_sweep = $test$plusargs("abort_sweep");
+    twin_sweep = $test$plusargs("twin_sweep");
+    order_tail = $test$plusargs("order_tail");
+    bank_threshold = $test$plusargs("bank_threshold");
+    phase_mask = $test$plusargs("phase_mask");
+    void'($value$plusargs("period_ns=%f", core_period_ns));
+    // The ECO level keeps its vectors in the patched tree under the build folder.
+    void'($value$plusargs("cases=%s", cases_root));
+    if ($value$plusargs("only=%s", only_case)) begin
+      case_names.push_back(only_case);
+      scan_clock_first = 1'b0;
+    end else begin
+      case_names.push_back(test_name);
+      if ($value$plusargs("then=%s", then_list)) split_names(then_list);
+    end
+
+    load_case(case_names[0]);
+    reg_phase_ns = real'(run_words[RUN_REG_PHASE_PS]) / 1000.0;
     if (scan_clock_first) scan_clock_access();
     started = 1'b1;
   end
@@ -306,7 +352,7 @@
 
   // Watchdog
   always @(negedge clk_core) begin
-    if (started && cycle > run_words[RUN_WATCHDOG]) begin
+    if (started && cycle > watchdog_cycle) begin
       $display("watchdog: west %0d, host %0d, resets %0d done, east %0d of %0d, corrections %0d of %0d",
                west_done, host_done, resets_done, east_index, run_words[RUN_EAST],
                corr_index, run_words[RUN_CORR]);
@@ -318,12 +364,11 @@
   // Resets
   // The first pulse is the power-on reset of both domains. Each entry gives the
   // cycle at which a pin falls, which pins, and the pulse length in clk_core cycles.
-  initial begin
-    wait (started);
+  task automatic play_resets();
     for (int r = 0; r < int'(run_words[RUN_RESETS]); r++) begin
       logic [63:0] entry;
       entry = resets[r];
-      while (cycle < entry[63:40]) @(negedge clk_core);
+      while (cycle < base_cycle + entry[63:40]) @(negedge clk_core);
       if (trace) $display("trace %0d: reset %b for %0d cycles", cycle, entry[37:36], entry[31:0]);
       if (entry[36]) rst_core_n = 1'b0;
       if (entry[37]) rst_reg_n = 1'b0;
@@ -332,7 +377,7 @@
       if (entry[37]) rst_reg_n = 1'b1;
     end
     resets_done = 1'b1;
-  end
+  endtask
 
   // West driver
   // Cells are driven after the falling edge, so a cell driven in cycle n is in the
@@ -345,8 +390,8 @@
     cell_in_iq = $urandom;
   endtask
 
-  initial begin
-    wait (started);
+  task automatic play_west();
+    west_vectors = 1'b1;
     @(negedge clk_core);
     drive_idle();
     for (int b = 0; b < int'(run_words[RUN_BURSTS]); b++) begin
@@ -371,13 +416,14 @@
       last_pilot = int'(burst[15:6]);
       burst_last_pilot_cycle[b] = 0;
 
-      if (cycle > start_cycle) begin
+      if (cycle > base_cycle + start_cycle) begin
         fail($sformatf("burst %0d cannot start at cycle %0d", b, start_cycle));
       end
-      while (cycle < start_cycle) begin
+      while (cycle < base_cycle + start_cycle) begin
         @(negedge clk_core);
         drive_idle();
       end
+      if (count == 0) note_lost_burst(b, int'(burst_context));
 
       for (int i = 0; i < count; i++) begin
         if (fault == FAULT_GAP && i == fault_index) begin
@@ -385,7 +431,7 @@
           @(negedge clk_core);
         end
         cell_in_valid = 1'b1;
-        cell_in_start = (i == 0) && (fault != FAULT_NO_START);
+        cell_in_start = fault == FAULT_LATE_START ? i == fault_index : (i == 0) && (fault != FAULT_NO_START);
         cell_in_context = burst_context;
         cell_in_carrier = 9'(first_carrier + i);
         cell_in_iq = cells[pointer + i];
@@ -395,7 +441,7 @@
         if (fault == FAULT_CONTEXT && i == fault_index) begin
           cell_in_context = burst_context ^ 4'd1;
         end
-        if (i == 0 && cell_in_start) begin
+        if (i == 0) begin
           note_burst_start(b, int'(burst_context));
         end
         if (i == last_pilot) begin
@@ -407,10 +453,11 @@
       drive_idle();
     end
     west_done = 1'b1;
-    forever begin
-      @(negedge clk_core);
-      drive_sweep_cell();
-    end
+    west_vectors = 1'b0;
+  endtask
+
+  always @(negedge clk_core) begin
+    if (started && !west_vectors) drive_sweep_cell();
   end
 
   // Bursts of the testbench's own phases
@@ -536,9 +583,8 @@
   // ISDB-Tsb frame starts against the stimulus
   // Every burst carries one transmitted symbol, so the bursts of a context number
   // its symbols. The first symbol that the vectors mark as a frame start fixes
-  // frame position 0, and the count runs on from there through dropped, cut and
-  // reset bursts. A context with a burst that lacks its start cell is left out,
-  // because the block's count slips there by design.
+  // frame position 0, and the count runs on from there through dropped, cut,
+  // headless, lost and reset bursts, because the transmitter does.
   localparam int WORD_SYMBOLS = 17;
   localparam int PAIRING_CYCLES = 256;
   localparam logic [11:0] REG_STD_FRAME_ISDB = 12'h021;
@@ -559,16 +605,28 @@
   bit word_possible [16];
   bit frame_marked [16];
   bit frame_read [16];
+  bit frame_suspended [16];
+
+  // Held correction words after a lost burst
+  bit hold_used = 1'b0;
+  bit hold_active [16];
+  bit hold_known [16];
+  bit hold_restarted [16];
+  bit corr_seen [16];
+  int held_words [16];
+  logic [47:0] hold_word [16];
+  logic [47:0] last_corr_word [16];
 
   function automatic void prepare_frame_checks();
     frame_length = int'(last_written(REG_STD_FRAME_ISDB));
+    frame_contexts = 0;
+    frame_starts_checked = 0;
+    frame_reads_checked = 0;
     for (int c = 0; c < 16; c++) begin
-      longint config_word;
       int anchor;
       int count;
       int anchor_count;
       bit isdb;
-      bit lost_start;
       latest_burst[c] = -1;
       previous_burst[c] = -1;
       latest_start[c] = 0;
@@ -586,17 +644,15 @@
       for (int e = 0; e < int'(run_words[RUN_SYMBOLS]) && anchor < 0; e++) begin
         if (east_symbols[e][61] && int'(east_symbols[e][60:57]) == c) anchor = int'(east_symbols[e][19:0]);
       end
-      lost_start = 1'b0;
       anchor_count = 0;
       count = 0;
       for (int b = 0; b < int'(run_words[RUN_BURSTS]); b++) begin
         if (int'(bursts[b][71:68]) == c) begin
-          if (bursts[b][28:26] == FAULT_NO_START) lost_start = 1'b1;
           if (b == anchor) anchor_count = count;
           count++;
         end
       end
-      frame_checked[c] = isdb && anchor >= 0 && !lost_start && frame_length > 0;
+      frame_checked[c] = isdb && anchor >= 0 && frame_length > 0;
       if (frame_checked[c]) frame_contexts++;
 
       count = 0;
@@ -619,6 +675,8 @@
   endfunction
 
   function automatic void forget_frame(input int c);
+    frame_suspended[c] = 1'b0;
+    hold_active[c] = 1'b0;
     east_burst[c] = -1;
     word_run[c] = 0;
     word_possible[c] = 1'b0;
@@ -644,7 +702,7 @@
   task automatic check_frame_start(input int c, input logic marked);
     int burst;
     int position;
-    if (!frame_checks_on || !frame_checked[c]) return;
+    if (!frame_checks_on || !frame_checked[c] || frame_suspended[c]) return;
     burst = cycle - latest_start[c] >= PAIRING_CYCLES ? latest_burst[c] : previous_burst[c];
     if (burst < 0) return;
     position = burst_position[burst];
@@ -678,6 +736,14 @@
   // is not judged.
   task automatic check_frame_read(input int c, input int last_burst, input logic [31:0] value);
     if (!frame_checks_on || !frame_checked[c] || last_burst < 0 || latest_burst[c] != last_burst) return;
+    if (frame_suspended[c] && value[4] === 1'b1) begin
+      frame_suspended[c] = 1'b0;
+      word_possible[c] = 1'b1;
+      east_burst[c] = -1;
+      word_run[c] = 0;
+      $display("frame check: context %0d recounted, judged again from burst %0d", c, last_burst);
+    end
+    if (frame_suspended[c]) return;
     frame_reads_checked++;
     if (value[2] === 1'b1) begin
       if (!word_possible[c]) begin
@@ -694,6 +760,145 @@
     end
   endtask
 
+  // Bursts lost upstream
+  // A burst of no cells stands for a symbol that never reached the block, so the
+  // block's count is one behind until a confirmed synchronization word moves it.
+  // Until a read of CTX_STATE shows bit 4 the frame checks leave the context alone.
+  // The pilots are incoherent all that time, so every correction word of the
+  // context must repeat the last one before the loss, until the restart after the
+  // recount sends zero words.
+  function automatic void prepare_hold_checks();
+    hold_used = 1'b0;
+    for (int c = 0; c < 16; c++) begin
+      hold_active[c] = 1'b0;
+      hold_restarted[c] = 1'b0;
+      corr_seen[c] = 1'b0;
+      held_words[c] = 0;
+    end
+  endfunction
+
+  function automatic void note_lost_burst(input int b, input int c);
+    hold_used = 1'b1;
+    hold_active[c] = 1'b1;
+    hold_known[c] = corr_seen[c];
+    hold_word[c] = last_corr_word[c];
+    hold_restarted[c] = 1'b0;
+    if (frame_checked[c]) frame_suspended[c] = 1'b1;
+    if (trace) $display("trace %0d: burst %0d of context %0d lost upstream", cycle, b, c);
+  endfunction
+
+  task automatic check_held_word(input int c, input logic [47:0] word);
+    if (hold_active[c]) begin
+      if (word == 48'd0) begin
+        hold_active[c] = 1'b0;
+        hold_restarted[c] = 1'b1;
+      end else if (hold_known[c] && word !== hold_word[c]) begin
+        fail($sformatf("hold check: context %0d sends freq %h drift %h after its lost burst, expected the held freq %h drift %h",
+                       c, word[47:24], word[23:0], hold_word[c][47:24], hold_word[c][23:0]));
+      end else begin
+        held_words[c]++;
+      end
+    end
+    last_corr_word[c] = word;
+    corr_seen[c] = 1'b1;
+  endtask
+
+  task automatic report_hold_checks();
+    if (!hold_used) return;
+    for (int c = 0; c < 16; c++) begin
+      if (hold_active[c]) begin
+        fail($sformatf("hold check: context %0d never restarted its loops after its lost burst", c));
+      end else if (hold_restarted[c]) begin
+        $display("hold check: context %0d repeated its words %0d times after its lost burst, then restarted",
+                 c, held_words[c]);
+      end
+    end
+  endtask
+
+  // Meet check
+  // Some cases of release 1.2 test something only when two events of one context
+  // meet within a cycle or two, at a time that the pilot pipeline, the search or the
+  // register crossing sets. Built with MEET_CHECK on the patched RTL, the bench
+  // watches the sequencer, and +meet=KIND:D fails the case unless the second event
+  // follows the first by exactly D cycles at least once. The second event is a
+  // counted run reaching the count, except in restart_decision.
+  //
+  //   run_move           first cycle in which a found word could move the count
+  //   run_search         cycle in which the context's search is armed
+  //   run_start          start cell of the context moving the count
+  //   restart_decision   word decision of the context, then CTX_CONFIG.restart
+`ifdef MEET_CHECK
+  `define MEET_SEQUENCER dut.u_sequencer
+  `define MEET_RUN (`MEET_SEQUENCER.lost_start_local && `MEET_SEQUENCER.lost_context_local == 4'(c))
+
+  string meet_kind = "";
+  int meet_distance = 0;
+  int meets_seen = 0;
+  int first_event [16];
+  int second_event [16];
+  logic frame_pending_before = 1'b0;
+
+  initial begin
+    string meet;
+    int colon;
+    for (int c = 0; c < 16; c++) begin
+      first_event[c] = -1000;
+      second_event[c] = -1000;
+    end
+    if ($value$plusargs("meet=%s", meet)) begin
+      colon = -1;
+      for (int i = 0; i < meet.len(); i++) if (meet[i] == ":") colon = i;
+      if (colon > 0) begin
+        meet_kind = meet.substr(0, colon - 1);
+        if (meet[colon + 1] == "-") meet_distance = -meet.substr(colon + 2, meet.len() - 1).atoi();
+        else meet_distance = meet.substr(colon + 1, meet.len() - 1).atoi();
+      end
+      if (!(meet_kind inside {"run_move", "run_search", "run_start", "restart_decision"})) begin
+        $display("BENCH FAIL: cannot read +meet=%s", meet);
+        $error("bench setup");
+        $finish;
+      end
+    end
+  end
+
+  task automatic note_meet(input int c, input logic first, input logic second);
+    if (first) first_event[c] = cycle;
+    if (second) second_event[c] = cycle;
+    if ((first || second) && second_event[c] - first_event[c] == meet_distance) begin
+      meets_seen++;
+      $display("meet check: %s of context %0d at cycle %0d, distance %0d", meet_kind, c, cycle, meet_distance);
+    end
+  endtask
+
+  always @(posedge clk_core) begin
+    for (int c = 0; c < 16; c++) begin
+      case (meet_kind)
+        "run_move": note_meet(c, `MEET_SEQUENCER.frame_pending && !frame_pending_before
+                                 && `MEET_SEQUENCER.frame_context == 4'(c), `MEET_RUN);
+        "run_search": note_meet(c, `MEET_SEQUENCER.end_starts_search && `MEET_SEQUENCER.end_context == 4'(c),
+                                `MEET_RUN);
+        "run_start": note_meet(c, `MEET_SEQUENCER.start_request && `MEET_SEQUENCER.start_context == 4'(c),
+                               `MEET_RUN);
+        "restart_decision": note_meet(c, `MEET_SEQUENCER.decision_sync && `MEET_SEQUENCER.decision_context == 4'(c),
+                                      `MEET_SEQUENCER.context_restart[c]);
+        default: ;
+      endcase
+    end
+    frame_pending_before <= `MEET_SEQUENCER.frame_pending;
+  end
+
+  task automatic report_meet_check();
+    if (meet_kind != "" && meets_seen == 0) begin
+      fail($sformatf("meet check: no %s at distance %0d", meet_kind, meet_distance));
+    end
+  endtask
+`else
+  task automatic report_meet_check();
+    string meet;
+    if ($value$plusargs("meet=%s", meet)) fail("meet check: +meet needs a build with MEET_CHECK");
+  endtask
+`endif
+
   // Correction monitor
   // While the outputs run free the words are only kept, the latest of each context.
   int free_corrections [16];
@@ -717,6 +922,7 @@
       fail($sformatf("corr_valid is %b in core reset", corr_valid));
     end
     if (started && core_reset_edges == 0 && cycle > 2) begin
+      if (corr_valid === 1'b1) check_held_word(int'(corr_context), {corr_freq, corr_drift});
       if (corr_valid === 1'b1 && free_outputs) begin
         free_corrections[corr_context]++;
         free_words[corr_context] = {corr_freq, corr_drift};
@@ -858,8 +1064,7 @@
     ack_before = reg_ack === 1'b1;
   end
 
-  initial begin
-    wait (started);
+  task automatic play_host();
     for (int h = 0; h < int'(run_words[RUN_HOST]); h++) begin
       logic [127:0] op;
       int unsigned not_before;
@@ -877,7 +1082,7 @@
       mask = op[55:24];
       argument = op[23:0];
 
-      while (cycle < not_before) @(negedge clk_reg);
+      while (cycle < base_cycle + not_before) @(negedge clk_reg);
       if (trace && code != OP_WRITE && code != OP_READ) begin
         $display("trace %0d: host operation %0d (%0d) on %h", cycle, h, code, address);
       end
@@ -937,7 +1142,7 @@
       end
     end
     host_done = 1'b1;
-  end
+  endtask
 
   // A write that a register-side reset interrupts before it is performed
   task automatic host_write_cut(input logic [11:0] address, input logic [31:0] data);
@@ -1120,7 +1325,7 @@
     bit abandoned;
     int trials;
 
-    run_words[RUN_WATCHDOG] = cycle + 600000;
+    watchdog_cycle = cycle + 600000;
     frame_checks_on = 1'b0;
     @(negedge clk_core);
     rst_core_n = 1'b0;
@@ -1259,7 +1464,7 @@
       return;
     end
 
-    run_words[RUN_WATCHDOG] = cycle + 400000;
+    watchdog_cycle = cycle + 400000;
     frame_checks_on = 1'b0;
     free_outputs = 1'b1;
     @(negedge clk_core);
@@ -1341,7 +1546,7 @@
 
   // Core reset before a phase of the testbench's own
   task automatic phase_reset(input int unsigned cycles);
-    run_words[RUN_WATCHDOG] = cycle + cycles;
+    watchdog_cycle = cycle + cycles;
     frame_checks_on = 1'b0;
     free_outputs = 1'b1;
     @(negedge clk_core);
@@ -1550,11 +1755,44 @@
     $display("phase mask: %0d bursts, %0d searched", schedule.len(), searches);
   endtask
 
-  // Finish
+  // Drivers of the vectors, started once a case
+  int case_number = -1;
+
   initial begin
-    wait (started);
+    int played = -1;
+    forever begin
+      wait (case_number > played);
+      played = case_number;
+      play_resets();
+    end
+  end
+
+  initial begin
+    int played = -1;
+    forever begin
+      wait (case_number > played);
+      played = case_number;
+      play_west();
+    end
+  end
+
+  initial begin
+    int played = -1;
+    forever begin
+      wait (case_number > played);
+      played = case_number;
+      play_host();
+    end
+  end
+
+  // Play one case
+  task automatic play_case(input int index);
+    if (index > 0) load_case(case_names[index]);
+    base_cycle = cycle;
+    watchdog_cycle = base_cycle + run_words[RUN_WATCHDOG];
+    case_number = index;
     wait (west_done && host_done && resets_done);
-    while (cycle < run_words[RUN_END_CYCLE]) @(negedge clk_core);
+    while (cycle < base_cycle + run_words[RUN_END_CYCLE]) @(negedge clk_core);
     if (east_index != int'(run_words[RUN_EAST])) begin
       fail($sformatf("%0d east cells of %0d seen", east_index, run_words[RUN_EAST]));
     end
@@ -1569,16 +1807,28 @@
       $display("worst pilot latency at east symbol %0d", worst_latency_symbol);
     end
     $display("test %s: %0d cycles, %0d east cells, %0d symbols, %0d correction words checked",
-             test_name, cycle, east_index, symbol_index, corr_index);
+             test_name, cycle - base_cycle, east_index, symbol_index, corr_index);
     if (frame_contexts != 0) begin
       $display("frame check: %0d frame starts and %0d CTX_STATE reads of %0d ISDB-Tsb contexts checked",
                frame_starts_checked, frame_reads_checked, frame_contexts);
     end
-    if (errors == 0 && abort_sweep) abort_sweep_run();
-    if (errors == 0 && twin_sweep) twin_sweep_run();
-    if (errors == 0 && order_tail) order_tail_run();
-    if (errors == 0 && bank_threshold) bank_threshold_run();
-    if (errors == 0 && phase_mask) phase_mask_run();
+    report_hold_checks();
+    report_meet_check();
+  endtask
+
+  // Finish
+  // The run's own phases follow its vectors, and the cases of +then follow them.
+  initial begin
+    wait (started);
+    play_case(0);
+    if (only_case.len() == 0) begin
+      if (errors == 0 && abort_sweep) abort_sweep_run();
+      if (errors == 0 && twin_sweep) twin_sweep_run();
+      if (errors == 0 && order_tail) order_tail_run();
+      if (errors == 0 && bank_threshold) bank_threshold_run();
+      if (errors == 0 && phase_mask) phase_mask_run();
+    end
+    for (int i = 1; i < case_names.size() && errors == 0; i++) play_case(i);
     if (errors != 0) begin
       $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
       $error("bench mismatch");
