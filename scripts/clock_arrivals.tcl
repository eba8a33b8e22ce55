# Clock arrival at every register and SRAM clock pin of one database at one corner
foreach file $::env(ARRIVAL_SETTINGS) {
  source $file
}

# One corner a session, extracted as the layout stages extract
set corner $::env(CHECK_CORNER)
set corners [list $corner]
read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "[file tail $::env(CHECK_DB)] has no routed signal net"
}
set ::clock_tree_built 1
load_constraints
set stage $::env(ARRIVAL_STAGE)
extract_for_timing $stage
foreach extension [list spef $corner.spef] {
  file delete [stage_file $stage $extension]
}

# arrivals
set arrivals {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  dict set arrivals [get_full_name $pin] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
if {[dict size $arrivals] == 0} {
  error "no register clock pin in [file tail $::env(CHECK_DB)]"
}
set channel [open $::env(ARRIVAL_OUT) w]
dict for {name times} $arrivals {
  puts $channel "$name\t[join $times \t]"
}
close $channel
puts "[file tail $::env(CHECK_DB)] at the $corner corner: [dict size $arrivals] clock pins"

if {![info exists ::env(ARRIVAL_REFERENCE)]} {
  exit 0
}

# against the reference
# Every clock pin of the reference that is still there must keep its late
# and early arrival within the limit. Removed registers are only counted.
set limit 0.020
set channel [open $::env(ARRIVAL_REFERENCE)]
set compared 0
set gone 0
set moves {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
    error "unreadable line in $::env(ARRIVAL_REFERENCE): $line"
  }
  lassign $fields name late early
  if {![dict exists $arrivals $name]} {
    incr gone
    continue
  }
  lassign [dict get $arrivals $name] new_late new_early
  set move [expr {max(abs($new_late - $late), abs($new_early - $early))}]
  lappend moves [list $name $late $new_late $early $new_early $move]
  incr compared
}
close $channel
if {$compared == 0} {
  error "no clock pin of the reference is in [file tail $::env(CHECK_DB)]"
}

set moves [lsort -real -decreasing -index 5 $moves]
set failing 0
foreach entry $moves {
  if {[lindex $entry 5] > $limit} {
    incr failing
  }
}
puts [format "%d clock pins compared, %d of the reference removed, %d moved by more than %.0f ps" \
  $compared $gone $failing [expr {1000.0 * $limit}]]
puts [format "  %-64s %15s %15s %8s" pin "late (ns)" "early (ns)" "move (ps)"]
foreach entry [lrange $moves 0 9] {
  lassign $entry name late new_late early new_early move
  puts [format "  %-64s %6.3f > %6.3f %6.3f > %6.3f %8.1f" $name $late $new_late $early $new_early [expr {1000.0 * $move}]]
}
if {$failing > 0} {
  puts [format "FAIL %d clock pins at the %s corner moved by more than %.0f ps, %s by %.1f ps" \
    $failing $corner [expr {1000.0 * $limit}] [lindex $moves 0 0] [expr {1000.0 * [lindex $moves 0 5]}]]
  exit 1
}
puts "clock arrivals of the reference kept at the $corner corner"
