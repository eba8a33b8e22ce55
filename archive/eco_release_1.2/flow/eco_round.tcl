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

# Cells of release 1.1 that the patch kept, with master and place, as the
# patch stage listed them
proc read_base_cells {} {
  set cells {}
  set channel [open $::env(PD_DIR)/1_patch.base]
  while {[gets $channel line] >= 0} {
    lassign $line name master x y orient
    dict set cells $name [list $master $x $y $orient]
  }
  close $channel
  if {[dict size $cells] == 0} {
    error "no release 1.1 cells listed in 1_patch.base"
  }
  return $cells
}

# Release 1.1 cells now resized or moved against release 1.1
proc base_changes {cells kind} {
  set block [ord::get_db_block]
  set found {}
  dict for {name entry} $cells {
    lassign $entry master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "release 1.1 cell $name is gone"
    }
    if {$kind eq "resized" && [[$inst getMaster] getName] ne $master} {
      lappend found $name
    } elseif {$kind eq "moved" && [$inst getLocation] ne [list $x $y]} {
      lappend found $name
    }
  }
  return $found
}

# Combinational cells of release 1.1 on the failing setup paths, worst path
# first, at most count of them. Buffers and inverters count unless they drive
# a clock net: with every buffer and inverter held, no round could size up
# the inv_2 that drove 275 fF on the last failing path.
proc release_on_failing_paths {cells count} {
  set block [ord::get_db_block]
  set released {}
  if {$count <= 0} {
    return $released
  }
  set ends [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 10000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_property $pin instance]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dict exists $cells $name] || $name in $released || [$inst isDoNotTouch]
          || [[$inst getMaster] isBlock] || [is_register $inst] || [drives_clock $inst]} {
        continue
      }
      lappend released $name
      if {[llength $released] >= $count} {
        return $released
      }
    }
  }
  return $released
}

# A net driven by a release 1.1 cell or by a port
proc drives_base_net {net cells} {
  if {[llength [$net getBTerms]] > 0} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [dict exists $cells [[$iterm getInst] getName]]
    }
  }
  return 0
}

proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GATE}} {
      return 1
    }
  }
  return 0
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Unchanged cells of release 1.1 in the same row as a resized one and
# within reach of it
proc row_neighbours {names reach} {
  set block [ord::get_db_block]
  set resized {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend resized [list [$box xMin] [$box xMax] [$box yMin]]
  }
  set found {}
  if {[llength $resized] == 0} {
    return $found
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getName] in $names || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach entry $resized {
      lassign $entry left right bottom
      if {[$box yMin] == $bottom && [$box xMax] >= $left - $reach && [$box xMin] <= $right + $reach} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return $found
}

# Resized and moved cells of release 1.1 so far, for the frozen table
proc write_base_changes {stage cells} {
  set channel [open [stage_file $stage base_changes] w]
  foreach kind {resized moved} {
    foreach name [base_changes $cells $kind] {
      puts $channel "$kind $name"
    }
  }
  close $channel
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
set start_setup [worst_slack -max -scene slow]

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

  # Release 1.1 cells are held, except for cells on failing setup paths,
  # worst first, up to the budget that the rounds share. The clock tree,
  # registers and SRAMs of release 1.1 are never released.
  set base_cells [read_base_cells]
  set resized_before [llength [base_changes $base_cells resized]]
  set released [release_on_failing_paths $base_cells [expr {$eco_resize_budget - $resized_before}]]
  puts "$stage: [llength $released] cells of release 1.1 on failing paths may be resized\
    ($resized_before resized before, budget $eco_resize_budget)"
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && ![$inst isDoNotTouch] && [$inst getName] ni $released} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  global_route -start_incremental
  # A 1.1 net that took new loads read 300.8 fF in sign-off against its limit
  # of 300 (run 019's first layout), so the limits keep a margin here.
  repair_design -cap_margin $eco_limit_margin -slew_margin $eco_limit_margin

  # Slow wires of the patch
  # A copied cone of a wide read mux can string its gates across the die.
  # Repair set such ends apart as out of reach (status_read_stage[4] at
  # -3.2 ns, with weak gates on 130 fF and 2.3 ns slews), so the patch's
  # nets are first repaired to a tighter slew, with the nets of release 1.1
  # held. The limit holds for this call only: a limit above Liberty's then
  # leaves Liberty's own.
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && [drives_base_net $net $base_cells]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set_max_transition $eco_patch_slew [current_design]
  repair_design
  set_max_transition 10.0 [current_design]
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  # Near closure a round changes a few cells at a time. The full repair of
  # a round that started 0.067 ns short added 489 buffers in the sequencer,
  # and seating them moved a launching register by 87 um, which left the
  # round 0.84 ns short.
  if {$start_setup > -$eco_few_cells_miss} {
    repair_timing -setup -few_cells
  } else {
    repair_timing -setup
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  buffer_bare_inputs

  # Cells that kept their size go back to their places and are locked while
  # the new ones are legalized. Repair shifts neighbours aside to seat its
  # buffers, which moved 32 cells of release 1.1 by a site in run 017. Only
  # the row neighbours of a resized 1.1 cell stay free, so that legalization
  # can shift them by a few sites.
  set free_neighbours [row_neighbours [base_changes $base_cells resized] [dbu $eco_shift_reach]]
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
      if {$name ni $free_neighbours} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  puts "$stage: $restored cells that repair had shifted are back in their places"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getName] in $free_neighbours && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }

  # The round's new cells, and resized cells of the patch, move off the 1.1
  # clock wires that the router holds.
  set new_cells [lmap inst $changed {expr {[dict exists $base_cells [$inst getName]] ? [continue] : $inst}}]
  place_clear_of_wires $new_cells [base_clock_nets]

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
  set route_log [route_holding_wires [base_clock_nets $nets] [list -output_drc [stage_file $stage drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]]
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

write_base_changes $stage [read_base_cells]
report_timing_summary $stage
# The trunk is planned for the functional clock.
if {$mode eq "func"} {
  report_clock_tree $stage
}
