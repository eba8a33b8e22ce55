source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

set ::clock_tree_built 1
read_libraries
set stage $::env(STAGE)
load_stage $::env(PREVIOUS_STAGE)
set_dont_use $dont_use
protect_clock_trunk
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# nets whose pins the patch changed
set channel [open [stage_file $::env(PREVIOUS_STAGE) nets]]
set names [split [string trim [read $channel]] \n]
close $channel
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend nets $net
  }
}

proc wire_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set shapes [$net getName] [list [$wire getLength] [$wire length]]
    }
  }
  return $shapes
}
set shapes_before [wire_shapes]

remove_fillers
global_route -start_incremental
# Clock nets of release 1.1 keep their wires, and the router adds only the
# stub to a new pin. Routed again, the register tap's ungated top net came
# back with 1322 ohm against 813 and moved the 1.1 flops below it by 118 ps.
set cut 0
foreach net $nets {
  if {[$net getWire] eq "NULL" || ([$net getSigType] eq "CLOCK" && ![string match ${eco_prefix}* [$net getName]])} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cut
}
global_route -end_incremental
puts "$stage: [llength $nets] nets changed by the patch, $cut of them lost their wires"

set changed {}
foreach name $names {
  dict set changed $name 1
}
set held [base_clock_nets $changed]
puts "$stage: [llength $held] clock nets of release 1.1 keep their wires"

# Every route here keeps the tracks beside the held 1.1 clock wires free
# (route_holding_wires in eco_settings.tcl): the nearest legal track on each
# side of each clock wire on Metal2 to Metal5 is blocked while the router
# runs, leaving room only at the pins that the new wires must reach, and the
# stage reports the wires that still lie beside or along a clock wire. In
# release 1.2 the new wires took those tracks, and their coupling made 975
# 1.1 clock pins arrive more than 20 ps late at the slow corner.
proc route {stage} {
  lassign [split $::signal_layers -] bottom_layer top_layer
  set route_log [route_holding_wires $::held [list -output_drc [stage_file $stage drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]]
  return [route_violations $route_log]
}
set violations [route $stage]

set unrouted {}
foreach net $nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] changed nets have no wires after routing, such as [lrange $unrouted 0 4]"
}

# Long new nets can break the antenna rules, and each repair needs another
# detailed route.
set antennas [check_antennas]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  set violations [route $stage]
  set antennas [check_antennas]
}

# Only fill cells go in, because the kit's decap cells break Metal1
# spacing (M1.b).
filler_placement $fill_cells
check_placement -verbose
check_supplies
set antennas [check_antennas -report_file [stage_file $stage antenna.rpt]]
puts "$stage: $violations router violations, $antennas antenna violations"

# The router may move wires of neighbouring nets too, so every net counts.
set rerouted 0
set shapes_after [wire_shapes]
dict for {name shape} $shapes_after {
  if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $shape} {
    incr rerouted
  }
}
puts "$stage: $rerouted nets with new or changed wires, [llength $nets] of them changed by the patch"
set moved_clocks {}
foreach net $held {
  if {[dict get $shapes_before [$net getName]] ne [dict get $shapes_after [$net getName]]} {
    lappend moved_clocks [$net getName]
  }
}
puts "$stage: [llength $moved_clocks] held clock nets with changed wires [lrange $moved_clocks 0 4]"

save_stage $stage
