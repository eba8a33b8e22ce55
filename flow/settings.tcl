# kit
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Sign-off reads the layout with the flow platform's LEFs, whose via rules
# are named apart from the kit's, so the layout is made with them too.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

set corners {slow fast}
set liberty(slow) [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty(fast) [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set liberty(typ) [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend liberty(slow) $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend liberty(fast) $kit_ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  lappend liberty(typ) $kit_ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# cells that repair must not add
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set threads [expr {min(8, [info exists ::env(THREADS)] ? $::env(THREADS) : 8)}]

# design
set design saloum_sync
set timing_corner slow

# floorplan
# The outline is frozen at RTL freeze: 2800 x 1400 um, from the area that run
# 006 measured after routing at 52% in a 2:1 rectangle.
set site CoreSite
set row_height 3.78
set die_size {2800.0 1400.0}
set utilization 0.52
set utilization_tolerance 0.05
set aspect_ratio 2.0
# bottom, top, left and right, on the Metal1 and Metal2 pitches so that
# rows and tracks line up
set core_margin {7.56 7.56 7.68 7.68}

# macros, by wrapper instance: origin on the die (um) and orientation
# The band starts at x 950. Release 2.0's slope copies grew the correlator
# while the loop filters shrank, so the band moved 250 um west of release
# 1.3's x 1200 to give the east zone the room. Bottom to top: the banks with the
# patterns beside them around the feed channel, then the history and the
# pilot list below the pilot channel and the loop state on the core's north
# edge.
set macro_plan {
  u_sb1        {950.0  455.8   MX}
  u_pat_drm    {1676.0 484.23  MX}
  u_sb0        {950.0  765.57  R0}
  u_pat_isdb   {1676.0 765.57  R0}
  u_pilot_hist {950.0  1025.34 MX}
  u_pilot_list {1407.5 1025.34 MX}
  u_loop_state {950.0  1326.68 R0}
}
set macro_gap_min 40.0
set blocked_gap_max 100.0
set macro_halo 10.0
# Rows keep 2.5 um from a pin edge. At 2 um the NWell of the 64x64 SRAM,
# which reaches 0.225 um below its outline, stood 1.73 um from the NWell of
# the row below, where rule NW.b1 asks for 1.8 um.
set pin_edge_keepout 2.5

# channels between facing pin edges (y range, um)
set channels {
  feed  {675.57 765.57}
  pilot {1216.68 1326.68}
}
set channel_tolerance 1.0
set capture_density 0.5

# zones (x and y ranges on the die, um) and the units that they hold
# The west zone takes the input and pilot logic at its full height. The
# south strip runs under the band and the east zone, so that the register
# file and the sequencer get as much room as the correlator and rotator
# above them. Corridors of 40 um between the zones and the band take the
# cells that belong to no zone.
set zones {
  west  {x {0 900}     y {0 1400}    units {u_input_stage u_cordic_vector u_pilot_estimator u_loop_filters}}
  south {x {940 2800}  y {0 400}     units {u_reg_file u_reg_port u_sequencer}}
  east  {x {1963 2800} y {445.8 1400} units {u_correlator u_rotator}}
}
# The timing-driven placement after the zones moves about a quarter of the
# east zone's flops out over its edges, most of them by less than 150 um
# (runs 008 and 009). The floorplan check asks that 65% stay inside.
set zone_share_min 0.65

# pins, with the span along their edge (um)
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_sides {
  cell_in_*  {left  680 765}
  corr_*     {left  1220 1325}
  cell_out_* {right 680 765}
}
set clock_pins {clk_core clk_reg clk_scan}
set clock_pin_spacing 10.0
set register_port_pins {reg_*}
set register_port_span 300.0
set south_pin_span 900.0
# Every signal port of these pin groups is registered right at its pin: its
# register is placed in a region along the group's span of the edge, deep
# enough for the registers at this density. The clocks, resets, test_mode and
# the scan ports are no such ports, and the enable copies at the gate taps
# are registered away from the pins by design.
set port_register_density 0.5
set port_register_margin 10.0
# A port register's farthest corner may lie this far from its pin (um). The
# regions are about 55 um deep and reach 10 um past the pin spans.
set port_register_reach 100.0

# routing
set signal_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
# Metal2 and Metal3 leave half and 60% of their tracks to global routing.
# With less, the sequencer in the register strip overflowed by one track in
# up to four gcells, and the loop state's capture outputs by one track at the
# pilot channel's mouth.
set routing_adjustment {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# parasitics
# Every extraction of the flow, the checks and the views is the one that
# sign-off makes. Its rules are the kit's nominal ones, resistance stays
# nominal, and capacitance is scaled by the spread of the kit's other rule
# sets.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scales {slow 1.12 fast 0.88}

# grid
# Power estimate for the strap pitch: about 70 mW of logic and clock for
# 32,000 cells at 121.9 MHz, and 30 mW for the SRAM ports at their data
# sheets' 25 to 48 uW/MHz. Until the workload gives the real figure we take
# 100 mW, on the slow corner's supply.
set power_estimate_mw 100.0
set supply_v 1.08
set drop_limit_pct 3.0

# Nothing lies above TopMetal2, so the chip can join this block's straps only
# at their east and west ends. Fed there alone, a strap that carries a band of
# height p over the die width W drops I*p*Rsq*W/(8*H*w) at mid-die. We give the
# block a third of the 3% budget and take half of the pitch that allows.
set rail_width 0.44
set strap_width(TopMetal1) 4.0
set strap_width(TopMetal2) 4.0
set strap_spacing 2.0
set strap_rsq(TopMetal2) 0.0145
set block_drop_share [expr {1.0 / 3.0}]
set sram_strap_width 2.0

# The 64x64 store has VDDARRAY! along only 19 um of its height, so the Metal5
# pitch stays below that and every SRAM gets VDD straps over its array supply.
set sram_strap_pitch 15.0

# placement
# At 0.55 the sequencer's corner of the register strip overflowed global
# routing by a track.
set place_density 0.5
set scan_chains 8
set scan_balance_pct 5.0
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_buffer sg13g2_buf_4
set port_buffer sg13g2_buf_2
set port_buffer_pattern sg13g2_buf_*
set scan_enable_fanout 8
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi
set register_clock clk_reg
set core_clock clk_core
# first stage of sync_cell and reset_sync, by register name
set synchronizer_first_stage {\.stage1(\$|\[|$)}

# clock tree
set clock_gate_master sg13g2_slgcp_1
set clock_mux_master sg13g2_mux2_*
set clock_repeaters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set enable_copy_pattern *enable_copy*
set enable_cone_depth 3
set trunk_buffer sg13g2_buf_16
# A buffer every 700 um keeps the far taps of the 2800 um outline within
# 1 ns, at a slew well under the limit.
set trunk_buffer_spacing 700.0
set trunk_pad_buffer sg13g2_buf_1
# Padding stops once a gate is within 0.05 ns below its planned arrival.
# Routing brings the gates 0.06 to 0.1 ns earlier than the estimate (run 008).
set trunk_pad_window 0.05
set clock_fanout 8
# Below each gate a buffer at the tap drives one buffer for each cluster of
# pins, as many clusters as the fanout of 8 allows. The pilot region, with
# its three SRAM clusters, then has clusters of about 680 pins, and 1,100 is
# the most that any region may need. Clusters of 848 pins in the correlator
# region were built five levels deep in run 038 and came 0.09 ns past the
# insertion target.
set clock_region_buffer sg13g2_buf_16
set clock_cluster_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4
set region_cluster_size 1100
# An SRAM's clock may lead its capture flops by up to 0.3 ns, which its read
# path uses. Its pin is padded to within 0.1 ns of them, because the earliest
# SRAM clock sets one end of the skew.
set sram_clock_lead 0.1
# Subtrees are padded until all of clk_core lies within this. At 0.4 ns,
# with the SRAM clocks a level ahead, run 008 ended at 0.55 ns after routing.
set clock_skew_aim 0.3
# IHP's SRAMs need about 0.1 ns more hold than their Liberty gives, so their
# clock pins carry the SDC's 0.05 ns and that margin while hold is repaired.
set sram_hold_uncertainty 0.15
