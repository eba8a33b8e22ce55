# Parasitics of a routed DEF as sign-off extracts them, one SPEF a corner
# EXTRACT_DEF names the DEF and EXTRACT_SPEFS the files ({corner file ...}).
source [file join [file dirname [info script]] settings.tcl]

# A fresh session keeps the technology LEF's via resistance (20 ohm a cut on
# Via1 to Via4). The layout sessions hold a tenth of it, from the platform's
# layer settings, and the layout tool's own extraction gives about 3% more
# capacitance than sign-off's, so no stage extracts in its own session.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(EXTRACT_DEF)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "[file tail $::env(EXTRACT_DEF)] has no routed signal net"
}
set_thread_count $threads
extract_parasitics -ext_model_file $extraction_rules
set paths $::env(EXTRACT_SPEFS)
set nominal [lindex [dict values $paths] 0].nominal
write_spef $nominal

# corner scaling in the SPEF header
dict for {corner path} $paths {
  set scale [dict get $capacitance_scales $corner]
  set input [open $nominal]
  set output [open $path w]
  set scaled 0
  while {!$scaled && [gets $input line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$scaled} {
    file delete $nominal $path
    error "the SPEF header has no plain C_UNIT line to scale"
  }
  puts "$corner parasitics: resistance nominal, capacitance x$scale, in [file tail $path]"
}
file delete $nominal
