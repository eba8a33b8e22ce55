014: port registers at their pins
=================================

This run is ``make signoff THREADS=4`` on a copy of the tree of commit
a454ee0 (the files that git tracks, copied into a fresh folder, with
``build/`` linked to an empty one and synthesis taken from run 013, whose
RTL and script are the same). ``signoff/pending`` still held the two
``tool:`` rows of ``rtl``. The copy lies outside the project's parent
folder, so the lock check had nothing to compare and printed N/A.

The change is the fix of review row 34: after the zoned placement, the
registers of the ``cell_in_*``, ``corr_*``, ``cell_out_*`` and ``reg_*``
pins go to a region along their span of the edge, and the signal pins are
placed again within the same spans once the registers have their places.
The floorplan check now holds every port register within 100 um of its
pin, and ``make checks`` runs it on the routed database.

.. image:: 014_port_registers.png

The picture shows the zones as before; the port registers are too small to
tell apart at this scale.

.. code-block:: text

   make equiv-final: equivalence exit code 0
   port registers: 227, the farthest 85.7 um from its pin (cell_out_iq[28])
   checks on final.odb: 6 passed, 0 failed
   PASS  rtl          7 of 7 items passed, 1029 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saloum_sync: 29 passed; not applicable: lock, frozen,
           rebuilt, levels, faults
   PASS fast model, worst hold slack from the ports 0.1820 ns, flat netlist 0.1822 ns
   check-views: 8 passed, 0 failed

``make signoff`` passed. The record check compared the 20 figures of
``runs/signoff.csv`` (run 011) and passed. A second sign-off run on the same
build, ``signoff run signoff/saloum_sync.toml --record`` with its own
``--out``, then wrote the ``runs/signoff.csv`` of release 1.1:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saloum_sync: 28 passed; not applicable: lock, frozen,
           rebuilt, levels, faults, record

.. list-table:: Port register to pin, the pin's centre to the flop's farthest corner (um), routed layouts
   :header-rows: 1

   * - pins
     - run 012, median / max
     - this run, median / max
   * - ``cell_in_*`` (47)
     - 81.5 / 2,363.2
     - 52.6 / 75.1
   * - ``corr_*`` (53)
     - 479.2 / 1,317.0
     - 59.2 / 77.5
   * - ``cell_out_*`` (48)
     - 115.4 / 437.2
     - 53.0 / 85.7
   * - ``reg_*`` (79)
     - 161.8 / 273.5
     - 45.7 / 79.4

The floorplan check, run on the routed layouts of runs 012 and 013 with the
same limit, failed on 164 and 131 ports.

.. list-table:: Release figures, runs 012 and 013 against this run
   :header-rows: 1

   * - figure
     - run 012 (27bfc7d)
     - run 013 (3c6c08f)
     - this run (a454ee0)
   * - setup WNS, func, slow / typ / fast (ns)
     - +0.334 / +2.554 / +2.913
     - +0.270 / +2.383 / +2.805
     - +0.446 / +2.637 / +2.941
   * - hold WNS, func, slow / typ / fast (ns)
     - +0.310 / +0.180 / +0.086
     - +0.297 / +0.176 / +0.097
     - +0.303 / +0.169 / +0.080
   * - setup WNS, shift, slow (ns)
     - +15.921
     - +16.612
     - +17.051
   * - clk_core insertion, slow (ns)
     - 2.531
     - 2.475
     - 2.550
   * - clk_core skew, slow / fast (ns)
     - 0.298 / 0.107
     - 0.354 / 0.139
     - 0.347 / 0.143
   * - clk_reg skew, slow / fast (ns)
     - 0.024 / 0.010
     - 0.024 / 0.010
     - 0.020 / 0.009
   * - gates against the 0.95 ns plan (ns)
     - −0.108 to +0.038
     - −0.095 to +0.036
     - −0.094 to +0.026
   * - flops behind a gate
     - 90.5%
     - 90.5%
     - 90.5% (10,922 of 12,069)
   * - cells after routing, utilization
     - 85,048, 53.3%
     - 84,932, 53.2%
     - 85,666, 53.8%
   * - power on the workload, typical corner
     - 21.43 mW
     - 21.74 mW
     - 21.76 mW
   * - static IR drop, VDD / VSS
     - 0.030% / 0.037%
     - 0.032% / 0.048%
     - 0.034% / 0.035%
   * - DRC markers, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - project checks, ``check-views``
     - 5 of 5, 8 of 8
     - 5 of 5, 7 of 8
     - 6 of 6, 8 of 8

The registers at the pins moved wire from the port paths into the paths
behind the registers. Setup at the slow corner came out 0.18 ns better than
in run 013, and the insertion delay 0.075 ns longer, within the 2.7 ns
target; the utilization rose by 0.6 points, within the outline's 5. Not
checked here: the ``--release`` bars and the lock, the kit's extra DRC
rules and density, the SRAMs inside.

Global routing keeps part of each layer's tracks in reserve (the
adjustments in ``flow/settings.tcl``). This run ended it with one track
over that adjusted capacity on each of four gcell edges: three south of
``u_sb1`` at its south-west corner, and one in the gap between ``u_sb1`` and
``u_pat_drm``. The global router still counted free tracks on all four, and
detailed routing finished with no violation. A trial that gave global
routing more of Metal3 (and of Metal5) in the passage under the band, by a
region adjustment, ended with 21 (and 166) tracks over: the region
adjustment took tracks away there instead of freeing them. The trial was
dropped, and no setting of it is committed.
