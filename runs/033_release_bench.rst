033: release bars after the bench case of control 105
======================================================

This run is ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` on a clean
clone of commit 2bb58b7 beside the project's own checkout, with an empty
build folder and only ``PATH`` and an empty ``HOME`` set (``env -i``), as
run 032. Since release 2.1 (commit d5d7508, run 032) no design file has
changed. The sign-off bench now also plays ``frame_lowered_in_abandon``,
which times the acknowledge of a write that lowers ``STD_FRAME`` while a
search is abandoned, and the testbench has the timed write that it needs.
The run exited 0 after 25 minutes.

The final DEF equals run 032's byte for byte (``cmp``), so the picture is
run 030's (``030_first_route.png``).

.. code-block:: text

   make equiv-final: equivalence exit code 0
   clk_core insertion delay 2.573 ns at u_correlator.pattern_write_data[0]$_DFF_P_/CLK
   checks on final.odb: 6 passed, 0 failed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 33 s
   PASS  slack        36 of 36 items passed, 172 s
   PASS  mutants      2 of 2 items passed, 616 s
   PASS  drc          3 of 3 items passed, 836 s
   PASS  lvs          13 of 13 items passed, 800 s
   PASS  rtl          7 of 7 items passed, 836 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saloum_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check-views: 8 passed, 0 failed
   exit 0

.. list-table::
   :header-rows: 1

   * - figure
     - run 032 (d5d7508)
     - run 033 (2bb58b7)
   * - coverage, lines and branches
     - 97.4% and 95.8%
     - 97.5% and 96.2%
   * - mutants caught, all modules and control logic
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - survivors
     - 17, 105 (control), 106 (control)
     - 17, 106 (control)
   * - sign-off bench, all runs
     - 53 s
     - 52 s

Every layout figure equals run 032's. CI (``.ci/run`` in a fresh clone of
2bb58b7, ``env -i`` with an empty ``HOME``) passed 7 of 7 steps in 686 s.
Still open: survivor 106 stays argued, the bench takes 52 s against its
advisory 40 s, and the items of ``signoff/pending`` are unchanged. Not
checked, as in run 032: fill and density, the inside of the SRAMs, glitch
power and an SRAM memory test.
