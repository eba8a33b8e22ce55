# Clock leaves of the new registers, sourced by the patch stage once the new
# cells are placed

# clocks of the new registers
# Each new register hangs on the nearest leaf net of its gate's tree that has
# room. Where that is out of reach, a copy of the nearest leaf's buffer on the
# same parent net drives it, so that its clock arrives with its neighbours'.
proc net_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc nearest {nets here} {
  set best ""
  set best_distance inf
  foreach net $nets {
    set gap [distance [net_source $net] $here]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return [list $best $best_distance]
}

set clock_buffers 0
foreach entry $new_registers {
  lassign $entry inst pins clock
  lassign $clock gate_name gate_pin
  set gate_net [[[$block findInst [db_name $gate_name]] findITerm $gate_pin] getNet]
  set here [centre $inst]
  lassign [nearest [clock_leaves $gate_net] $here] best best_distance
  if {$best_distance > [dbu $eco_clock_reach]} {
    set leaf [lindex [nearest [clock_leaves $gate_net 0] $here] 0]
    set driver [expr {$leaf eq "" ? "NULL" : [driver_of $leaf]}]
    set leaf_buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    # The new leaf hangs on the leaf's parent net, or higher up the same
    # branch where the parent is full, but never above the region's gate.
    # Inverting repeaters climbed over must pair up, so that the copy of the
    # leaf's cell gives the leaf's own clock edge.
    set parent [expr {$leaf_buffer ne "NULL" && [is_clock_repeater $leaf_buffer] ? [[clock_input $leaf_buffer] getNet] : "NULL"}]
    set inversions 0
    set levels 0
    while {$parent ne "NULL" && $parent ne $gate_net
           && ([net_loads $parent] >= $clock_fanout || [$parent isDoNotTouch] || $inversions % 2)} {
      # A new load high up the tree lengthens a trunk net: climbing to the
      # root delayed all five gates by 0.6 to 0.7 ns in run 018.
      if {[incr levels] > $eco_clock_climb} {
        set parent "NULL"
        break
      }
      set up [driver_of $parent]
      if {$up eq "NULL" || ![is_clock_repeater [$up getInst]]} {
        set parent "NULL"
        break
      }
      if {[string match *inv* [[[$up getInst] getMaster] getName]]} {
        incr inversions
      }
      set parent [[clock_input [$up getInst]] getNet]
    }
    if {$parent ne "NULL" && [net_loads $parent] < $clock_fanout && ![$parent isDoNotTouch] && $inversions % 2 == 0} {
      set name ${eco_prefix}clock_$clock_buffers
      set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
      set best [odb::dbNet_create $block ${eco_prefix}net_clock_$clock_buffers]
      $best setSigType CLOCK
      [clock_input $buffer] connect $parent
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $best
        }
      }
      lassign $here x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      add_cell $buffer
      set best_distance 0
      incr clock_buffers
    }
  }
  if {$best eq ""} {
    error "no leaf of the tree below $gate_name has room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  puts [format "%s: clock from %s, %.1f um away" [$inst getName] [$best getName] [microns $best_distance]]
}
puts "$stage: $clock_buffers new leaf buffers in the clock trees"
