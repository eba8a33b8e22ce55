# Flat synthesis at the slow corner, driven by the SYNTH_* variables of the Makefile

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Kit views
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# Barred cells
# Clock gates appear only where the RTL instantiates them. Scan flops are swapped in after
# the floorplan and delay cells belong to hold repair. sg13g2_dfrbp_2 is left out as in the
# kit's own flow settings, and latches, tri-states and bus holders have no place in the design.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_dfrbp_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_dlygate4sd*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Constant outputs get a tie cell each, so no tie net fans out across the block
set_tie_cells -per_port

# Register policy
# Every RTL register keeps its name, polarity and cell, also when it is constant or equal
# to another, so the netlist pairs one to one with the RTL in the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Wrappers kept
# The kit cells and synchronizer flops behind the wrappers stay as written, and the kept
# instances let the script find them by module. The netlist is still written flat. Each
# name goes as a pattern, which only warns while a wrapper is not yet in the design.
set_keep_hierarchy [lmap module $::env(SYNTH_KEEP) {string cat $module *}]

# Sources
set options [list -top $::env(SYNTH_TOP)]
foreach parameter $::env(SYNTH_PARAMS) {
    lappend options -parameter $parameter
}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend options -include $folder
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Kept wrapper instances
foreach module $::env(SYNTH_KEEP) {
    set instances [get_cells -hierarchical -quiet -filter "is_hierarchical == true && ref_name == $module"]
    puts "kept $module: [llength $instances]"
    if {[llength $instances]} {
        set_dont_touch $instances
    }
}

# Timing aim
# Synthesis builds each path until its own layout estimate just meets the clock, which left
# every arithmetic stage about 1 ns short after placement. Aiming at 85% of the period keeps
# that margin for scan, the clock tree and the sign-off derates, for about 0.6% more area.
set_layout_estimate -figures {aim 0.85}

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 4 > $out/paths.txt
report_checks -path_count 4 -to [get_cells -quiet {u_correlator.*}] > $out/correlator_paths.txt
report_check_types > $out/design_rules.txt
report_worst_slack -digits 3 > $out/worst_slack.txt
write_register_record -flat $out/registers.tsv

# Cell counts
set cells [get_cells *]
set buffers [get_cells * -filter "is_buffer == true"]
set ties [get_cells * -filter "ref_name == sg13g2_tiehi || ref_name == sg13g2_tielo"]
set macros [get_cells * -filter "is_macro == true"]
set cell_area 0.0
set macro_area 0.0
foreach cell $cells {
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } else {
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    }
}
set summary [open $out/summary.txt w]
puts $summary "cells [expr {[llength $cells] - [llength $macros]}]"
puts $summary "buffers [llength $buffers]"
puts $summary "ties [llength $ties]"
puts $summary "cells_without_buffers [expr {[llength $cells] - [llength $macros] - [llength $buffers]}]"
puts $summary "registers [llength [all_registers -cells]]"
puts $summary "macros [llength $macros]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
set slack [worst_slack -max]
if {$slack < 1e29} {
    puts $summary "worst_slack_ns [format %.3f $slack]"
} else {
    puts $summary "worst_slack_ns none"
}
close $summary

write_netlist -flat $out/$::env(SYNTH_TOP).v
