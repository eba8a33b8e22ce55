# Parasitics of a routed database at one corner, for the clock checks
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow extraction.tcl]

# The kit's reference extraction rules are nominal. As in sign-off, the slow
# and fast corners scale capacitance by 12% and keep resistance nominal, and
# the vias take the technology LEF's resistance.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set scales {slow {1.0 1.12} fast {1.0 0.88}}
lassign [dict get $scales $::env(CHECK_CORNER)] resistance_scale capacitance_scale

read_db $::env(CHECK_DB)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "[file tail $::env(CHECK_DB)] has no routed signal net"
}
set_thread_count $threads
source $platform_dir/setRC.tcl
set_cut_resistances
extract_parasitics -ext_model_file $rules
set nominal $::env(CHECK_SPEF).nominal
write_spef $nominal

# corner scaling in the SPEF header
set input [open $nominal]
set output [open $::env(CHECK_SPEF) w]
set scaled 0
while {$scaled < 2 && [gets $input line] >= 0} {
  if {$line eq "*R_UNIT 1 OHM"} {
    set line "*R_UNIT $resistance_scale OHM"
    incr scaled
  } elseif {$line eq "*C_UNIT 1 PF"} {
    set line "*C_UNIT $capacitance_scale PF"
    incr scaled
  }
  puts $output $line
}
fcopy $input $output
close $input
close $output
file delete $nominal
if {$scaled != 2} {
  file delete $::env(CHECK_SPEF)
  error "the SPEF header has no plain R_UNIT and C_UNIT lines to scale"
}
puts "$::env(CHECK_CORNER) corner: resistance x$resistance_scale, capacitance x$capacitance_scale"
