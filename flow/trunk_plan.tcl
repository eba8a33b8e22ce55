# clk_core trunk plan
# Positions are in um on the die, arrivals in ns at the slow corner. Each
# tap is the centroid of its region's flops after the zoned placement.

set trunk_gates {
  u_cg_input {region "input and buffers"         tap {650 1000}  arrival 0.95}
  u_cg_pilot {region "pilot and loops"           tap {650 670}   arrival 0.95}
  u_cg_corr  {region "correlator bank"           tap {2450 660}  arrival 0.95}
  u_cg_rot   {region "rotator and output"        tap {2450 1000} arrival 0.95}
  u_cg_reg   {region "register and pattern load" tap {1630 230}  arrival 0.95}
}
set trunk_arrival_tolerance 0.2

# The SRAM band blocks Metal1 to Metal4 across the middle, so the trunk runs
# from the root along the south strip under the band to both zones, and then
# north in each zone. Each branch is a path of points from the root.
set trunk_root {1400 40}
set trunk_branches {
  west  {{1400 40} {650 40} {650 670} {650 1000}}
  east  {{1400 40} {2450 40} {2450 660} {2450 1000}}
  strip {{1400 40} {1630 40} {1630 230}}
}
