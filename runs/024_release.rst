024: release 1.3
================

Release 1.3 is commit 035e39d (tag ``v1.3``). This run is ``make signoff
THREADS=4 SIGNOFF_ARGS=--release`` on a clean clone of that commit beside
the project's own checkout, with an empty build folder, so release 1.1 was
rebuilt from synthesis to GDS and signed off, and the ECO level was built
on that rebuilt database. It took 105 minutes and exited 0.

.. image:: 022_track_clear.png

The picture is run 022's database with the cells that the patch added
marked. This run's final DEF and netlist of both levels are equal byte for
byte (``cmp``) to those of the project's build folder from which runs 022
and 023 were made (release 1.1 at commit 28dcb42, the ECO level at commit
841494d), and so is the ECO level's synthesized netlist. The GDS of release
1.1 differs only in the dates of its library and structure headers.

Release 1.1, level ``saloum_sync``, against run 015:

.. code-block:: text

   make equiv-final: equivalence exit code 0
   clk_core insertion delay 2.619 ns, skew 0.357 ns (slow), 0.159 ns (fast); 90.5% gated
   PASS scan shift through 8 chains of up to 1526 flops
   checks on final.odb: 6 passed, 0 failed
   PASS  slack        36 of 36 items passed, 391 s
   PASS  clocks       13 of 13 items passed, 803 s
   PASS  rtl          7 of 7 items passed, 1673 s
   PASS  lvs          13 of 13 items passed, 1793 s
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saloum_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check-views: 8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
     - run 024
   * - setup, hold (sign-off)
     - +0.446 ns, +0.080 ns
     - +0.446 ns, +0.080 ns
   * - power, IR drop
     - 21.8 mW, 0.035%
     - 21.8 mW, 0.035%
   * - clk_core insertion, skew (project check, slow corner)
     - 2.550 ns, 0.347 ns (2.619 and 0.357 ns with the check's extraction
       of release 1.2, run 020)
     - 2.619 ns, 0.357 ns
   * - synthesized cells, cell area
     - 73,402, 1.4715 mm²
     - 73,402, 1.4715 mm²

The record check held all 20 of run 015's recorded figures.

Release 1.3, level ``saloum_sync_eco1``:

.. code-block:: text

   make equiv-final: equivalence exit code 0
   PASS scan shift through 8 chains of up to 1571 flops
   12208 clock pins compared, 6 of the reference removed, 0 moved by more than 20 ps
     u_sequencer.position[121]$_DFFE_PN0P_/CLK     2.365 >  2.380  2.140 >  2.153     15.1
   12208 clock pins compared, 6 of the reference removed, 0 moved by more than 20 ps
     u_pilot_estimator.walk_fit_a[59]$_DFFE_PP_/CLK 1.029 >  1.023  0.931 >  0.925      6.2
   clk_core insertion delay 2.686 ns at u_input_stage.remainder_possible$_DFFE_PN0P_/CLK
   clk_core skew 0.423 ns (slow), 0.230 ns (fast); clk_reg 0.027 ns and 0.017 ns; 89.0% gated
   gates: -0.063 to +0.059 ns against the plan
   checks on final.odb: 7 passed, 0 failed
   PASS  slack        36 of 36 items passed, 371 s
   PASS  clocks       13 of 13 items passed, 777 s
   PASS  frozen       7 of 7 items passed, 914 s
   PASS  gatesim      24 of 24 items passed, 981 s
   PASS  mutants      2 of 2 items passed, 1259 s
   PASS  rtl          7 of 7 items passed, 1811 s
   PASS  lvs          13 of 13 items passed, 1997 s
   PASS  drc          3 of 3 items passed, 2075 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saloum_sync_eco1: 31 passed; not applicable: rebuilt, levels, faults
   check-views: 8 passed, 0 failed
   exit 0 after 105 min

The sign-off command passed both levels with the release bars, and the
record check held the 20 figures of run 022's ``--record`` run. Every
project check passed at both levels, the arrival check included, and so
did the proofs of both final netlists and the views' check. So release 1.3
is signed off at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (runs 019 and 020)
     - release 1.3 (run 024)
   * - 1.1 clock pins more than 20 ps late, slow corner
     - 975, worst 39.7 ps
     - 0, worst 15.1 ps
   * - the same at the fast corner
     - 0, worst 16.3 ps
     - 0, worst 6.2 ps
   * - ``make signoff``
     - fails at the ECO level on the arrival check
     - passes
   * - setup, hold (sign-off)
     - +0.067 ns, +0.085 ns
     - +0.065 ns, +0.082 ns
   * - clk_core insertion, skew slow and fast
     - 2.629 ns, 0.361 and 0.194 ns
     - 2.686 ns, 0.423 and 0.230 ns
   * - power, IR drop
     - 24.6 mW, 0.035%
     - 24.6 mW, 0.038%
   * - cells added, removed, resized, moved; nets rerouted
     - 5,278, 1,246, 0, 0; 9,615
     - 5,300, 1,246, 9, 3; 9,830
   * - the kit's extra DRC rules
     - not run
     - no marker on either level (run 023)

CI (``.ci/run`` with an empty ``HOME``) ran on a second clean clone of
035e39d while this run went on, and passed: ``ci: 11 passed, 0 failed``,
in 35 minutes, against 21 for release 1.2 on an idle machine, because this
run and the ECO level's full rule deck shared the cores.

Not run or not checked in this run: the kit's extra DRC rules (run 023 ran
them on the same layouts), density and fill, which are left to the chip,
the inside of the SRAMs, glitch power and a memory test of the SRAMs. The
documents, the run records and ``tools/README.rst`` were brought to
release 1.3 in commits after 035e39d, which change no file that the build
reads. They also change ``signoff/pending``, but only in rows under the
project's own keys (without a colon), which the sign-off command does not
judge.
