035: release 2.2, record
========================

This run is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in the
project's build folder on commit 6403521, whose design files are those of
run 034 (commit 0c47f43). Every layout stage was taken from run 034
unchanged, so the picture is run 034's (``034_first_route.png``). The
proof of the final netlist, the project's checks, the whole sign-off
command and the views' check ran again, the last with its bar of 2% or
2 ps, and the run wrote ``runs/signoff.csv`` with release 2.2's figures.
It took 18 minutes.

.. image:: 034_first_route.png

.. code-block:: text

   checks on final.odb: 6 passed, 0 failed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 33 s
           note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        36 of 36 items passed, 180 s
   PASS  mutants      2 of 2 items passed, 736 s
   PASS  lvs          13 of 13 items passed, 858 s
   PASS  drc          3 of 3 items passed, 870 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS saloum_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS shift fast hold: worst slack 0.0309 ns, sign-off 0.0298 ns (+3.73%)
   check-views: 8 passed, 0 failed

Every figure equals run 034's. The mutant check left two of its 30 drawn
mutants and one of its 20 controls alive:

.. code-block:: text

   3 all survived  rtl/pilot_estimator.sv:1259: bit 5 of the value after 'reader_carrier <= list_capture[8:0];' stuck at 0
   17 all survived  rtl/sram_64x64.sv:12: '~write' stuck at 1 at pin A_REN of u_loop_filters.u_loop_state.u_macro
   107 control survived  rtl/pilot_estimator.sv:1161: u_pilot_estimator.estimate_valid is never reset

Mutant 3 sits in the new list reader. Every DRM+ list ends on a carrier
with bit 5 set (238 to 244), so the mutant moves each DRM+ last pilot 32
carriers down, and no bench burst ended between the two. Commit ad6bbb9
gave ``candidate_failed_after_core_reset`` a sixth trial, a burst cut
after 225 cells, which the mutant lets through to the east. ``make
cases-mutant-reader_carrier_bit`` catches it there, the case still fails on
release 2.1's RTL and passes on release 2.2's, and ``signoff run
signoff/saloum_sync.toml --only mutants -j 4`` on that tree caught 29 of 30
mutants and 19 of 20 controls, leaving 17 and 107:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 644 s
           note: survivor 17 (all): rtl/sram_64x64.sv:12: '~write' stuck at 1 at pin A_REN of u_loop_filters.u_loop_state.u_macro
           note: survivor 107 (control): rtl/pilot_estimator.sv:1161: u_pilot_estimator.estimate_valid is never reset

Survivor 17 is the loop-state SRAM's read enable, proved equivalent on
release 2.1's RTL (``make proofs``). Control 107 is the control that runs
032 and 033 numbered 106, still argued and not proved (``signoff/pending``,
``mutants-argued``).
