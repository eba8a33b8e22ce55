031: release 2.1, record
========================

This run is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in the
project's build folder on commit 2eae1f3, whose design files are those of
run 030 (commit d1f39b0). Every layout stage was taken from run 030
unchanged, because its inputs were unchanged, so the picture is run 030's
(``030_first_route.png``). The proof of the final netlist, the project's
checks, the whole sign-off command and the views' check ran again, and the
run wrote ``runs/signoff.csv`` with release 2.1's figures.

.. code-block:: text

   clk_core insertion delay 2.573 ns at u_correlator.pattern_write_data[0]$_DFF_P_/CLK
   clk_core: 9688 of 11239 flops behind a regional gate, 86.2%
   checks on final.odb: 6 passed, 0 failed
   PASS  bench        17 of 17 items passed, 24 s
   PASS  slack        36 of 36 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 544 s
   PASS  drc          3 of 3 items passed, 713 s
   PASS  lvs          13 of 13 items passed, 720 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS saloum_sync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   check-views: 8 passed, 0 failed

Every figure equals run 030's: setup +0.203 ns, hold +0.051 ns, 1,490,798
um² of cells, 27.9 mW. The mutant check left two of its 30 drawn mutants
and two of its 20 controls alive: 17 (``A_REN`` of the loop-state SRAM
stuck at 1, proved equivalent by ``make proofs``), 22 (a searched bank 1
never counted as abortable, which no bench run reached), 105 and 106
(controls, ``tb/README.rst``). The record is release 2.1's until the design
changes.

Checks run beside it
--------------------

``make full-deck THREADS=4`` on run 030's GDS, at commit 54f1081, ran the
kit's rule deck with its extra rules in 35 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2125 s

``make proofs THREADS=2`` on commit 54f1081 proved survivor 17 equivalent
and found the other proofs different, which ``signoff/pending``
(``mutants-argued``, ``loop-load-cut``) lists:

.. code-block:: text

   proof search_position_control: different in 5 s, expected different (sequencer)
   proof search_position: different in 35 s, expected equivalent (sequencer)
   proof estimate_reset_module: different in 19 s, expected different (pilot_estimator)
   proof estimate_reset: different in 75 s, expected equivalent (saloum_sync)
   proof loop_word_decode_slot0: different in 24 s, expected equivalent (loop_filters)
   proof loop_word_decode_slot1: different in 24 s, expected equivalent (loop_filters)
   proof store_data_control: different in 4 s, expected different (sram_64x64)
   proof loop_read_enable: equivalent in 231 s, expected equivalent (loop_filters)

CI (``.ci/run`` in a fresh clone of commit 2eae1f3, with an empty build
folder and only ``PATH`` and an empty ``HOME`` set) passed 7 of 7 steps
in 544 s. A restructuring of the sequencer's count logic for the same
function, proved equivalent to commit c111f3d's sequencer, gave 1,211,473
um² of synthesized cells against 1,213,429, within the noise of synthesis,
and was not taken into the layout. Not run: the release bars on a clean
clone, and a layout with the bench case ``abandon_in_bank_1``, which only
adds vectors and passed the sign-off bench (17 of 17) after this run.
