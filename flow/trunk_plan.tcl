# clk_core trunk plan
# Positions are in um on the die, arrivals in ns at the slow corner. Each
# tap is the centroid of its region's flops after placement, rounded to 10
# um. The pilot tap sits 30 um south of its centroid, on the corner where the
# west branch turns to the input tap.

set trunk_gates {
  u_cg_input {region "input and buffers"         tap {370 770}   arrival 1.05}
  u_cg_pilot {region "pilot and loops"           tap {550 770}   arrival 1.05}
  u_cg_corr  {region "correlator bank"           tap {2330 950}  arrival 1.05}
  u_cg_rot   {region "rotator and output"        tap {2240 600}  arrival 1.05}
  u_cg_reg   {region "register and pattern load" tap {1130 210}  arrival 1.05}
}
set trunk_arrival_tolerance 0.2

# The SRAM band blocks Metal1 to Metal4 across the middle, so the trunk runs
# from the root along the south strip under the band to both zones, and then
# north in each zone. Each branch is a path of points from the root.
set trunk_root {1400 40}
set trunk_branches {
  west  {{1400 40} {550 40} {550 770} {370 770}}
  east  {{1400 40} {2240 40} {2240 600} {2330 600} {2330 950}}
  strip {{1400 40} {1130 40} {1130 210}}
}
