038: release 2.3, clock tree without hold balancing
===================================================

Run 037's layout from the clock tree stage on, with the tree builder's
``-no_tree_balance`` (commit 9797901). ``make layout THREADS=4`` reused
synthesis, floorplan and placement and took 10 minutes; ``make
check-clocks`` then read the final database with its extracted SPEF. No
sign-off run was made on this layout.

The tree builder no longer ended any subtree late on purpose (no CTS-0957),
and the ungated ``u_cg_rot`` subtree came back to 601 to 614 ps. The
correlator's cluster ``clock_cluster_u_cg_corr_2`` was still built five
levels deep, with 108 leaf buffers below its 848 pins, where run 034 built
it four deep with 118:

.. code-block:: text

   [INFO CTS-0010]  Clock net "clock_cluster_u_cg_corr_2_output" has 848 sinks.
   [INFO CTS-0016]     Fanout distribution for the current clock = 2:1, 3:2, 8:105..
   [INFO CTS-0017]     Max level of the clock tree: 5.
   [INFO CTS-0901]  Latency 999.1 - 1059.9 ps, skew 60.8 ps, largest slew at a register 92.4 ps, wire 23528 um
   clk_core insertion delay 2.786 ns at u_correlator.last_search_cycles[9]$_DFFE_PN0P_/CLK
   FAIL clk_core insertion delay 2.786 ns at u_correlator.last_search_cycles[9]$_DFFE_PN0P_/CLK, limit 2.7 ns
   clock targets met at the fast corner

The ECO stages read func setup +0.029 ns and shift hold at the fast corner
+0.016 ns. The depth of a cluster's subtree follows its pin count, and 848
pins leave the builder free to go a level deeper. Each gate had room for
more clusters than it used (the correlator region five of eight), so the
clusters now take every place in the fanout that the SRAM clusters leave
(``flow/clock_tree.tcl``, run 039).

.. image:: 038_tree_balance.png
