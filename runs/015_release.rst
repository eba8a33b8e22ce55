015: release 1.1
================

Release 1.1 is commit 8b3452e. This run is ``make signoff THREADS=4`` on a
clean clone of that commit beside the project's own checkout, with
``build/`` linked to an empty folder, and then ``signoff run
signoff/saloum_sync.toml --release`` on the same build (its own ``--out``).
It rebuilt synthesis, every layout stage to GDS and the hand-off views,
proved the routed and ECO'd netlist equal to the RTL, and ran the project's
checks, the whole sign-off command and the views' consistency check. The
synthesized netlist and the final DEF and netlist are equal byte for byte
(``cmp``) to those of run 014, so the layout is run 014's.

.. image:: 015_release.png

.. code-block:: text

   make equiv-final: equivalence exit code 0 (scan_en held at 0, scan_out compared off)
   port registers: 227, the farthest 85.7 um from its pin (cell_out_iq[28])
   checks on final.odb: 6 passed, 0 failed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1039 s
           note: not a full proof: 403 of 38148 compare points rest on 20000
             random cycles (u_cordic_vector.stage[1][23], ... and 400 more)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saloum_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check-views: 8 passed, 0 failed

``make signoff`` passed, and the block is signed off. Every check of the
sign-off command passed, the lock among them, and ``signoff/pending`` lists
nothing. The record check held the 20 figures of ``runs/signoff.csv``,
which the ``--record`` run on run 014's layout wrote.

The release bars, run on the same build, print:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1007 s
   PASS  record       20 of 20 items passed, 0 s
           note (drc): the kit's extra rules were not run: this is a release
             of over 10,000 cells
   SIGNOFF PASS saloum_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing stays open under them, and every check passes there too.

.. list-table:: Release figures, run 012 (release 1.0) against this run
   :header-rows: 1

   * - figure
     - run 012 (27bfc7d)
     - run 015 (8b3452e)
   * - sign-off verdict
     - SIGNOFF OPEN, ``rtl`` open on two ``tool:`` rows
     - SIGNOFF PASS
   * - release bars
     - SIGNOFF FAIL (``rtl``)
     - SIGNOFF PASS
   * - setup WNS, func, slow / typ / fast (ns)
     - +0.334 / +2.554 / +2.913
     - +0.446 / +2.637 / +2.941
   * - hold WNS, func, slow / typ / fast (ns)
     - +0.310 / +0.180 / +0.086
     - +0.303 / +0.169 / +0.080
   * - setup / hold WNS, shift, worst corner (ns)
     - +15.921 / +0.086
     - +17.051 / +0.080
   * - clk_core insertion, slow (ns)
     - 2.531
     - 2.550
   * - clk_core skew, slow / fast (ns)
     - 0.298 / 0.107
     - 0.347 / 0.143
   * - clk_reg skew, slow / fast (ns)
     - 0.024 / 0.010
     - 0.020 / 0.009
   * - gates against the 0.95 ns plan (ns)
     - input +0.010, pilot −0.108, correlator −0.082, rotator +0.031,
       register +0.038
     - input +0.026, pilot −0.094, correlator −0.092, rotator +0.023,
       register +0.013
   * - flops behind a gate
     - 10,922 of 12,069, 90.5%
     - 10,922 of 12,069, 90.5%
   * - port registers, farthest from its pin
     - 2,363 um (164 of 227 beyond 100 um, checked afterwards)
     - 85.7 um
   * - global-route tracks over the adjusted capacity, router and antenna
       violations
     - 0, 0, 0
     - 4 (free tracks left on each), 0, 0
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - cells after synthesis / after routing, utilization
     - 73,364 / 85,048, 53.3%
     - 73,402 / 85,666, 53.8%
   * - power on the workload, typical corner
     - 21.43 mW
     - 21.76 mW
   * - static IR drop, VDD / VSS
     - 0.030% / 0.037%
     - 0.034% / 0.035%
   * - coverage, lines / branches
     - 97.5% / 96.1%
     - 97.5% / 96.1%
   * - mutants, all / control
     - 93.3% / 95.0%
     - 90.0% / 95.0%
   * - project checks, ``check-views``
     - 5 of 5, 8 of 8
     - 6 of 6, 8 of 8

The mutant figure fell because the packed declaration moved the check's
seeded draw: one caught mutant left it and one that survives came in
(``tb/README.rst``). The testbench is that of release 1.0.

Not checked: the kit's extra DRC rules and density, the inside of the
SRAMs, glitch power, and a memory test of the SRAMs. The ``rtl`` check
rests 403 compare points in the CORDIC's first stage on random simulation,
which the project's equivalence proof of the same netlist covers.
