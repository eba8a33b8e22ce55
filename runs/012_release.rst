012: release 1.0
================

Release 1.0 is commit 27bfc7d. This run is ``make signoff THREADS=4`` on a
clean clone of that commit, with ``build/`` linked to an empty folder, and
then ``signoff run signoff/saloum_sync.toml --release`` on the same build.
It rebuilt synthesis, every layout stage to GDS and the hand-off views,
proved the routed and ECO'd netlist equal to the RTL, and ran the
project's checks, the whole sign-off command and the views' consistency
check. The layout is that of runs 010 and 011: the three final DEFs are
equal byte for byte (``cmp``), and the sign-off record of run 011 holds to
the figure.

.. image:: 012_release.png

.. code-block:: text

   make equiv-final: equivalence exit code 0 (scan_en held at 0, scan_out compared off)
   checks on final.odb: 5 passed, 0 failed
   OPEN  rtl          4 of 6 items passed
   SIGNOFF OPEN saloum_sync (not signed off): 29 passed; open: rtl;
           not applicable: frozen, rebuilt, levels, faults
   check-views: 8 passed, 0 failed

``make signoff`` therefore passed, and the block is not signed off. Every
check passed but ``rtl``, which stays open on its two ``tool:`` rows in
``signoff/pending``: the check pairs the CORDIC's unpacked tag arrays in
reverse order (run 010 shows the same RTL with those arrays packed passing
it), and the equivalence proof above stands in for it.

The release bars, run on the same build, print:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL saloum_sync (not signed off): 29 passed; failed: rtl;
           not applicable: frozen, rebuilt, levels, faults

Under the release bars nothing may stay open, so the ``tool:`` rows of
``rtl`` fail it. Every other check passes there too, and the record check
holds all 20 recorded figures of run 011.

.. list-table:: Release figures (sign-off, and the project's checks)
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, slow / typ / fast (ns)
     - +0.334 / +2.554 / +2.913
   * - hold WNS, func, slow / typ / fast (ns)
     - +0.310 / +0.180 / +0.086
   * - setup / hold WNS, shift, worst corner (ns)
     - +15.921 / +0.086
   * - clk_core insertion, slow (ns)
     - 2.531
   * - clk_core skew, slow / fast (ns)
     - 0.298 / 0.107
   * - clk_reg skew, slow / fast (ns)
     - 0.024 / 0.010
   * - gates against the 0.95 ns plan (ns)
     - input +0.010, pilot −0.108, correlator −0.082, rotator +0.031,
       register +0.038
   * - flops behind a gate
     - 10,922 of 12,069, 90.5%
   * - global-route overflow, router and antenna violations
     - 0, 0, 0
   * - DRC markers, LVS
     - 0, clean
   * - cells after synthesis / after routing, utilization
     - 73,364 / 85,048, 53.3%
   * - power on the workload, typical corner
     - 21.43 mW
   * - static IR drop, VDD / VSS
     - 0.030% / 0.037%
   * - coverage, lines / branches
     - 97.5% / 96.1%
   * - mutants, all / control
     - 93.3% / 95.0% (survivors 17, 24 and 103, argued equivalent in
       ``tb/README.rst``)
   * - bench simulation time, twelve runs
     - 32.5 s

Not checked: the kit's extra DRC rules and density, the inside of the
SRAMs, glitch power, and a memory test of the SRAMs.
