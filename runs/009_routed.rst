009: routed and signed-off layout of the frozen outline
=======================================================

This run is the layout that the committed flow gives for the synthesized
netlist of run 007, built as ``make BUILD_DIR=build/lay2
PD_NETLIST=build/lay/saloum_sync.v THREADS=8 layout`` and checked with
``make ... checks`` and ``signoff run signoff/saloum_sync.toml -D
build=build/lay2`` with ``--only timing``, ``--only
placement,macros,grid,routing,antenna`` and ``--only drc,lvs,power,ir``,
each with its own ``--out`` folder. It differs from the last pass of run 008
in three settings: subtrees are padded to within 0.3 ns of the latest pin
instead of 0.4, SRAM clocks to within 0.1 ns of their capture flops instead
of 0.25, and Metal3 leaves 60% of its tracks to global routing instead of
half.

.. image:: 009_routed.png

The picture shows the flops of the west zone in blue, of the south strip in
orange and of the east zone in green, the other cells in grey, the SRAMs,
the channels' blockages and the trunk in red with its buffers in yellow.
The clock trees by region are below.

.. image:: 009_clock_tree.png

With the tighter SRAM padding, global routing first left one track over at
the pilot channel's mouth, where the loop state's capture outputs turn
west:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: ... net:u_loop_filters.state_capture\[24\] ... net:u_loop_filters.state_capture\[51\]
       comment: capacity:20 usage:21 congestion:1
       bbox = (1195.2000, 1310.4000) - (1202.4000, 1317.6000)

More Metal3 for the global router cleared it, and the run went through with
no overflow. Detailed routing left one setup miss in the register file's
status read, where a ``sg13g2_nor2_1`` of the address decode drove 0.105 pF
at a slew of 1.34 ns, and the SRAM hold margin of the ECO stage showed
small hold misses at the fast corner in both modes. The scripted ECO stage
repaired all three on the routed database:

.. code-block:: text

   10_eco: before the ECO: max slow -0.114, min fast -0.027
   10_eco: 74 new or changed cells, 130 nets routed again
   10_eco: 0 router violations, 0 antenna violations after the ECO
   11_eco_shift: before the ECO: min fast -0.034
   11_eco_shift: 151 new or changed cells, 242 nets routed again
   11_eco_shift: 0 router violations, 0 antenna violations after the ECO

.. list-table:: Flow reports at the slow corner in func, and sign-off's
   :header-rows: 1

   * - stage
     - instances
     - utilization
     - setup WNS (ns)
     - hold WNS slow / fast (ns)
   * - detailed placement
     - 77,828
     - 50.7%
     - +0.272 (ideal clocks)
     - not timed
   * - clock tree
     - 79,743
     - 51.4%
     - +0.625
     - +0.171 / +0.026
   * - global route
     - 80,878
     - 51.6%
     - +0.656
     - +0.181 / +0.029
   * - detailed route
     - 80,885
     - 51.6%
     - −0.114
     - +0.180 / +0.021
   * - ECO, func
     - 80,954
     - 51.6%
     - +0.072
     - +0.180 / +0.021
   * - ECO, shift (hold in shift)
     - 81,079
     - 51.6%
     - +16.814 (shift)
     - +0.236 / +0.074 (shift)
   * - sign-off, func
     -
     -
     - +0.230 (TNS 0)
     - +0.283 / +0.087
   * - sign-off, shift
     -
     -
     - +16.931 (TNS 0)
     - +0.283 / +0.087

Sign-off's slack check passed all 36 items: recovery +2.538 ns and removal
+0.255 ns on the reset paths, output setup +1.832 ns on the correction
words, and setup, hold and pulse width in both modes at the slow, typical
and fast corners. Its clocks check (port registers within their window of
the mean arrival, 0.121 ns), electrical (slew, capacitance, fanout of 8 on
every clock net too), sdc, constrained, exceptions, corners and parasitics
checks passed as well. The gate enables, read from the flow's own
extraction, have at least +3.117 ns of setup and +0.663 ns of hold in both
modes.

.. list-table:: Clock targets, the project's checks on the routed database
   :header-rows: 1

   * - target
     - run 008
     - run 009
     - limit
   * - insertion delay, slow
     - 2.502 ns
     - 2.512 ns (``u_sequencer.reg_enable_copy[0]``)
     - 2.7 ns
   * - ``clk_core`` skew, slow / fast
     - 0.547 / 0.196 ns
     - 0.310 / 0.125 ns
     - 0.6 ns
   * - ``clk_reg`` skew, slow / fast
     - 0.014 / 0.007 ns
     - 0.012 / 0.006 ns
     - 0.6 ns
   * - gates against the 0.95 ns plan
     - −0.094 to +0.044 ns
     - −0.095 to +0.039 ns
     - 0.2 ns
   * - ``clk_core`` flops behind a gate
     - 94.0%
     - 94.0% (10,853 of 11,547)
     - 85%
   * - global route overflow
     - 0
     - 0
     - 0

.. list-table:: Sign-off's layout and deck checks
   :header-rows: 1

   * - check
     - result
   * - placement, macros, grid, antenna
     - passed; 81,072 cells of 1,386,976 um², 51.6% with the SRAMs
   * - routing
     - passed, 0 markers, 4,827,200 um of signal wire
   * - drc (main rules)
     - 0 markers; the NW.b1 marker of run 006 is gone
   * - lvs
     - passed, the SRAMs as black boxes
   * - power, workload activity
     - 19.59 mW (clock 5.98, macros 0.58, leakage 0.02)
   * - static IR drop
     - 0.453 mV, 0.038% of the supply
   * - equivalence of the final netlist with its RTL
     - proved, with ``scan_en`` held at 0

The drc check itself reports a failure, because the pending row for NW.b1
now has nothing under it and must be removed. The GDS was streamed again
from the same DEF when the views were built, and drc and lvs gave the same
result on the new file. ``make equiv-final`` compares with the RTL of the
working tree, which has moved on since this netlist was synthesized, so the
proof above was run against the RTL of commit "Split the register file's
read multiplexer over two cycles" (``make equiv`` with that RTL,
``EQUIV_NETLIST`` set to the final netlist and ``EQUIV_SCAN=1``). The kit's extra rules and the
density rules were not run (``[decks] extra_rules = false``), and the
SRAMs' insides are checked by neither deck. The IR drop is fed over the
TopMetal2 pins, as sign-off does, and leaves out the chip's own grid. The
floorplan check was shown to fail on a copy of the placed DEF with the
loop state flipped to FS: it reported the orientation, the pilot channel
facing one side only, 60 capture flops off the pin edge and 71 cells in the
keep-outs, and exited 1.

The same scripts took the netlist of the enable-copy RTL (commit "Decode the
input and pilot gates' enables from sequencer registers at their taps")
through to the final database in build/lay3 with 0 router and antenna
violations, insertion 2.567 ns and skew 0.287 / 0.121 ns, but global routing
there left one track over in the register strip, under a TopMetal1 strap
pair whose via stacks block Metal2 to Metal5. That netlist was not signed
off. Partial placement blockages under every TopMetal1 strap were tried on
both netlists up to global routing. At 30% density neither overflowed, but
setup after the tree fell from +0.625 to +0.510 ns and the tightest gcells
reached 106% of what detailed routing can fill; at 50% the frozen netlist
overflowed by one track. They were not kept, so the margin to overflow in
the register strip stays thin.
