025: release 1.3 again, in a bare environment
============================================

This run is ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` on a clean
clone of commit 69d9a37 with an empty build folder, started with
``env -i`` so that only ``PATH`` and an empty ``HOME`` were set. Commit
69d9a37 is release 1.3 (035e39d, tag ``v1.3``) with later changes to the
documents and one to the Makefile, which now gives ``PDK_ROOT`` and
``FLOW_HOME`` their machine's paths where the environment does not name
them; a CI run in such an environment had stopped at the floorplan before
that change. Both levels were rebuilt from synthesis to GDS, the ECO level
on the rebuilt 1.1 database. It took 71 minutes and exited 0, against 105
for run 024, which shared the machine with a CI run and the full rule deck.

.. image:: 025_release_rerun.png

The picture is the ECO level's final database from ``make eco-picture``
of this run, with the regions' cells coloured and the clock trunk drawn.

.. code-block:: text

   release 1.1, level saloum_sync
   equivalence exit code 0
   clk_core insertion delay 2.619 ns at u_loop_filters.slot_loop[173]$_DFFE_PP_/CLK
   PASS scan shift through 8 chains of up to 1526 flops
   checks on final.odb: 6 passed, 0 failed
   PASS  slack        36 of 36 items passed, 280 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saloum_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check-views: 8 passed, 0 failed

   release 1.3, level saloum_sync_eco1
   equivalence exit code 0
   clk_core: 12436 clock pins, arrival 2.264 to 2.686 ns, skew 0.423 ns
   clk_core: 12436 clock pins, arrival 0.996 to 1.226 ns, skew 0.230 ns
   PASS scan shift through 8 chains of up to 1571 flops
   12208 clock pins compared, 6 of the reference removed, 0 moved by more than 20 ps
     u_sequencer.position[121]$_DFFE_PN0P_/CLK     2.365 >  2.380  2.140 >  2.153     15.1
   12208 clock pins compared, 6 of the reference removed, 0 moved by more than 20 ps
     u_pilot_estimator.walk_fit_a[59]$_DFFE_PP_/CLK 1.029 >  1.023  0.931 >  0.925      6.2
   checks on final.odb: 7 passed, 0 failed
   PASS  slack        36 of 36 items passed, 203 s
   PASS  frozen       7 of 7 items passed, 468 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saloum_sync_eco1: 31 passed; not applicable: rebuilt, levels, faults
   check-views: 8 passed, 0 failed
   exit 0 after 71 min

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - run 024 (035e39d)
     - run 025 (69d9a37)
   * - release 1.1: setup, hold; power, IR drop
     - +0.446 ns, +0.080 ns; 21.8 mW, 0.035%
     - +0.446 ns, +0.080 ns; 21.8 mW, 0.035%
   * - release 1.3: setup, hold; power, IR drop
     - +0.065 ns, +0.082 ns; 24.6 mW, 0.038%
     - +0.065 ns, +0.082 ns; 24.6 mW, 0.038%
   * - release 1.3: cells added, removed, resized, moved; nets rerouted
     - 5,300, 1,246, 9, 3; 9,830
     - 5,300, 1,246, 9, 3; 9,830
   * - release 1.3: clk_core insertion, skew slow and fast (project check)
     - 2.686 ns, 0.423 and 0.230 ns
     - 2.686 ns, 0.423 and 0.230 ns
   * - release 1.3: worst 1.1 clock pin move, slow and fast (arrival check)
     - 15.1 ps, 6.2 ps
     - 15.1 ps, 6.2 ps

Every figure that run 024 recorded came out the same. Run 024's build
folder was lost with a restart of the machine, so the DEFs were not
compared byte for byte this time.

After the run, the abstract part of the views' check gained a test that
every signal pin carries its antenna areas (commit 222f371). That part was
run again at 222f371 on this run's views, as ``make check-views-abstract``
and ``make eco-check-views-abstract``, and passed at both levels: 250
signal pins (108 inputs with a gate area, 142 outputs with a diffusion
area), none bare. On a copy of release 1.1's LEF of this run without its
diffusion areas the same part failed, naming 142 outputs.

CI (``.ci/run``, under ``env -i`` with an empty ``HOME``) passed on a
clean clone of 69d9a37 before this run started, alone on the machine:
``ci: 11 passed, 0 failed`` in 27 minutes.

Not run in this run: the kit's extra DRC rules (run 023 ran them on run
022's layouts, which run 024 rebuilt byte for byte), density and fill, which are left to the chip, the inside of
the SRAMs, glitch power and a memory test of the SRAMs.
