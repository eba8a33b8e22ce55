source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

read_libraries
load_stage 3_scan_swap
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# scan_en is held constant in the functional mode, so its tree is built by
# location at stitching rather than by timing here.
set scan_enable [get_nets -of_objects [get_ports $scan_enable_port]]
set_dont_touch $scan_enable

# zones
# The first placement holds each unit to its zone. The timing-driven one
# goes on from there without the zones, because their boxes are closed to
# every other cell, and its buffers and the later repair must go anywhere.
global_placement -density $place_density
set block [ord::get_db_block]
foreach zone [dict keys $zones] {
  set group [$block findGroup ${zone}_zone]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy [$block findRegion ${zone}_zone]
}
# The port registers go to their regions beside the pins, which the zones
# overlap, and stay there from now on.
place_port_registers
global_placement -timing_driven -routability_driven -incremental -density $place_density
unset_dont_touch $scan_enable
# The pins were placed before any cell had a place. Placed again within the
# same spans, each faces its port register.
place_signal_pins

# The timer lists an endpoint that only a set_max_delay bounds as
# unconstrained, so each one listed is looked up for a timed path.
tee -quiet -variable setup_log [list check_setup -unconstrained_endpoints -verbose]
set untimed {}
foreach line [split $setup_log \n] {
  if {![string match "  *" $line]} {
    continue
  }
  set name [string map {\[ \\[ \] \\]} [string trim $line]]
  set endpoint [get_pins -quiet [timing_name $name]]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength $endpoint] == 0 || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
    lappend untimed [string trim $line]
  }
}
if {[llength $untimed] > 0} {
  error "[llength $untimed] endpoints are unconstrained:\n[join $untimed \n]"
}
tee -quiet -variable setup_log [list check_setup -no_clock -multiple_clock -loops -generated_clocks -verbose]
if {[string trim $setup_log] ne ""} {
  error "timing setup is incomplete:\n$setup_log"
}

check_supplies global
report_placement 4_global_place
save_stage 4_global_place
