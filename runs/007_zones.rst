007: placement on the frozen outline, with and without zones
============================================================

This run placed the synthesized netlist of the RTL of commit "Split the
register file's read multiplexer over two cycles" (69,798 cells, 11,689
registers) on the frozen 2,800 x 1,400 um die, with the SRAM band at
x 1,200 and the channels of the specification's Floorplan section, as
``make BUILD_DIR=build/lay1 PD_NETLIST=build/lay/saloum_sync.v THREADS=8
place``. It was judged at detailed placement, before any tree.

.. image:: 007_zones.png

The first placement had no zones, only the capture rows and the channels'
soft blockages, and the picture shows it. The placer put the logic where
the nets pulled it, not where the data flow has it: the correlator settled
in the south-west, the pilot and loop registers wrapped around the band
from x 506 to 2,472 um, and the input region spread over most of the west.
A regional gate at one tap then has to reach its registers across the die,
which is how the pilot tree of run 006 became the deepest.

.. list-table:: Centroid of each region's flops (um) and the x range of its
   middle 80%, after detailed placement
   :header-rows: 1

   * - region
     - flops
     - without zones
     - with zones
   * - input and buffers
     - 600
     - 638, 871 (x 95 to 1,638)
     - 602, 989 (x 155 to 1,175)
   * - pilot and loops
     - 5,436
     - 1,340, 785 (x 506 to 2,472)
     - 730, 669 (x 277 to 1,071)
   * - correlator bank
     - 1,468
     - 481, 403 (x 90 to 1,787)
     - 2,498, 662 (x 2,248 to 2,691)
   * - rotator and output
     - 1,231
     - 2,239, 986 (x 1,159 to 2,712)
     - 2,367, 1,008 (x 2,151 to 2,738)
   * - register and pattern load
     - 2,118
     - 1,401, 154 (x 707 to 2,175)
     - 1,626, 227 (x 1,200 to 2,045)

Only flops keep their unit's name after synthesis, so the floorplan now
gives every other cell the unit that most of its loads belong to, and puts
each unit's cells in a region for its zone. A first try held only the flops
to regions: the placer stopped (GPL-0301), because a region is closed to
every cell outside it and the logic had no room left. With every labelled
cell in its zone and 40 um corridors left free, the zones hold the first
global placement, and the timing-driven placement then goes on from there
without them, so that its buffers and the later repair can go anywhere.

.. list-table:: Detailed placement, slow corner, ideal clocks (flow reports)
   :header-rows: 1

   * - placement
     - setup WNS (ns)
     - TNS (ns)
     - instances
     - utilization
   * - without zones
     - −0.472
     - −4.363
     - 77,677
     - 50.6%
   * - with zones
     - −0.139
     - −0.234
     - 77,579
     - 50.6%

The trunk taps of the specification's Trunk plan are the zoned centroids,
rounded to 10 um. Nothing was routed in this run, and the placement
without zones was not kept.
