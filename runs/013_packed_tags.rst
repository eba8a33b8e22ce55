013: CORDIC tag arrays packed
=============================

This run is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on a clean
clone of commit 3c6c08f, with ``build/`` linked to an empty folder. The
commit declares the five one-bit tag arrays of ``cordic_vector``
(``tag_valid``, ``tag_start``, ``tag_bank``, ``tag_end`` and
``tag_end_bank``) as packed vectors with the same ``[1:STAGES]`` range,
and changes nothing else. A search of every file in ``rtl/`` found no other
unpacked array of one-bit registers: the other unpacked arrays hold
multi-bit elements (the multi-bit tags and stages of both CORDICs, the
rotator's pending and queue arrays, the symbol buffer's port arrays). The
clone lies outside the project's parent folder, so the sign-off command's
lock check had nothing to compare and printed N/A.

.. image:: 013_packed_tags.png

The ``rtl`` check
-----------------

Before, run 012 on the release 1.0 commit 27bfc7d:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 923 s
           fail registers: 2598 of 12157 registers' next states differ from
             the RTL: u_cordic_vector.tag_bank[1], u_cordic_vector.tag_bank[2],
             ... and 2593 more [open: tool: ...]
           fail macros: 24 of 1398 macro inputs differ from the RTL:
             u_symbol_buffer.u_sb1.u_macro/A_ADDR[0], ... and 19 more [open: tool: ...]
           note: 57 registers of the final netlist have no partner:
             u_cordic_vector.tag_bank[8], u_cordic_vector.tag_end[8], ...

After, this run:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1122 s
           note: compared only with scan_en = 0
           note: not a full proof: 398 of 38148 compare points rest on 20000
             random cycles (u_cordic_vector.stage[1][23], ... and 395 more)
           note: nothing fails under the pending row saloum_sync:rtl:registers
             in signoff 1.6d: remove the row if its fault is mended
           note: nothing fails under the pending row saloum_sync:rtl:macros
             in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS saloum_sync: 28 passed; not applicable: lock, frozen,
           rebuilt, levels, faults, record

The check now pairs the tags by stage and passes, so the fault was the
check's reading of unpacked one-bit arrays, as the two ``tool:`` rows said.
Its note says that 398 compare points, in the CORDIC's first stage, rest on
20,000 random cycles and not on a proof; the equivalence proof of the
routed netlist (below) covers them. The two rows leave ``signoff/pending``
in release 1.1 (commit 8b3452e).

What else this run gave
-----------------------

.. code-block:: text

   make equiv-final: equivalence exit code 0
   checks on final.odb: 5 passed, 0 failed
   FAIL fast model, worst hold slack from the ports 0.2134 ns, flat netlist 0.1969 ns
   check-views: 7 passed, 1 failed
   FAIL make signoff: see the checks above and build/chk/signoff.log

``make signoff`` failed on the views' consistency check. Synthesis of the
packed arrays gave 38 more cells (73,402), the layout moved with it, and
the worst hold from the inputs at the fast corner is now a path from
``cell_in_carrier[0]``. Its port net ran 1.15 mm east to a buffer at
x 1,149 um, on the way to its register ``u_input_stage.pin_carrier[0]`` at
x 2,177 um, and loaded the pin with 148 fF. The Liberty model of the fast corner times that path 16.5 ps
more optimistic than the flat netlist, against the check's 10 ps. The cause
lies in the floorplan, not in the views: nothing held the port registers at
their pins. Run 012 had the same fault on other ports (164 port registers
more than 100 um from their pins, ``cell_in_context`` 2.4 mm away), where
the worst hold from the inputs happened to be a short path. Row 34 of
``doc/design_review.rst`` has the case and the fix, which run 014 takes.

The mutant check drew another set from the changed RTL: 27 of 30 over all
modules (90.0%, against 93.3% in run 012) and 19 of 20 in control logic.
``tb/README.rst`` lists the new survivor and why the draw moved.

.. list-table:: Release figures, run 012 against this run
   :header-rows: 1

   * - figure
     - run 012 (27bfc7d)
     - run 013 (3c6c08f)
   * - sign-off verdict
     - SIGNOFF OPEN, ``rtl`` open
     - SIGNOFF PASS
   * - setup WNS, func, slow / typ / fast (ns)
     - +0.334 / +2.554 / +2.913
     - +0.270 / +2.383 / +2.805
   * - hold WNS, func, slow / typ / fast (ns)
     - +0.310 / +0.180 / +0.086
     - +0.297 / +0.176 / +0.097
   * - setup WNS, shift, slow (ns)
     - +15.921
     - +16.612
   * - clk_core insertion, slow (ns)
     - 2.531
     - 2.475
   * - clk_core skew, slow / fast (ns)
     - 0.298 / 0.107
     - 0.354 / 0.139
   * - clk_reg skew, slow / fast (ns)
     - 0.024 / 0.010
     - 0.024 / 0.010
   * - gates against the 0.95 ns plan (ns)
     - −0.108 to +0.038
     - −0.095 to +0.036
   * - flops behind a gate
     - 90.5%
     - 90.5% (10,922 of 12,069)
   * - cells after synthesis / after routing, utilization
     - 73,364 / 85,048, 53.3%
     - 73,402 / 84,932, 53.2%
   * - power on the workload, typical corner
     - 21.43 mW
     - 21.74 mW
   * - static IR drop, VDD / VSS
     - 0.030% / 0.037%
     - 0.032% / 0.048%
   * - DRC markers, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - mutants, all / control
     - 93.3% / 95.0%
     - 90.0% / 95.0%
   * - coverage, lines / branches
     - 97.5% / 96.1%
     - 97.5% / 96.1%
   * - project checks, ``check-views``
     - 5 of 5, 8 of 8
     - 5 of 5, 7 of 8

Not checked here: the ``--release`` bars and the lock, which this clone
could not reach; the kit's extra DRC rules and density; the SRAMs inside.
The ``runs/signoff.csv`` that this run wrote stayed in the clone, since the
layout was to change.

Global routing keeps part of each layer's tracks in reserve (the
adjustments in ``flow/settings.tcl``). This run ended it with one track
over that adjusted capacity on each of four gcell edges: three at the
south-east corner of ``u_sb1``, by the gap to ``u_pat_drm``, and one in the
register strip at x 2,280 um. The global router still counted free tracks
on all four, and detailed routing finished with no violation. Run 012 had
none over.
