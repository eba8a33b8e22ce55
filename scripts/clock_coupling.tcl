# Clock arrivals and the clock network of one database, timed with a given SPEF
foreach file $::env(ARRIVAL_SETTINGS) {
  source $file
}

set corner $::env(CHECK_CORNER)
set corners [list $corner]
read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
load_constraints
read_spef -corner $corner $::env(CHECK_SPEF)

# technology LEF for the wire shapes
set prefix $::env(COUPLING_OUT)
set channel [open $prefix.setup.tsv w]
puts $channel "tech_lef\t$tech_lef"
close $channel

# register clock pins
set sinks [get_pins -hierarchical * -filter "is_register_clock == 1"]
if {[llength $sinks] == 0} {
  error "no register clock pin in [file tail $::env(CHECK_DB)]"
}
set channel [open $prefix.arrivals.tsv w]
foreach pin $sinks {
  puts $channel "[get_full_name $pin]\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
}
close $channel

# clock network from every sink back to its port
# Each net is written once, with every pin on it. A cell on the way is
# written with the one input that carries a clock and the sense of its arc.
set tree [open $prefix.tree.tsv w]
set seen {}
set nets {}
foreach pin $sinks {
  set name [string map {\\/ /} [get_full_name $pin]]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "no database pin for $name"
  }
  lappend nets [$iterm getNet]
}
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [timing_pin $iterm]
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    if {$direction eq "output"} {
      set driver $iterm
    }
    set values [lmap property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {get_property $pin $property}]
    set port [get_property $pin liberty_port]
    lappend values [expr {$port eq "" ? "-" : [get_property $port capacitance]}]
    puts $tree [join [list pin [get_full_name $pin] [$net getName] $direction {*}$values] \t]
  }
  foreach bterm [$net getBTerms] {
    puts $tree [join [list port [$bterm getName] [$net getName] [$bterm getIoType]] \t]
  }
  if {$driver eq "NULL"} {
    continue
  }

  set inst [$driver getInst]
  set output [timing_pin $driver]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [get_property [timing_pin $iterm] clocks]] > 0} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 0} {
    continue
  }
  if {[llength $inputs] > 1} {
    error "[$inst getName] has clocks on [llength $inputs] inputs"
  }
  set input [lindex $inputs 0]
  set senses [lsort -unique [lmap edge [get_timing_edges -from [timing_pin $input] -to $output] {get_property $edge sense}]]
  if {[llength $senses] != 1} {
    error "[$inst getName] has no single arc sense from [[$input getMTerm] getName]: $senses"
  }
  puts $tree [join [list cell [$inst getName] [[$inst getMaster] getName] [get_full_name [timing_pin $input]] [get_full_name $output] $senses] \t]
  lappend nets [$input getNet]
}
close $tree
puts "[file tail $::env(CHECK_DB)] with [file tail $::env(CHECK_SPEF)] at the $corner corner: [llength $sinks] clock pins, [dict size $seen] clock nets"
