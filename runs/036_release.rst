036: release 2.2
================

Release 2.2 is commit 6c27c27 (tag ``v2.2``). This run is ``make signoff
THREADS=4 SIGNOFF_ARGS=--release`` on a clean clone of that commit beside
the project's own checkout, with an empty build folder and only ``PATH``
and an empty ``HOME`` set (``env -i``). It rebuilt synthesis, every layout
stage to GDS and the views, ran the proof of the final netlist, the
project's checks, the whole sign-off command with the release bars and the
views' check, and exited 0 after 30 minutes.

.. image:: 034_first_route.png

The picture is run 034's. The final DEF and netlist of this run equal run
034's byte for byte (``cmp``), and every figure of the record check equals
run 035's.

.. code-block:: text

   make equiv-final: equivalence exit code 0
   clk_core insertion delay 2.539 ns at u_correlator.search_pass[1]$_DFF_PN0_/CLK
   clk_core: 9722 of 11339 flops behind a regional gate, 85.7%
   port registers: 227, the farthest 97.3 um from its pin (cell_out_carrier[7])
   checks on final.odb: 6 passed, 0 failed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 35 s
           note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        36 of 36 items passed, 174 s
   PASS  mutants      2 of 2 items passed, 963 s
           note: survivor 17 (all): rtl/sram_64x64.sv:12: '~write' stuck at 1 at pin A_REN of u_loop_filters.u_loop_state.u_macro
           note: survivor 107 (control): rtl/pilot_estimator.sv:1161: u_pilot_estimator.estimate_valid is never reset
   PASS  lvs          13 of 13 items passed, 1068 s
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saloum_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check-views: 8 passed, 0 failed
   exit 0

So release 2.2 is signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 032)
     - release 2.2 (run 036)
   * - setup, hold (sign-off)
     - +0.203 ns, +0.051 ns
     - +0.179 ns, +0.030 ns
   * - clk_core insertion, skew slow
     - 2.573 ns, 0.315 ns
     - 2.539 ns, 0.267 ns
   * - flops gated
     - 86.2%
     - 85.7%
   * - placed cells, cell area, utilization
     - 94,551, 1,490,798 um², 54.3%
     - 94,695, 1,510,034 um², 54.8%
   * - power, IR drop
     - 27.9 mW, 0.038%
     - 28.3 mW, 0.050%
   * - coverage lines and branches, mutants, control mutants
     - 97.4% and 95.8%, 96.7%, 90.0%
     - 97.6% and 96.4%, 96.7%, 95.0%

The release 2.2 cases
---------------------

Each of the six cases of release 2.2 fails on release 2.1's RTL, at 8 and
at 24 lanes, and passes on release 2.2's (``make cases-bench-22`` on commit
0c47f43; ``make cases`` on commit 6403521, exit 0 in 4.5 minutes with every
earlier case, meet check and mutant). The first failing lines on release
2.1's RTL at 8 lanes:

.. code-block:: text

   case candidate_failed_after_core_reset: release 2.1 FAIL (expected), rtl/ PASS
     release 2.1: MISMATCH 1 at cycle 81502 (66831600): unexpected east cell: start 1 context 3 carrier 32 iq e226e22e
   case lost_pilot_after_core_reset: release 2.1 FAIL (expected), rtl/ PASS
     release 2.1: MISMATCH 1 at cycle 105943 (86873200): read of 004: expected 29080000 under mask ffff0000, got 15081063
   case waiting_after_bank_taken: release 2.1 FAIL (expected), rtl/ PASS
     release 2.1: MISMATCH 1 at cycle 82143 (67357200): read of 003: expected 00000000 under mask 00000001, got 00000021
   case passed_over_at_decision_start: release 2.1 FAIL (expected), rtl/ PASS
     release 2.1: MISMATCH 1 at cycle 77343 (63421200): read of 003: expected 00000051 under mask 00001ff1, got 00000750
   case failed_count_zero_frees_bank: release 2.1 FAIL (expected), rtl/ PASS
     release 2.1: MISMATCH 1 at cycle 112484 (92237200): read of 001: expected 00000008 under mask ffffffff, got 00000009
   case start_behind_failed_slot: release 2.1 FAIL (expected), rtl/ PASS
     release 2.1: ERROR: build/cases/release_2.1/rtl/loop_filters.sv:895: [ProcAssertFail] immediate assertion failed
     release 2.1: MISMATCH 1 at cycle 124580 (102155600): correction 10: expected context 9 freq 0437c4 drift ffff68, got context 5 freq 06589f drift ffff8f

``candidate_failed_after_core_reset`` gained its sixth trial at commit
ad6bbb9 (run 035's record) and again fails on release 2.1's RTL and
passes on release 2.2's (``make cases-bench-22`` on that tree).

Checks beside it
----------------

CI (``.ci/run`` in a fresh clone of commit 6c27c27, with an empty build
folder and only ``PATH`` and an empty ``HOME`` set) passed 7 of 7 steps in
1,011 s while this run shared the machine.

``make proofs THREADS=2`` on commit 6c27c27 proved survivor 17 equivalent
again on release 2.2's RTL and failed with the four misses that
``signoff/pending`` lists (``mutants-argued``):

.. code-block:: text

   proof search_position: different in 64 s, expected equivalent (sequencer)
   proof estimate_reset: different in 155 s, expected equivalent (saloum_sync)
   proof loop_word_decode_slot0: different in 55 s, expected equivalent (loop_filters)
   proof loop_word_decode_slot1: different in 54 s, expected equivalent (loop_filters)
   proof loop_read_enable: equivalent in 528 s, expected equivalent (loop_filters)

``make full-deck THREADS=3`` on commit b0834e8, in the project's build
folder, ran the kit's rule deck with its extra rules on the GDS of runs 034
and 035 in 56 minutes, and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3353 s
           note: density was not checked

That GDS and this run's have the same length and the same 12,421,047
records. A record-by-record comparison found them different only in the
date fields of the library header and of 390 structure headers, so the
deck's result holds for this run's layout.

Not run with this record: fill and density, the SRAMs' inside, glitch
power and an SRAM memory test.
