040: release 2.3
================

Release 2.3 is commit 3e058b2 (tag ``v2.3``). This run is ``make signoff
THREADS=4 SIGNOFF_ARGS=--release`` on a clean clone of that commit beside
the project's own checkout, with an empty build folder and only ``PATH``
and an empty ``HOME`` set (``env -i``). It rebuilt synthesis, every layout
stage to GDS and the views, ran the proof of the final netlist, the
project's checks, the whole sign-off command with the release bars and the
views' check, and exited 0 after 31 minutes, while CI ran beside it.

.. image:: 039_record.png

The picture is run 039's. The final DEF and netlist of this run equal run
039's byte for byte (``cmp``; the GDS differs in its header dates), and
every figure of the sign-off report equals run 039's but the bench's time.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)
   clk_core insertion delay 2.648 ns at u_correlator.last_search_passes[1]$_DFFE_PN0P_/CLK
   clk_core: 9722 of 11346 flops behind a regional gate, 85.7%
   94789 cells of 1511535 um2 and SRAMs of 601848 um2 in a core of 3852272 um2: 54.9%
   port registers: 227, the farthest 86.1 um from its pin (cell_out_context[3])
   checks on final.odb: 6 passed, 0 failed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 50 s
           note: the runs took 73 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        36 of 36 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 906 s
           note: survivor 17 (all): rtl/sram_64x64.sv:12: '~write' stuck at 1 at pin A_REN of u_loop_filters.u_loop_state.u_macro
           note: survivor 107 (control): rtl/pilot_estimator.sv:1161: u_pilot_estimator.estimate_valid is never reset
   PASS  drc          3 of 3 items passed, 1030 s
   PASS  lvs          13 of 13 items passed, 1082 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saloum_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check-views: 8 passed, 0 failed
   exit 0

So release 2.3 is signed off. Its figures are those of ``runs/039_record.rst``:
setup +0.311 ns, hold +0.104 ns, ``clk_core`` insertion 2.648 ns with
0.343 ns of skew at the slow corner, 85.7% of flops gated, 29.6 mW with
0.038% of IR drop, 94,789 cells at 54.9%, 97.97% of lines and 96.93% of
branches covered, 29 of 30 mutants and 19 of 20 controls caught.

Also run on commit 3e058b2
--------------------------

- CI, ``.ci/run`` in a fresh clone with ``env -i`` and an empty ``HOME``:
  7 of 7 steps in 987 s, beside this run. ``make cases-lanes`` in it
  played the 25 copies at 24 lanes, the five of release 2.3 among them.
- ``make cases`` on commit 92ecf8d (the same RTL, bench and cases): exit
  0. Every case of releases 2.0 to 2.3 fails on the RTL of the release
  before and passes on ``rtl/``, with 72 passes on ``rtl/`` and all 34
  mutants caught. Before it, ``make cases-bench-23`` on commit b38bc94
  gave:

  .. code-block:: text

     case later_burst_frees_bank: release 2.2 FAIL (expected), rtl/ PASS
     case takes_bank_before_arm: release 2.2 FAIL (expected), rtl/ PASS
     case candidate_next_in_list_write: release 2.2 FAIL (expected), rtl/ PASS
     case candidate_next_before_rejection: release 2.2 FAIL (expected), rtl/ PASS
     case confirming_burst_decides: release 2.2 FAIL (expected), rtl/ PASS

  The same run's cases of release 2.3, with the first failing line of each
  on release 2.2's RTL:

  .. code-block:: text

     case later_burst_frees_bank: release 2.2 FAIL (expected), rtl/ PASS
       release 2.2: MISMATCH 1 at cycle 177679 (145697200): read of 001: expected 00000000 under mask ffffffff, got 00000001
     case takes_bank_before_arm: release 2.2 FAIL (expected), rtl/ PASS
       release 2.2: MISMATCH 1 at cycle 183772 (150693200): read of 001: expected 00000018 under mask ffffffff, got 00000001
     case candidate_next_in_list_write: release 2.2 FAIL (expected), rtl/ PASS
       release 2.2: MISMATCH 1 at cycle 76808 (62982600): unexpected east cell: start 1 context 3 carrier 32 iq e2a2e2aa
     case candidate_next_before_rejection: release 2.2 FAIL (expected), rtl/ PASS
       release 2.2: MISMATCH 1 at cycle 76993 (63134300): unexpected east cell: start 1 context 3 carrier 32 iq f5b11d49
     case confirming_burst_decides: release 2.2 FAIL (expected), rtl/ PASS
       release 2.2: MISMATCH 1 at cycle 185245 (151901200): read of 08c: expected 02020305 under mask ffffffff, got 02020300
     case later_burst_frees_bank_24, 24 lanes: release 2.2 FAIL (expected), rtl/ PASS
       release 2.2: MISMATCH 1 at cycle 168279 (137989200): read of 001: expected 00000000 under mask ffffffff, got 00000001
     case takes_bank_before_arm_24, 24 lanes: release 2.2 FAIL (expected), rtl/ PASS
       release 2.2: MISMATCH 1 at cycle 171572 (140689200): read of 001: expected 00000018 under mask ffffffff, got 00000001
     case candidate_next_in_list_write_24, 24 lanes: release 2.2 FAIL (expected), rtl/ PASS
       release 2.2: MISMATCH 1 at cycle 74008 (60686600): unexpected east cell: start 1 context 3 carrier 32 iq e2a2e2aa
     case candidate_next_before_rejection_24, 24 lanes: release 2.2 FAIL (expected), rtl/ PASS
       release 2.2: MISMATCH 1 at cycle 74193 (60838300): unexpected east cell: start 1 context 3 carrier 32 iq f5b11d49
     case confirming_burst_decides_24, 24 lanes: release 2.2 FAIL (expected), rtl/ PASS
       release 2.2: MISMATCH 1 at cycle 170245 (139601200): read of 08c: expected 02020305 under mask ffffffff, got 02020300

- ``make full-deck THREADS=2`` on run 039's GDS (equal to this run's but
  for header dates), at commit 38f422e: the kit's rule deck with its extra rules found no marker in
  7,219 s (120 minutes; the extra rules run on one core). The SRAMs are
  black boxes and density was not checked:

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 7219 s
             note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
             note: density was not checked

- ``make proofs`` on commit 38f422e (release 2.3's RTL): the read enable
  of survivor 17 is proved equivalent (526 s), and the target fails with
  the four misses that release 2.2 had (``signoff/pending``,
  ``mutants-argued``).
