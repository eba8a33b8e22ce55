source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

read_libraries
read_db $::env(ECO_START)
load_constraints
set stage $::env(STAGE)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_DIFF)

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The database keeps the brackets of escaped names escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Where a net's signal starts: its driver or its port
proc net_source {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Leaf nets of the clock tree below a gate, only those with room for one more
# register under the fanout limit if asked
proc clock_leaves {gate_net {room 1}} {
  lassign [clock_tree_pins $gate_net] sinks gates repeaters
  set leaves {}
  foreach net [concat [list $gate_net] [lmap inst $repeaters {output_net $inst}]] {
    if {[$net isDoNotTouch]} {
      continue
    }
    set loads 0
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[is_flop [$iterm getInst]]} {
          incr flops
        }
      }
    }
    if {$flops > 0 && (!$room || $loads < $::clock_fanout)} {
      lappend leaves $net
    }
  }
  return $leaves
}

# start
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
# Fill cells leave no room for the new ones.
remove_fillers

# Registers by name, without the suffix that synthesis gives their cell
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first {$} $name] > 0 && [is_flop $inst]} {
    dict set registers [lindex [split $name {$}] 0] $inst
  }
}

proc leaf_inst {name} {
  set name [db_name $name]
  if {[dict exists $::registers $name]} {
    return [dict get $::registers $name]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "leaf $name is not in the database"
  }
  return $inst
}

# The net of the database that a net of the patched netlist stands for: a
# leaf's own net, an existing net of the same function, or a new net of the
# patch
set new_nets {}
proc patch_net {name} {
  if {[dict exists $::eco_leaves $name]} {
    set leaf [dict get $::eco_leaves $name]
    if {[lindex $leaf 0] eq "port"} {
      set bterm [[ord::get_db_block] findBTerm [lindex $leaf 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port [lindex $leaf 1] is not in the database"
      }
      return [$bterm getNet]
    }
    if {[lindex $leaf 0] eq "net"} {
      set net [[ord::get_db_block] findNet [db_name [lindex $leaf 1]]]
      if {$net eq "NULL"} {
        error "net [lindex $leaf 1] is not in the database"
      }
      return $net
    }
    lassign $leaf kind inst pin
    set iterm [[leaf_inst $inst] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "leaf $inst/$pin has no net in the database"
    }
    return [$iterm getNet]
  }
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create [ord::get_db_block] [db_name ${::eco_prefix}net_$name]]
  }
  return [dict get $::new_nets $name]
}

# Loads on leaf nets, which later take the nearest copy of their net
set leaf_loads {}
proc connect_pin {iterm name} {
  set net [patch_net $name]
  $iterm connect $net
  if {[dict exists $::eco_leaves $name]} {
    lappend ::leaf_loads [list $iterm $net]
  }
}

proc cell_name {name} {
  return $::eco_prefix[string trim [regsub -all {\W} $name _] _]
}

# Cells of the patch, in order and by handle
set added {}
set new_cells {}
proc add_cell {inst} {
  lappend ::added $inst
  dict set ::new_cells $inst 1
}
proc is_new {inst} {
  return [dict exists $::new_cells $inst]
}

# new registers
# Each is the scan twin of its cell, under its own name, and stays off the
# clock until it has a place.
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master pins clock
  set twin [scan_twin [$db findMaster $master]]
  if {$twin eq "NULL"} {
    error "$name: $master has no scan twin"
  }
  set inst [odb::dbInst_create $block $twin [db_name $name]]
  dict set registers [lindex [split [db_name $name] {$}] 0] $inst
  # The output keeps the register's own net name where it is free, since
  # checks may know a register by its net.
  set output [db_name [dict get $pins Q]]
  if {[$block findNet $output] ne "NULL"} {
    set output [db_name ${eco_prefix}net_[dict get $pins Q]]
  }
  [$inst findITerm Q] connect [odb::dbNet_create $block $output]
  add_cell $inst
  lappend new_registers [list $inst $pins $clock]
}

# copied cones
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [cell_name $name]]
  if {$inst eq "NULL"} {
    error "could not create [cell_name $name] of $master"
  }
  dict for {pin net} $pins {
    connect_pin [$inst findITerm $pin] $net
  }
  add_cell $inst
}
foreach entry $new_registers {
  lassign $entry inst pins
  dict for {pin net} $pins {
    if {$pin ni {Q CLK}} {
      connect_pin [$inst findITerm $pin] $net
    }
  }
}

# endpoints
set old_nets {}
foreach entry $eco_endpoints {
  if {[lindex $entry 0] eq "port"} {
    lassign $entry kind port net
    set bterm [$block findBTerm $port]
    set driver [driver_of [$bterm getNet]]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "output $port has no port buffer to take the new logic"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    lassign $entry kind inst pin net
    set iterm [[leaf_inst $inst] findITerm $pin]
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  connect_pin $iterm $net
}
puts "$stage: [llength $eco_registers] new registers, [llength $eco_cells] copied cells, [llength $eco_endpoints] endpoints rewired"

# removed registers
# Each one's place in its chain passes to the scan load behind it, through
# any repeaters there.
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set output [output_net $inst]
      if {$pin eq "SCD" || ($pin eq "D" && $master eq $::lockup_latch)
          || ($output ne "NULL" && [llength [$output getBTerms]] > 0 && [string match $::scan_out_port* [[lindex [$output getBTerms] 0] getName]])} {
        lappend found [list $iterm $inverted]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [list $output $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [list $output [expr {!$inverted}]]
      }
    }
  }
  return $found
}

set removed {}
set sweep {}
foreach name $eco_removed_registers {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "removed register $name is not in the database"
  }
  set chain_input [[$inst findITerm SCD] getNet]
  foreach load [scan_loads [[$inst findITerm Q] getNet]] {
    lassign $load iterm inverted
    if {$inverted} {
      puts "warning: the chain through $name inverts between it and [[$iterm getInst] getName]"
    }
    $iterm disconnect
    $iterm connect $chain_input
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "Q"} {
      lappend old_nets $net
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend sweep [$load getInst]
        }
      }
    } elseif {$pin ni {CLK SCE SCD}} {
      lappend old_nets $net
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}

# dead logic
# Only cells of the replaced cones go: the drivers behind the old endpoint
# nets and the loads of removed registers, as far as nothing else reads them.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [is_flop $inst] || [$inst isFixed]
      || [matches_any [$master getName] $::eco_kept_masters] || [matches_any [$inst getName] $::eco_kept_names]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && ([llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK")} {
      return 0
    }
  }
  return 1
}

proc is_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set old_net_names [lsort -unique [lmap net $old_nets {$net getName}]]
foreach net [lsort -unique $old_nets] {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lappend sweep [$driver getInst]
  }
}
set swept {}
while {[llength $sweep] > 0} {
  set inst [lindex $sweep 0]
  set sweep [lrange $sweep 1 end]
  if {[dict exists $swept $inst] || [is_new $inst] || ![removable $inst] || ![is_dead $inst]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  dict set swept $inst [$inst getName]
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend sweep [$driver getInst]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
set removed [concat $removed [dict values $swept]]
foreach name $old_net_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [driver_of $net] eq "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] > 0} {
    error "[$net getName] has no driver left but still has loads, such as [[[lindex [$net getITerms] 0] getInst] getName]"
  }
}
puts "$stage: [llength $eco_removed_registers] registers and [dict size $swept] dead cells removed"

# placement of the new cells
# Each new cell goes to the mean of the drivers of its inputs, updated in
# place, until the cones settle. A cone then stays beside the registers that
# it reads, and the one net where it meets logic of another unit crosses the
# die for repair to buffer. Taking the mean of every pin of each net spread
# the cells of a chain evenly between its ends, and a first run on the patch
# missed setup by 10 ns on a comparator strung along 2 mm.
set position {}
proc pin_position {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::position $inst]} {
    return [dict get $::position $inst]
  }
  return [centre $inst]
}
proc mean_position {inst fixed_only} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] > $::eco_spread_fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set new [is_new [$other getInst]]
      if {$other ne $iterm && [$other isOutputSignal] && !($fixed_only && $new) && (!$new || [dict exists $::position [$other getInst]])} {
        lassign [pin_position $other] px py
        incr x $px
        incr y $py
        incr count
      }
    }
  }
  return [expr {$count > 0 ? [list [expr {$x / $count}] [expr {$y / $count}] $count] : ""}]
}

# A new register that takes its data straight from another register is the
# far end of a crossing, registered beside its sink, so it starts at the mean
# of the registers that it feeds and stays there while the cones settle. At
# the mean of its driver the sequencer's copy of a counted run sat beside the
# input stage, and 881 copied paths started from it more than 1 mm from
# their ends.
proc receives_register {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$data getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [expr {[[$other getInst] findITerm CLK] ne "NULL"}]
    }
  }
  return 0
}
# Mean place of the registers and old cells that a register's output reaches
# through new logic: the loads' own places follow their drivers, so they give
# no anchor.
proc mean_of_sinks {inst} {
  set x 0
  set y 0
  set count 0
  set seen [dict create $inst 1]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {![$other isInputSignal] || [dict exists $seen $load]} {
          continue
        }
        dict set seen $load 1
        if {[is_new $load] && [$load findITerm CLK] eq "NULL"} {
          lappend queue $load
        } elseif {![is_new $load]} {
          lassign [centre $load] px py
          incr x $px
          incr y $py
          incr count
        }
      }
    }
  }
  return [expr {$count > 0 ? [list [expr {$x / $count}] [expr {$y / $count}]] : ""}]
}
set receivers {}
foreach entry $new_registers {
  set inst [lindex $entry 0]
  if {[receives_register $inst]} {
    lappend receivers $inst
  }
}

set die [$block getDieArea]
set middle [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach inst $added {
  set start [mean_position $inst 1]
  dict set position $inst [expr {$start eq "" ? $middle : [lrange $start 0 1]}]
}
set anchored {}
foreach inst $receivers {
  set sinks [mean_of_sinks $inst]
  if {$sinks ne ""} {
    dict set position $inst $sinks
    dict set anchored $inst 1
  }
}

# A new register is also drawn to the nearest leaf of its gate's tree, more
# strongly than to its logic, so that it lands inside its clock region.
set gate_leaves {}
set clock_points {}
foreach entry $new_registers {
  lassign $entry inst pins clock
  set gate_name [lindex $clock 0]
  if {![dict exists $gate_leaves $gate_name]} {
    set gate_net [[[$block findInst [db_name $gate_name]] findITerm [lindex $clock 1]] getNet]
    dict set gate_leaves $gate_name [lmap net [clock_leaves $gate_net 0] {net_source $net}]
  }
  dict set clock_points $inst [dict get $gate_leaves $gate_name]
}

for {set pass 0} {$pass < $eco_spread_passes} {incr pass} {
  foreach inst $added {
    if {[dict exists $anchored $inst]} {
      continue
    }
    set next [mean_position $inst 0]
    if {[dict exists $clock_points $inst] && [llength [dict get $clock_points $inst]] > 0} {
      set here [dict get $position $inst]
      set nearest [lindex [lsort -integer -index 2 [lmap point [dict get $clock_points $inst] {
        list {*}$point [distance $point $here]}]] 0]
      lassign [expr {$next eq "" ? [list 0 0 0] : $next}] x y count
      set pull [expr {max(1, $count) * $eco_clock_pull}]
      set next [list [expr {round(($x * $count + [lindex $nearest 0] * $pull) / double($count + $pull))}] \
        [expr {round(($y * $count + [lindex $nearest 1] * $pull) / double($count + $pull))}]]
    }
    if {$next ne ""} {
      dict set position $inst [lrange $next 0 1]
    }
  }
}
foreach inst $added {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# spreading
# Cones settle on top of each other where their logic meets, which the router
# cannot take. The global placer spreads the new cells from those places by
# wire length and density, with every old cell and the far ends of the
# crossings fixed. A first run spread them
# by bins of room alone, which routed but pushed cells of dense units hundreds
# of um away and missed setup by 7 ns. The placer's timing-driven mode is left
# off: its repair rewires old nets of the routed database.
set held {}
foreach inst [$block getInsts] {
  if {(![is_new $inst] || [dict exists $anchored $inst]) && [$inst isPlaced] && ![$inst isFixed]} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
global_placement -incremental -density $eco_place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set spread 0.0
foreach inst $added {
  set spread [expr {$spread + [distance [centre $inst] [dict get $position $inst]]}]
}
puts [format "%s: %d new cells spread by the global placer, %.1f um from their start on average" \
  $stage [llength $added] [microns [expr {$spread / max(1, [llength $added])}]]]
puts "$stage: [dict size $anchored] new registers take their data straight from a register and start among the registers that they feed"

# nearest copies of the leaf nets
# Repair has buffered many leaf nets. Each new load takes the copy whose
# driver is nearest to it, and an input port's own net only where the port
# has no buffer.
proc net_copies {net} {
  set copies [list $net]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [matches_any [[$inst getMaster] getName] $::eco_copy_buffers]
          && ![is_clock_repeater_net $net] && ![is_new $inst]} {
        set output [output_net $inst]
        if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
          lappend copies $output
          lappend nets $output
        }
      }
    }
  }
  set first [lindex $copies 0]
  if {[llength $copies] > 1 && [llength [$first getBTerms]] > 0} {
    set copies [lrange $copies 1 end]
  }
  return $copies
}

proc is_clock_repeater_net {net} {
  return [expr {[$net getSigType] eq "CLOCK" || [string match clock_* [$net getName]] || [string match clknet_* [$net getName]]}]
}

set copies_taken 0
set far_loads {}
foreach entry $leaf_loads {
  lassign $entry iterm root
  set here [centre [$iterm getInst]]
  set best $root
  set best_distance inf
  foreach copy [net_copies $root] {
    set gap [distance [net_source $copy] $here]
    if {$gap < $best_distance} {
      set best $copy
      set best_distance $gap
    }
  }
  if {$best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
    incr copies_taken
  }
  set driver [driver_of $best]
  if {$best_distance > [dbu $eco_isolation_distance] && ($driver eq "NULL" || ![is_new [$driver getInst]])} {
    dict lappend far_loads $best $iterm
  }
}
puts "$stage: [llength $leaf_loads] loads on leaf nets, $copies_taken of them moved to a buffered copy"

# A new load far from the driver of an existing net hangs on a buffer beside
# that driver, so the old paths through the net keep their timing.
set index 0
dict for {net loads} $far_loads {
  set name ${eco_prefix}isolation_$index
  set buffer [odb::dbInst_create $block [$db findMaster $eco_isolation_buffer] $name]
  set output [odb::dbNet_create $block ${eco_prefix}net_isolation_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [net_source $net] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  add_cell $buffer
  incr index
}
puts "$stage: $index buffers keep new loads off existing nets more than $eco_isolation_distance um away"

# clocks of the new registers
source [file join [file dirname [info script]] eco_clock.tcl]

# scan
# scan_en comes from the nearest leaf of its tree with room. The register
# goes into the chain ahead of the nearest scan flop of its clock domain,
# unless that flop is a synchronizer's second stage.
set enable_leaves {}
foreach net [$block getNets] {
  if {[string match scan_enable_0_* [$net getName]] && [llength [$net getITerms]] <= $scan_enable_fanout} {
    lappend enable_leaves $net
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![is_new $inst]} {
    lappend scan_flops $inst
  }
}

proc chain_source {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return ""
}

set unserved {}
foreach entry $new_registers {
  set inst [lindex $entry 0]
  set here [centre $inst]
  set best ""
  set best_distance inf
  foreach net $enable_leaves {
    if {[llength [$net getITerms]] > $scan_enable_fanout} {
      continue
    }
    set gap [distance [net_source $net] $here]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "" || $best_distance > [dbu $eco_clock_reach]} {
    lappend unserved [list [$inst findITerm SCE] {*}$here]
  } else {
    [$inst findITerm SCE] connect $best
  }
}

# The leaves of the scan enable tree are full, so registers out of reach of
# one with room get leaf buffers of their own, in groups of the tree's
# fanout along rows of the die, and the groups join the net of the tree
# with the most room, through as many levels as that needs.
proc enable_root {} {
  set best ""
  set best_room 0
  foreach net [[ord::get_db_block] getNets] {
    if {[string match scan_enable_* [$net getName]]} {
      set room [expr {$::scan_enable_fanout + 1 - [llength [$net getITerms]]}]
      if {$room > $best_room} {
        set best $net
        set best_room $room
      }
    }
  }
  return [list $best $best_room]
}
lassign [enable_root] enable_root_net enable_room
set nodes $unserved
set level 0
set enable_buffers 0
set band [dbu 200.0]
while {[llength $nodes] > $enable_room} {
  set nodes [lsort -command {apply {{a b} {
    set row_a [expr {[lindex $a 2] / $::band}]
    set row_b [expr {[lindex $b 2] / $::band}]
    if {$row_a != $row_b} {
      return [expr {$row_a - $row_b}]
    }
    set x_a [expr {$row_a % 2 ? -[lindex $a 1] : [lindex $a 1]}]
    set x_b [expr {$row_b % 2 ? -[lindex $b 1] : [lindex $b 1]}]
    return [expr {$x_a < $x_b ? -1 : ($x_a > $x_b ? 1 : 0)}]
  }}} $nodes]
  set next {}
  for {set first 0} {$first < [llength $nodes]} {incr first $scan_enable_fanout} {
    set group [lrange $nodes $first [expr {$first + $scan_enable_fanout - 1}]]
    set name ${eco_prefix}scan_enable_${level}_[expr {$first / $scan_enable_fanout}]
    set net [odb::dbNet_create $block ${eco_prefix}net_scan_enable_${level}_[expr {$first / $scan_enable_fanout}]]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] $name]
    set x 0
    set y 0
    foreach node $group {
      [lindex $node 0] connect $net
      incr x [lindex $node 1]
      incr y [lindex $node 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    add_cell $buffer
    incr enable_buffers
    lappend next [list [$buffer findITerm A] $x $y]
  }
  set nodes $next
  incr level
}
if {[llength $nodes] > 0} {
  if {$enable_root_net eq ""} {
    error "no net of the scan enable tree has room for a new branch"
  }
  foreach node $nodes {
    [lindex $node 0] connect $enable_root_net
  }
}
puts "$stage: [llength $unserved] new registers on $enable_buffers new scan enable buffers\
  ([expr {[llength $nodes] ? "from [$enable_root_net getName]" : "none"}])"

# Chain of each scan flop, traced from the scan inputs through repeaters and
# lockup latches
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] getName] eq $::lockup_latch)} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set chain_of {}
set chain_length {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  dict set chain_length $chain 0
  set next [next_in_chain [$bterm getNet]]
  while {[llength $next] == 1} {
    set inst [lindex $next 0]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      dict set chain_of $inst $chain
      dict incr chain_length $chain
    }
    set next [next_in_chain [[$inst findITerm Q] getNet]]
  }
}

# Each new register goes ahead of the nearest scan flop of its clock domain
# on a chain that is no more than a few flops longer than the shortest, so
# the chains stay even. Taking the nearest flop alone put 163 of the patch's
# registers on one chain.
foreach entry $new_registers {
  set inst [lindex $entry 0]
  set here [centre $inst]

  set domain [clock_source [$inst findITerm CLK]]
  set nearest [lsort -integer -index 1 [lmap flop $scan_flops {list $flop [distance [centre $flop] $here]}]]
  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
  set stitched 0
  foreach candidate $nearest {
    set flop [lindex $candidate 0]
    set input [$flop findITerm SCD]
    set chain_net [$input getNet]
    if {$chain_net eq "NULL" || [clock_source [$flop findITerm CLK]] ne $domain
        || [regexp $synchronizer_first_stage [chain_source $chain_net]]
        || ![dict exists $chain_of $flop]
        || [dict get $chain_length [dict get $chain_of $flop]] > $shortest + $eco_chain_slack} {
      continue
    }
    [$inst findITerm SCD] connect $chain_net
    $input disconnect
    $input connect [[$inst findITerm Q] getNet]
    set chain [dict get $chain_of $flop]
    dict set chain_of $inst $chain
    dict incr chain_length $chain
    puts "[$inst getName]: on $domain, in chain $chain ahead of [$flop getName]"
    set stitched 1
    break
  }
  if {!$stitched} {
    error "no scan flop on $domain to stitch [$inst getName] ahead of"
  }
}
puts "$stage: chains of [join [dict values $chain_length] { }] flops"

# copied paths that cross the die
source [file join [file dirname [info script]] eco_reach.tcl]

# Unchanged cells are locked while the new ones are legalized, clear of the
# 1.1 clock wires that the router will hold.
set blocked [place_clear_of_wires $added [base_clock_nets]]
puts "$stage: new cells legalized clear of $blocked Metal2 clock wires"
check_placement -verbose
check_supplies

# changes against the start
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation]} {
      incr moved
    }
  }
}
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    lappend changed_nets $name
  }
}
foreach name [dict keys $pins_before] {
  if {[$block findNet $name] eq "NULL"} {
    lappend changed_nets $name
  }
}
set channel [open [stage_file $stage nets] w]
puts $channel [join [lsort $changed_nets] \n]
close $channel

# The release 1.1 cells that stay, for the timing rounds and the frozen table
set channel [open [stage_file $stage base] w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    puts $channel [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
close $channel

set summary [list "$stage against [file tail $::env(ECO_START)]" \
  [format "  %-16s %6d" "cells added" [llength $added]] \
  [format "  %-16s %6d" "cells removed" [llength $removed]] \
  [format "  %-16s %6d" "cells resized" $resized] \
  [format "  %-16s %6d" "cells moved" $moved] \
  [format "  %-16s %6d" "nets changed" [llength $changed_nets]]]
set channel [open [stage_file $stage rpt] w]
puts $channel [join $summary \n]
puts $channel "\nadded"
foreach inst $added {
  puts $channel "  [$inst getName] [[$inst getMaster] getName]"
}
puts $channel "removed"
foreach name $removed {
  puts $channel "  $name"
}
close $channel
puts [join $summary \n]
if {$moved > 0 || $resized > 0} {
  error "$moved cells of the start moved and $resized were resized"
}

save_stage $stage
