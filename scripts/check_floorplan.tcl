set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl
source $flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc inside {box left bottom right top} {
  return [expr {[$box xMin] >= $left && [$box yMin] >= $bottom && [$box xMax] <= $right && [$box yMax] <= $top}]
}

# outline and utilization
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio} {
  fail "outline is [format %.3f $ratio]:1, not $aspect_ratio:1"
}
set used [utilization]
puts [format "utilization %.1f%% against %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
if {abs($used - $utilization) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is more than %.0f points from %.0f%%" [expr {100 * $used}] [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}]]
}

# macros
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set macros {}
foreach {wrapper origin} $macro_plan {
  lassign $origin x y orientation
  if {[catch {sram_instance $wrapper} inst]} {
    fail $inst
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set moved_x [expr {abs([microns [$box xMin]] - $x)}]
  set moved_y [expr {abs([microns [$box yMin]] - $y)}]
  set on_edge [expr {[$box yMax] == [$core yMax] || [$box yMin] == [$core yMin]}]
  if {[$inst getOrient] ne $orientation} {
    fail "$wrapper is [$inst getOrient], not $orientation"
  }
  if {$moved_x > 1.0 || ($moved_y > 1.0 && !($on_edge && $moved_y < $macro_gap_min))} {
    fail "$wrapper is at [microns [$box xMin]], [microns [$box yMin]], not $x, $y"
  }
  if {![$inst isFixed]} {
    fail "$wrapper is not fixed"
  }
  if {![inside $box [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
    fail "$wrapper lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$wrapper is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap [microns [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax], [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]]
    if {$gap < $macro_gap_min} {
      fail "[$first getName] and [$second getName] are [format %.2f $gap] um apart"
    }
  }
}

# channels and capture rows
set facing {}
foreach inst $macros {
  lassign [pin_edge $inst] side edge
  set channel ""
  foreach {name span} $channels {
    lassign $span low high
    if {($side eq "north" && abs([microns $edge] - $low) <= $channel_tolerance)
        || ($side eq "south" && abs([microns $edge] - $high) <= $channel_tolerance)} {
      set channel $name
      dict lappend facing $name $side
    }
  }
  if {$channel eq ""} {
    fail "the pins of [$inst getName] face no channel"
  }
}
foreach {name span} $channels {
  set sides [expr {[dict exists $facing $name] ? [lsort -unique [dict get $facing $name]] : {}}]
  if {$sides ne {north south}} {
    fail "$name channel has pin edges facing it only from '$sides'"
  }
}
set reach [dbu [expr {$pin_edge_keepout + 4 * $row_height}]]
foreach inst $macros {
  lassign [pin_edge $inst] side edge
  set flops [capture_flops $inst]
  if {[llength $flops] == 0} {
    fail "[$inst getName] has no capture flops"
  }
  foreach flop $flops {
    set box [$flop getBBox]
    set distance [expr {$side eq "south" ? $edge - [$box yMin] : [$box yMax] - $edge}]
    if {$distance > $reach || $distance < 0} {
      fail "[$flop getName] is [format %.1f [microns $distance]] um from the pin edge of [$inst getName]"
    }
  }
}

# zones
dict for {zone plan} $zones {
  lassign [lmap value [dict get $plan x] {dbu $value}] left right
  lassign [lmap value [dict get $plan y] {dbu $value}] bottom top
  set inside 0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_flop $inst] || [string match $enable_copy_pattern $name] || [string match *capture* $name]
        || [lindex [split $name .] 0] ni [dict get $plan units]} {
      continue
    }
    incr count
    incr inside [inside [$inst getBBox] $left $bottom $right $top]
  }
  set share [expr {$count ? double($inside) / $count : 0.0}]
  puts [format "%s zone: %d of %d flops inside, %.0f%%" $zone $inside $count [expr {100 * $share}]]
  if {$share < $zone_share_min} {
    fail [format "%.0f%% of the flops of the %s zone lie inside it, less than %.0f%%" [expr {100 * $share}] $zone [expr {100 * $zone_share_min}]]
  }
}

# port registers
# Every signal port of the pin groups is registered right at its pin. A port
# without exactly one register stops the script, which fails the check.
set reach [port_register_reach]
set farthest {none none 0.0}
foreach entry $reach {
  lassign $entry port flop distance
  if {$distance > $port_register_reach} {
    fail [format "%s is registered %.1f um from its pin, by %s, more than %.0f um" $port $distance $flop $port_register_reach]
  }
  if {$distance > [lindex $farthest 2]} {
    set farthest $entry
  }
}
if {[llength $reach] == 0} {
  fail "no port registers found"
}
puts [format "port registers: %d, the farthest %.1f um from its pin (%s)" [llength $reach] [lindex $farthest 2] [lindex $farthest 0]]

# clock trunk
foreach fault [trunk_plan_faults] {
  fail $fault
}

# keep-outs
set halo [dbu $macro_halo]
set keepout [dbu $pin_edge_keepout]
set zones {}
foreach macro $macros {
  set area [$macro getBBox]
  lassign [pin_edge $macro] side
  set south [expr {$side eq "south" ? $keepout : $halo}]
  set north [expr {$side eq "north" ? $keepout : $halo}]
  lappend zones [list [expr {[$area xMin] - $halo}] [expr {[$area yMin] - $south}] [expr {[$area xMax] + $halo}] [expr {[$area yMax] + $north}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells inside the keep-out around the SRAMs"
}

# pins and layers
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set top_layer [$tech findLayer [lindex [split $signal_layers -] end]]
set bottom_layer [$tech findLayer [lindex [split $signal_layers -] 0]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "$name is not placed"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$shape getTechLayer]
  if {[$layer getRoutingLevel] < [$bottom_layer getRoutingLevel] || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
    fail "$name is on [$layer getName]"
  }
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set expected [list bottom 0 [microns [$die xMax]]]
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
    }
  }
  lassign $expected edge low high
  set along [expr {$edge eq "bottom" ? [microns $x] : [microns $y]}]
  set at_edge [switch $edge {
    left {expr {$x - [$die xMin] < [dbu 1.0]}}
    right {expr {[$die xMax] - $x < [dbu 1.0]}}
    bottom {expr {$y - [$die yMin] < [dbu 1.0]}}
  }]
  if {!$at_edge || $along < $low || $along > $high} {
    fail "$name is not on the $edge edge between $low and $high um"
  }
  if {$name in $clock_pins && abs($x - $centre) > [dbu [expr {[llength $clock_pins] * $clock_pin_spacing}]]} {
    fail "$name is [format %.1f [microns [expr {abs($x - $centre)}]]] um from the centre of the south edge"
  }
}
# Signal wires, read from the DEF's NETS section, since the database gives
# no list of a wire's shapes here
set channel [open $::env(CHECK_DEF)]
set section ""
set net ""
set high_nets {}
while {[gets $channel line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS) } $line -> name]} {
    set section $name
  } elseif {[regexp {^END (SPECIALNETS|NETS)} $line]} {
    set section ""
  } elseif {$section eq "NETS"} {
    regexp {^\s*- (\S+)} $line -> net
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {$level > [$top_layer getRoutingLevel] && $net ni $high_nets} {
        lappend high_nets $net
        fail "$net is routed on $layer"
      }
    }
  }
}
close $channel

# scan chains
# Repair may put buffers, delay cells and inverters on a chain after
# placement. The walk goes through them and counts the inversions.
proc next_in_chain {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend found [list $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && $master eq $::lockup_latch)} {
        lappend found [list $iterm $inverted]
      } elseif {[regexp {buf|dlygate} $master]} {
        lappend nets [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[regexp {_inv_} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "$scan_in_port\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set members {}
  set domains {}
  set ending ""
  while {$ending eq ""} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      fail "chain $chain forks or stops after [llength $members] flops at [$net getName]"
      break
    }
    lassign [lindex $next 0] next inverted
    if {$inverted} {
      fail "chain $chain is inverted after [llength $members] flops at [$net getName]"
    }
    if {[string match *dbBTerm* $next]} {
      set ending [$next getName]
      break
    }
    set inst [$next getInst]
    if {[[$inst getMaster] getName] eq $lockup_latch} {
      lappend domains lockup
    } else {
      lappend members $inst
      set domain [clock_source [$inst findITerm CLK]]
      if {[lindex $domains end] ne $domain} {
        lappend domains $domain
      }
    }
    set net [[$inst findITerm Q] getNet]
    if {[llength $members] > $scan_flops} {
      fail "chain $chain loops"
      break
    }
  }
  if {$ending ne "$scan_out_port\[$chain\]"} {
    fail "chain $chain ends at '$ending'"
  }
  set expected [expr {$chain == 0 ? [list $register_clock lockup $core_clock] : [list $core_clock]}]
  if {$domains ne $expected} {
    fail "chain $chain runs through $domains"
  }
  if {[llength $members] > 0 && [regexp $synchronizer_first_stage [[lindex $members end] getName]]} {
    fail "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
  }
  lappend lengths [llength $members]
  incr chained [llength $members]
}
puts "scan chains [llength $lengths] of $lengths flops, $chained of $scan_flops flops"
if {[llength $lengths] != $scan_chains} {
  fail "[llength $lengths] chains, not $scan_chains"
} elseif {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths] > $scan_balance_pct} {
  fail "chains of $lengths flops differ by more than $scan_balance_pct%"
}
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] scan flops are in no chain"
}

if {[llength $failures] > 0} {
  error "[llength $failures] floorplan or scan checks failed"
}
puts "floorplan and scan checks passed"
