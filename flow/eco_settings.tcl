# functional ECO
set eco_prefix eco1_

# Copies of a leaf net are taken through these buffers only. Delay cells are
# left out, because their outputs are late on purpose.
set eco_copy_buffers {sg13g2_buf_*}

# Nets with more pins than this (resets, wide selects) do not pull the new
# cells while they are spread, or every cone would land at the die centre.
set eco_spread_fanout 16
set eco_spread_passes 40
# Target density of the global placer while it spreads the new cells, old
# cells included
set eco_place_density 0.7

# A new register is drawn this many times as strongly to the nearest leaf of
# its clock tree as to its logic.
set eco_clock_pull 2.0
# A new register takes a leaf of its tree with room within this reach (um),
# else a new leaf buffer beside it.
set eco_clock_reach 60.0
# levels that a new leaf may climb above a full leaf's parent
set eco_clock_climb 2

# Copied paths that start farther than this (um) from their endpoint are reported.
set eco_reach_limit 1000.0

# New loads farther than this (um) from the driver of an existing net are
# buffered beside the driver.
set eco_isolation_distance 100.0
set eco_isolation_buffer sg13g2_buf_2

# cells that the sweep of dead logic never takes
set eco_kept_masters {sg13g2_slgcp_1 sg13g2_dllrq_1 sg13g2_mux2_2 sg13g2_antennanp}
# Cells of kept wrappers and the ties of SRAM pins carry their owner's name.
set eco_kept_names {*.* clock_* clknet_* scan_enable_* scan_out_buffer_* scan_lockup* *_buffer}

# A new register joins a chain at most this many flops longer than the
# shortest, within the 5% that the floorplan check allows.
set eco_chain_slack 4

# Percent of area that 1 % of the period is worth in the ECO's timing rounds
set eco_area_per_period 20

# Extraction as sign-off reads it
# Sign-off keeps wire resistance nominal at every corner, scales capacitance
# alone and takes the kit's via resistance (flow/extraction.tcl). With the
# 1.1 flow's 19% resistance scaling and the database's tenth of the via
# resistance, a long new clock net of run 018 got a third of sign-off's
# resistance, and the flow read +0.07 ns of hold on a path where sign-off
# read -0.06 ns.
set extraction_scales {slow {1.0 1.12} fast {1.0 0.88}}

# The rounds time the cells with the flow platform's Liberty, which sign-off
# reads, as the hand-off views do. With the kit's later copy the flow read
# setup 0.21 ns worse than sign-off on run 018's worst path.
foreach corner $corners {
  lset liberty($corner) 0 $platform_dir/lib/[file tail [lindex $liberty($corner) 0]]
}

source [file join [file dirname [info script]] extraction.tcl]

if {[info procs extract_scaled] eq ""} {
  rename extract_for_timing extract_scaled
}
proc extract_for_timing {stage} {
  set_cut_resistances
  extract_scaled $stage
}

# Timing rounds
# Setup repair may resize at most this many release 1.1 cells on failing
# paths over all rounds, and legalization may shift the row neighbours of a
# resized cell within this reach (um).
set eco_resize_budget 200
set eco_shift_reach 3.0
# On run 018's final database the rounds' timing read the worst hold 3 ps
# better than sign-off and the worst setup 58 ps worse, so hold repair keeps a
# small margin.
set eco_hold_margin 0.02
