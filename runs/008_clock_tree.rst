008: the designed clock tree and the first route of the frozen outline
======================================================================

This run took the zoned placement of run 007 through the clock tree,
routing and the ECO stages, as ``make BUILD_DIR=build/lay1
PD_NETLIST=build/lay/saloum_sync.v THREADS=8 layout`` and ``make ...
checks``, with the tool layer's tree options (``-max_skew 0.3``). The
clock tree stage and global routing were rerun several times on the same
placement, each after one of the fixes below, before the last full pass.

.. image:: 008_clock_tree.png

The picture shows the trees from the project's clock picture (``make
clock-picture``): the trunk in white, and each region in its own colour
(input yellow, pilot cyan, correlator pink, rotator green, register orange,
ungated grey, ``clk_reg`` violet). Each line joins a driver to one load.

Below each gate a buffer at the tap now drives one buffer for each cluster
of pins, and the tree builder builds the rest. The first try stopped at
the trunk: with a buffer every 450 um the rotator's gate was reached at
1.248 ns against a plan of 1.00 ns. A buffer every 700 um brought the far
taps to 0.90 to 1.08 ns. The second try padded each subtree at its root
net, so that a ``sg13g2_buf_1`` drove the whole top of a cluster's tree:

.. code-block:: text

   clock_balance_clock_cluster_u_cg_reg_1_output_010520/X (sg13g2_buf_1)
        4    0.204    1.279    0.998    3.001 ^
   clock_cluster_u_cg_reg_1_output: 1059 pins from 3.797 to 3.855 ns behind 1 pads

The pads now go in front of the buffer that drives the subtree, and the
same tree came out at 2.159 to 2.540 ns. Sign-off's electrical check then
failed one pin, ``clock_cluster_u_cg_pilot_2/X`` with a fanout of 9, where
the tree builder had hung the loop state's clock pin on the cluster's root
beside eight buffers. The SRAM clock pins now join their capture flops' tree
after it is built, at the deepest net with room, and a cluster that the
builder leaves unbuffered (the 16 capture flops of each pattern SRAM) gets
a buffer for each group of eight.

Global routing left 4 tracks over the adjusted capacity, one in each of
four gcells, three of them over the sequencer in the register strip. Metal2
at 40% of its tracks left 4, routability-driven placement 3 to 4, Metal2 at
50% left 2, and a placement density of 0.5 in place of 0.55 left none.

.. list-table:: Clock targets (make checks, extracted parasitics, 5% derate)
   :header-rows: 1

   * - target
     - first route
     - last pass
     - limit
   * - insertion delay, slow
     - 2.418 ns
     - 2.502 ns
     - 2.7 ns
   * - ``clk_core`` skew, slow / fast
     - 0.415 / 0.153 ns
     - 0.547 / 0.196 ns
     - 0.6 ns
   * - ``clk_reg`` skew, slow
     - 0.020 ns
     - 0.014 ns
     - 0.6 ns
   * - gates against plan
     - −0.160 to −0.015 ns (plan 1.00)
     - −0.094 to +0.044 ns (plan 0.95)
     - 0.2 ns
   * - flops behind a gate
     - 94.0%
     - 94.0%
     - 85%
   * - global route overflow
     - 4 tracks
     - 0
     - 0

The last pass's skew runs from ``u_sb1`` port B's clock, which joined its
cluster's root one level ahead of its capture flops, at 1.955 ns to a loop
status register at 2.502 ns. That is within the limit but close to it, and
run 009 pads the SRAM clocks nearer to their capture flops and the
subtrees closer together. Detailed routing and both ECO rounds ended with
0 router and 0 antenna violations. Sign-off's slack and electrical checks
passed on the last pass (``--only slack,electrical``: setup +0.506 ns, hold
+0.092 ns). DRC, LVS, power and IR were not run on this database.
