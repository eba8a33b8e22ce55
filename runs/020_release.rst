020: release 1.2
================

Release 1.2 is commit 6d52be7 (tag ``v1.2``). This run is ``make signoff
THREADS=4 SIGNOFF_ARGS=--release`` on a clean clone of that commit beside
the project's own checkout, so both levels were judged with the release
bars. The clone was made at commit 3e4f8a9 and pulled to 6d52be7, which
adds only ``runs/signoff.csv``; its build folder started with a copy of run
015's 1.1 build (the content stamps matched, so no 1.1 stage ran again), and
``make eco-layout`` had built the ECO level there from 3e4f8a9 before the
pull. The ECO level's synthesized netlist and final DEF and netlist are
equal byte for byte (``cmp``) to those of run 019, so the ECO database is
run 019's.

.. image:: 019_eco_closed.png

The picture is that database (run 019's, equal to this run's) with the cells
that the patch added marked.

Release 1.1, level ``saloum_sync``:

.. code-block:: text

   make equiv-final: equivalence exit code 0
   checks on final.odb: 6 passed, 0 failed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  clocks       13 of 13 items passed, 399 s
   PASS  rtl          7 of 7 items passed, 968 s
   PASS  lvs          13 of 13 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 1046 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saloum_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check-views: 8 passed, 0 failed

Release 1.2, level ``saloum_sync_eco1``:

.. code-block:: text

   make equiv-final: equivalence exit code 0
   clk_core insertion delay 2.629 ns, skew 0.361 ns (slow), 0.194 ns (fast)
   PASS scan shift through 8 chains of up to 1571 flops
   FAIL 975 clock pins at the slow corner moved by more than 20 ps,
     u_sequencer.position[121]$_DFFE_PN0P_/CLK by 39.7 ps
   checks on final.odb: 6 passed, 1 failed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 322 s
   PASS  slack        36 of 36 items passed, 242 s
   PASS  clocks       13 of 13 items passed, 541 s
   PASS  frozen       7 of 7 items passed, 629 s
   PASS  gatesim      24 of 24 items passed, 797 s
   PASS  mutants      2 of 2 items passed, 875 s
   PASS  rtl          7 of 7 items passed, 1343 s
   PASS  lvs          13 of 13 items passed, 1425 s
   PASS  drc          3 of 3 items passed, 1447 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saloum_sync_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS func fast hold: worst slack 0.0846 ns, sign-off 0.0846 ns (-0.00%)
   check-views: 8 passed, 0 failed
   FAIL make signoff: see the checks above and build/eco1/chk/signoff.log
   FAIL make signoff: a level failed, see above

The sign-off command passed both levels with the release bars, and the
record check held the 20 figures that run 019's ``--record`` run wrote.
``make signoff`` failed, at the ECO level only, on the project's arrival
check: 975 clock pins of release 1.1 arrive more than 20 ps later than in
release 1.1 at the slow corner, by coupling from new wires beside the held
1.1 clock wires (``signoff/pending``, run 019). The views of both levels
passed their consistency check. The run took 54 minutes.

The project's clock checks now extract with the kit's via resistance and
scale capacitance alone, as sign-off does, so release 1.1 reads 2.619 ns
of insertion and 0.357 ns of skew where run 015 read 2.550 and 0.347 ns on
the same database. Both stay within 2.7 and 0.6 ns.

Not run or not checked in this run: the kit's extra DRC rules and density
(``extra_rules = false``), the inside of the SRAMs, glitch power, a memory
test of the SRAMs, and CI on the release commit itself (it passed on commit
3e4f8a9, whose files differ only in ``runs/signoff.csv``: 11 passed, 0
failed, in 21 minutes).
