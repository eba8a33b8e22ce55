# The timing round of flow/eco.tcl for the ECO level, with repair allowed
# more area for each ps, and only on the patch's cells. The patch's cones
# missed by about 1 ns after the plain rounds, whose repair stops where 1 % of
# the period costs more than 1.4 % of area, and the cells of a patch weigh
# little against the block. Release 1.1's cells keep their size and place, as
# the frozen placement and clock tree ask: a first round that could resize
# them moved 136 of them and a leaf buffer of the clock tree.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

set ::clock_tree_built 1
read_libraries
set stage $::env(STAGE)
load_stage $::env(PREVIOUS_STAGE)
set_dont_use $dont_use
protect_clock_trunk
extract_for_timing $stage
hold_margin_on_srams
set_opt_config -effort high -area_per_period $eco_area_per_period

# violations left after routing
set failing {}
foreach corner $corners {
  foreach check {max min} {
    set slack [worst_slack -$check -scene $corner]
    if {$slack < 0} {
      lappend failing "$check $corner [format %.3f $slack]"
    }
  }
}
tee -quiet -variable limits_log [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
if {[string trim $limits_log] ne ""} {
  lappend failing limits
}
puts "$stage: before the ECO: [expr {[llength $failing] ? [join $failing {, }] : {no violations}}]"

if {[llength $failing] > 0} {
  # One round on the routed design: repair on the extracted wires, move only
  # the new and resized cells, and route again the nets whose pins changed.
  set block [ord::get_db_block]
  set cells_before {}
  set orients_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    dict set orients_before [$inst getName] [$inst getOrient]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {![string match ${eco_prefix}* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold
  buffer_bare_inputs

  # Cells that kept their size go back to their places and are locked while
  # the new ones are legalized. Repair shifts neighbours aside to seat its
  # buffers, which moved 32 cells of release 1.1 by a site in run 017.
  set locked {}
  set changed {}
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed]} {
      continue
    }
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      set location [lindex [dict get $cells_before $name] 1]
      if {$location ne [$inst getLocation]} {
        $inst setOrient [dict get $orients_before $name]
        $inst setLocation {*}$location
        incr restored
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend changed $inst
    }
  }
  puts "$stage: $restored cells that repair had shifted are back in their places"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets on changed cells, and nets whose pins changed, lose their wires.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set nets $name $net
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$stage: [llength $changed] new or changed cells, [dict size $nets] nets routed again"
  global_route -end_incremental

  lassign [split $signal_layers -] bottom_layer top_layer
  tee -variable route_log [list detailed_route -output_drc [stage_file $stage drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
  set violations [route_violations $route_log]
  filler_placement $fill_cells
  check_placement -verbose
  check_supplies
  set antennas [check_antennas -report_file [stage_file $stage antenna.rpt]]
  puts "$stage: $violations router violations, $antennas antenna violations after the ECO"

  # The router's patches are lost in extraction, so the database is saved first.
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  save_stage $stage
  extract_for_timing $stage
} else {
  foreach extension {odb def v} {
    file copy -force [stage_file $::env(PREVIOUS_STAGE) $extension] [stage_file $stage $extension]
  }
}

report_timing_summary $stage
# The trunk is planned for the functional clock.
if {$mode eq "func"} {
  report_clock_tree $stage
}
