032: release 2.1
================

Release 2.1 is commit d5d7508 (tag ``v2.1``). This run is ``make signoff
THREADS=4 SIGNOFF_ARGS=--release`` on a clean clone of that commit beside
the project's own checkout, with an empty build folder and only ``PATH``
and an empty ``HOME`` set (``env -i``). It rebuilt synthesis, every layout
stage to GDS and the views, ran the proof of the final netlist, the
project's checks, the whole sign-off command with the release bars and the
views' check, and exited 0 after 28 minutes.

.. image:: 030_first_route.png

The picture is run 030's. ``make picture`` on this run's final DEF wrote a
file equal byte for byte (``cmp``) to ``030_first_route.png``, and every
figure of the record check equals run 031's.

.. code-block:: text

   make equiv-final: equivalence exit code 0
   clk_core insertion delay 2.573 ns at u_correlator.pattern_write_data[0]$_DFF_P_/CLK
   clk_core: 9688 of 11239 flops behind a regional gate, 86.2%
   PASS scan shift through 8 chains of up to 1422 flops
   checks on final.odb: 6 passed, 0 failed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 36 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 764 s
   PASS  drc          3 of 3 items passed, 937 s
   PASS  lvs          13 of 13 items passed, 938 s
   PASS  rtl          7 of 7 items passed, 970 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saloum_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check-views: 8 passed, 0 failed
   exit 0

So release 2.1 is signed off. Commit d5d7508 adds, after run 031, the
bench case ``abandon_in_bank_1`` and the 24-lane copies of the release 2.1
cases, documents and records. No design file changed, and the final DEF and
netlists of this run equal those of the same command on commit 3498a0b
(also exit 0, 28 minutes, in a clone outside the project's folder, where
the lock check had nothing to compare and so did not count).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 028)
     - release 2.1 (run 032)
   * - setup, hold (sign-off)
     - +0.488 ns, +0.052 ns
     - +0.203 ns, +0.051 ns
   * - clk_core insertion, skew slow
     - 2.482 ns, 0.326 ns
     - 2.573 ns, 0.315 ns
   * - flops gated
     - 87.1%
     - 86.2%
   * - placed cells, cell area, utilization
     - 89,087, 1,430,966 um², 52.8%
     - 94,551, 1,490,798 um², 54.3%
   * - power, IR drop
     - 23.1 mW, 0.037%
     - 27.9 mW, 0.038%
   * - coverage lines and branches, mutants, control mutants
     - 97.3% and 96.1%, 93.3%, 90.0%
     - 97.4% and 95.8%, 96.7%, 90.0%

The mutant check left survivor 17 (``A_REN`` of the loop-state SRAM stuck
at 1, proved equivalent by ``make proofs``) and controls 105 and 106, which
``signoff/pending`` (``mutants-argued``) lists. Survivor 22 of run 031 is
now caught by ``abandon_in_bank_1``.

CI (``.ci/run`` in a fresh clone of commit d5d7508, with an empty build
folder and only ``PATH`` and an empty ``HOME`` set) passed 7 of 7 steps in
811 s while this run shared the machine. ``make cases-bench-21`` on commit
ac0973c, whose cases and scripts d5d7508 merged unchanged, gave release 2.0
FAIL and ``rtl/`` PASS for all 27 release 2.1 cases, 13 at 8 lanes and 14
at 24.

Not checked: fill and the density rules, which are left to the chip, the
inside of the SRAMs, glitch power and an SRAM memory test. The kit's full
rule deck was not run again; it found no marker on run 030's GDS
(``031_record.rst``). The sign-off bench took 53 s in all against its
advisory 40 s. Utilization stays 2.3 points over the requirement of 52%
and is listed in ``signoff/pending`` with the other open items.

After the release
-----------------

The commits after d5d7508 change no design file. They bring the
integration notes, the testbench notes, the review and the open items to
run 032's figures, and add the bench case ``frame_lowered_in_abandon`` with
a timed write in the testbench, which catches control mutant 105 as the
``make cases`` mutant ``searched_start_idle``. Commit a2a6a11 adds the
case to the sign-off bench, where ``signoff run signoff/saloum_sync.toml
--only lock,design,bench,coverage,mutants -j 4 --out build/function_105``
passed its five checks with 19 of 20 controls caught, 105 among them. On
commit 564f790 ``make cases`` exited 0 in
2.7 minutes, and CI (``.ci/run`` in a fresh clone, empty build folder,
``env -i`` with an empty ``HOME``) passed 7 of 7 steps in 651 s. The
whole sign-off command was not run again on these commits.
