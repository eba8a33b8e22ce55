source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design
load_constraints

set block [ord::get_db_block]

# outline
lassign $die_size die_width die_height
puts "outline $die_width x $die_height um"

lassign $core_margin margin_bottom margin_top margin_left margin_right
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros
set core [$block getCoreArea]
set placed {}
foreach {wrapper origin} $macro_plan {
  lassign $origin x y orientation
  set inst [sram_instance $wrapper]

  # A gap to the core edge narrower than a channel holds neither rows worth
  # having nor a route, so the macro goes onto the edge.
  set height [microns [[$inst getMaster] getHeight]]
  set north_gap [expr {[microns [$core yMax]] - $y - $height}]
  set south_gap [expr {$y - [microns [$core yMin]]}]
  if {$north_gap < $macro_gap_min} {
    set y [expr {[microns [$core yMax]] - $height}]
    puts "$wrapper moved north by [format %.2f $north_gap] um onto the core edge"
  } elseif {$south_gap < $macro_gap_min} {
    set y [microns [$core yMin]]
    puts "$wrapper moved south by [format %.2f $south_gap] um onto the core edge"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  dict set placed $wrapper $inst
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && $inst ni [dict values $placed]} {
    error "macro [$inst getName] has no place in the plan"
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $pin_edge_keepout

# gaps between macros
set macros [dict values $placed]
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [microns [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]]
    set gap_y [microns [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < $macro_gap_min} {
      error "[$first getName] and [$second getName] are [format %.2f $gap] um apart"
    }
  }
}

# channels
proc facing_macros {macros low high} {
  set below {}
  set above {}
  foreach inst $macros {
    lassign [pin_edge $inst] side edge
    set edge [microns $edge]
    if {$side eq "north" && abs($edge - $low) <= $::channel_tolerance} {
      lappend below $inst
    } elseif {$side eq "south" && abs($edge - $high) <= $::channel_tolerance} {
      lappend above $inst
    }
  }
  return [list $below $above]
}

set channel_boxes {}
foreach {channel span} $channels {
  lassign $span low high
  lassign [facing_macros $macros $low $high] below above
  if {[llength $below] == 0 || [llength $above] == 0} {
    error "$channel channel ($low to $high um) has no pin edges facing it from both sides"
  }
  set x_min inf
  set x_max -inf
  set y_min -inf
  set y_max inf
  foreach inst $below {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_min [expr {max($y_min, [$box yMax])}]
  }
  foreach inst $above {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {min($y_max, [$box yMin])}]
  }
  dict set channel_boxes $channel [list $x_min $y_min $x_max $y_max [concat $below $above]]
  puts "$channel channel [format %.2f [microns $y_min]] to [format %.2f [microns $y_max]] um between [llength $below] and [llength $above] pin edges"
}

# halos
set halo [dbu $macro_halo]
set keepout [dbu $pin_edge_keepout]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [pin_edge $inst] side
  set south [expr {$side eq "south" ? $keepout : $halo}]
  set north [expr {$side eq "north" ? $keepout : $halo}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $south, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $north, [$core yMax])}]
}

# clock trunk
set faults [trunk_plan_faults]
if {[llength $faults] > 0} {
  error "the clock trunk plan does not fit the macros:\n[join $faults \n]"
}

# The gaps between neighbouring macros outside the channels are left to the
# router, so no cell is placed there.
set gap_max [dbu $blocked_gap_max]
set channel_insts {}
dict for {channel box} $channel_boxes {
  lappend channel_insts [lindex $box 4]
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set x_low [expr {max([$a xMin], [$b xMin])}]
    set x_high [expr {min([$a xMax], [$b xMax])}]
    set y_low [expr {max([$a yMin], [$b yMin])}]
    set y_high [expr {min([$a yMax], [$b yMax])}]
    set gap_north [expr {[$b yMin] - [$a yMax]}]
    set gap_east [expr {[$b xMin] - [$a xMax]}]
    set facing 0
    foreach members $channel_insts {
      if {$first in $members && $second in $members} {
        set facing 1
      }
    }
    if {!$facing && $x_high > $x_low && $gap_north > 0 && $gap_north <= $gap_max} {
      odb::dbBlockage_create $block $x_low [$a yMax] $x_high [$b yMin]
    }
    if {$y_high > $y_low && $gap_east > 0 && $gap_east <= $gap_max} {
      odb::dbBlockage_create $block [$a xMax] $y_low [$b xMin] $y_high
    }
  }
}

# capture rows
set row [dbu $row_height]
set capture_boxes {}
foreach wrapper [dict keys $placed] {
  set inst [dict get $placed $wrapper]
  set flops [capture_flops $inst]
  if {[llength $flops] == 0} {
    error "no capture flops found for $wrapper"
  }
  set area 0.0
  foreach flop $flops {
    set master [$flop getMaster]
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
      set master $twin
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set box [$inst getBBox]
  set rows [expr {max(1, int(ceil($area / $capture_density / ([microns [$box dx]] * $row_height))))}]
  lassign [pin_edge $inst] side edge
  set base [$core yMin]
  if {$side eq "south"} {
    set y_high [expr {$base + ($edge - $keepout - $base) / $row * $row}]
    set y_low [expr {$y_high - $rows * $row}]
  } else {
    set y_low [expr {$base + ($edge + $keepout - $base + $row - 1) / $row * $row}]
    set y_high [expr {$y_low + $rows * $row}]
  }
  set region [odb::dbRegion_create $block ${wrapper}_capture]
  odb::dbBox_create $region [$box xMin] $y_low [$box xMax] $y_high
  set group [odb::dbGroup_create $region ${wrapper}_capture]
  foreach flop $flops {
    $group addInst $flop
  }
  lappend capture_boxes [list [$box xMin] $y_low [$box xMax] $y_high]
  puts "$wrapper: [llength $flops] capture flops in $rows rows along its $side edge"
}

# zones
# Only flops and SRAMs carry their unit's name after synthesis. Every other
# cell takes the unit that most of its loads belong to, working back from
# the flops, so that a unit's logic goes to its zone with its flops. Cells
# that reach no flop, and the enable copies, which move to the gate taps,
# stay free.
set units {}
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK" || ([is_flop $inst] && ![string match $enable_copy_pattern $name])} {
    dict set units $inst [lindex [split $name .] 0]
  } elseif {![is_flop $inst] && [$inst getGroup] eq "NULL"} {
    lappend free $inst
  }
}
for {set pass 0} {$pass < 40} {incr pass} {
  set changed 0
  foreach inst $free {
    set votes {}
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $units $load]} {
        dict incr votes [dict get $units $load]
      }
    }
    if {[dict size $votes] == 0} {
      continue
    }
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    if {![dict exists $units $inst] || [dict get $units $inst] ne $unit} {
      dict set units $inst $unit
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}

dict for {zone plan} $zones {
  lassign [dict get $plan x] left right
  lassign [dict get $plan y] bottom top
  set region [odb::dbRegion_create $block ${zone}_zone]
  set box [list [expr {max([dbu $left], [$core xMin])}] [expr {max([dbu $bottom], [$core yMin])}] \
    [expr {min([dbu $right], [$core xMax])}] [expr {min([dbu $top], [$core yMax])}]]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region ${zone}_zone]
  set count 0
  set area 0.0
  dict for {inst unit} $units {
    if {$unit in [dict get $plan units] && [$inst getGroup] eq "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
      $group addInst $inst
      incr count
      set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
  }
  puts [format "%s zone: %d cells of %.0f um2 from %s" $zone $count $area [join [dict get $plan units] {, }]]
}

# Soft blockages keep other logic out of the channels but let the legalizer
# and the repair steps use them.
dict for {channel box} $channel_boxes {
  lassign $box x_min y_min x_max y_max
  set cuts [list $x_min $x_max]
  foreach capture $capture_boxes {
    lassign $capture left bottom right top
    if {$top > $y_min && $bottom < $y_max} {
      lappend cuts [expr {max($x_min, min($x_max, $left))}] [expr {max($x_min, min($x_max, $right))}]
    }
  }
  set cuts [lsort -integer -unique $cuts]
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set covered {}
    foreach capture $capture_boxes {
      lassign $capture box_left bottom box_right top
      if {$box_left <= $left && $box_right >= $right && $top > $y_min && $bottom < $y_max} {
        lappend covered [list $bottom $top]
      }
    }
    set low $y_min
    foreach interval [lsort -integer -index 0 $covered] {
      lassign $interval bottom top
      if {$bottom > $low} {
        [odb::dbBlockage_create $block $left $low $right $bottom] setSoft
      }
      set low [expr {max($low, $top)}]
    }
    if {$y_max > $low} {
      [odb::dbBlockage_create $block $left $low $right $y_max] setSoft
    }
  }
}

# pins
set die [$block getDieArea]
set centre [expr {[microns [$die xMax]] / 2.0}]
set offset [expr {-([llength $clock_pins] - 1) / 2.0}]
foreach pin $clock_pins {
  set x [expr {round(($centre + $offset * $clock_pin_spacing) / $track_pitch_x) * $track_pitch_x}]
  place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  set offset [expr {$offset + 1}]
}

place_signal_pins

save_stage 1_floorplan
