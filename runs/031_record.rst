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
