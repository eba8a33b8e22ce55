# Clock pins of the new registers, sourced by the patch stage once the new
# cells are placed
#
# A new register joins a leaf of the 1.1 tree only where the timer shows that
# no sink already on that leaf moves by more than eco_clock_join_shift. The
# rest get a branch of their own on their region's top net (the output of the
# buffer below the gate, or of an ungated buffer at a tap), padded at the tap
# to the region's leaf arrival. No trunk net and no gate input gets a load.
source $::flow_dir/trunk_plan.tcl

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc slow_arrival {iterm} {
  return [get_property [timing_pin $iterm] arrival_max_rise]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc input_capacitance {master} {
  set cell [lindex [get_lib_cells $master] 0]
  return [get_property [lindex [get_lib_pins -of_objects $cell -filter "direction == input"] 0] capacitance]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc new_clock_cell {master name input point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${::eco_prefix}net_[string range $name [string length $::eco_prefix] end]]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lassign $point x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  add_cell $inst
  return $inst
}

# Points {x y item} in halves along the longer side, until each group holds
# at most size points within a box of at most span (half perimeter). The
# count of each half follows the groups of at most size that it will hold.
proc split_points {points size span} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $points]
  }
  set parts [expr {max(2, int(ceil(double($count) / $size)))}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {max(1, round(double($count) * ($parts / 2) / $parts))}]
  return [concat [split_points [lrange $points 0 [expr {$cut - 1}]] $size $span] \
    [split_points [lrange $points $cut end] $size $span]]
}

proc point_centre {points} {
  set count [llength $points]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))}]
  return [list $x $y]
}

# Clock pins below a top net that the 1.1 tree already had, flops only
proc old_flop_pins {net} {
  set pins {}
  foreach iterm [lindex [clock_tree_pins $net] 0] {
    if {![is_new [$iterm getInst]] && [is_flop [$iterm getInst]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The stage read the constraints with ideal clocks, as before the tree was
# built, and the arrivals below need the tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# top nets
# Each gate's region buffer, and the ungated buffers at the taps whose trees
# leave room for a new branch between their top net and their leaves. Where
# the tap's own ungated flops hang on the top net itself, there is none.
set branch_roots {}
set ungated_roots {}
dict for {gate plan} $trunk_gates {
  foreach kind {region ungated} {
    set buffer [$block findInst clock_${kind}_$gate]
    if {$buffer eq "NULL"} {
      error "no clock_${kind}_$gate in the 1.1 tree"
    }
    set net [output_net $buffer]
    set top_arrival [slow_arrival [$buffer findITerm X]]
    set target [mean [lmap iterm [old_flop_pins $net] {slow_arrival $iterm}]]
    dict set branch_roots $net [list ${kind}_$gate $buffer $target]
    puts [format "%s: top net at %.3f ns, 1.1 flops at %.3f ns on average" [$net getName] $top_arrival $target]
    if {$kind eq "ungated" && $target - $top_arrival >= $eco_clock_branch_delay_min} {
      lappend ungated_roots $net
    }
  }
}

# A new register's top net: its gate's region buffer, or the ungated top net
# that leaves the most time before its 1.1 flops, less eco_clock_stage_delay
# for every eco_clock_repeater_spacing of distance. The nearest one alone
# put five sequencer registers 550 um east of the register tap at 2.72 ns.
proc top_net {inst gate_name} {
  set gate [lindex [split $gate_name .] 0]
  if {[dict exists $::trunk_gates $gate]} {
    return [output_net [[ord::get_db_block] findInst clock_region_$gate]]
  }
  set here [centre $inst]
  set best ""
  set best_time -inf
  foreach net $::ungated_roots {
    lassign [dict get $::branch_roots $net] name buffer target
    set time [expr {$target - [slow_arrival [$buffer findITerm X]]
      - $::eco_clock_stage_delay * [distance [centre $buffer] $here] / double([dbu $::eco_clock_repeater_spacing])}]
    if {$time > $best_time} {
      set best $net
      set best_time $time
    }
  }
  if {$best eq ""} {
    error "no ungated top net has room for a branch to [$inst getName]"
  }
  return $best
}

# joins to 1.1 leaves
# Each register first takes the nearest leaf of its own tree with room within
# eco_clock_join_reach. The timer then compares each such leaf's 1.1 sinks with
# their arrival before, and the farthest new register leaves any leaf whose
# sinks moved by more than eco_clock_join_shift, until none does.
set joins {}
set room {}
set tree_leaves {}
foreach entry $new_registers {
  lassign $entry inst pins clock
  lassign $clock gate_name gate_pin
  set gate_net [[[$block findInst [db_name $gate_name]] findITerm $gate_pin] getNet]
  if {![dict exists $tree_leaves $gate_net]} {
    dict set tree_leaves $gate_net [clock_leaves $gate_net]
  }
  set here [centre $inst]
  set best ""
  set best_distance inf
  foreach net [dict get $tree_leaves $gate_net] {
    if {![dict exists $room $net]} {
      dict set room $net [expr {$clock_fanout - [llength [input_loads $net]]}]
    }
    set gap [distance [net_source $net] $here]
    if {[dict get $room $net] > 0 && $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best ne "" && $best_distance <= [dbu $eco_clock_join_reach]} {
    dict lappend joins $best [list $inst $best_distance]
    dict incr room $best -1
  }
}

set before {}
dict for {net members} $joins {
  foreach iterm [input_loads $net] {
    dict set before $iterm [slow_arrival $iterm]
  }
  foreach member $members {
    [[lindex $member 0] findITerm CLK] connect $net
  }
}
set refused 0
while {1} {
  estimate_parasitics -placement
  set worse {}
  dict for {net members} $joins {
    set shift 0.0
    foreach iterm [input_loads $net] {
      if {[dict exists $before $iterm]} {
        set shift [expr {max($shift, abs([slow_arrival $iterm] - [dict get $before $iterm]))}]
      }
    }
    if {$shift > $eco_clock_join_shift && [llength $members] > 0} {
      set members [lsort -integer -index 1 $members]
      [[lindex $members end 0] findITerm CLK] disconnect
      dict set joins $net [lrange $members 0 end-1]
      incr refused
      lappend worse $net
    }
  }
  if {[llength $worse] == 0} {
    break
  }
}
set joined {}
set worst_shift 0.0
dict for {net members} $joins {
  foreach member $members {
    lassign $member inst gap
    dict set joined $inst $net
    puts [format "%s: clock from 1.1 leaf %s, %.1f um away" [$inst getName] [$net getName] [microns $gap]]
  }
  foreach iterm [input_loads $net] {
    if {[dict exists $before $iterm]} {
      set worst_shift [expr {max($worst_shift, abs([slow_arrival $iterm] - [dict get $before $iterm]))}]
    }
  }
}
puts [format "%s: %d new registers on 1.1 leaves, %d refused, 1.1 sinks on those leaves moved by %.1f ps at most" \
  $stage [dict size $joined] $refused [expr {1000.0 * $worst_shift}]]

# new branches
# The others are grouped by top net into leaves of at most clock_fanout
# registers, and the leaves into groups of at most clock_fanout. Each group
# of leaves has a chain of its own from the tap, with a repeater every
# eco_clock_repeater_spacing, ending in a buffer at the group's centre. A
# group within that spacing of the tap is driven straight from the top
# buffer, since at the register tap a fourth stage made the branch later
# than the 1.1 flops.
set branches {}
foreach entry $new_registers {
  lassign $entry inst pins clock
  if {![dict exists $joined $inst]} {
    lassign [centre $inst] x y
    dict lappend branches [top_net $inst [lindex $clock 0]] [list $x $y [$inst findITerm CLK]]
  }
}

set chains {}
set clock_buffers 0
dict for {top points} $branches {
  lassign [dict get $branch_roots $top] name root_buffer target

  # A top net with no room under the fanout limit takes the branch one level
  # down, on the net of the 1.1 buffer below it with the most room. The pilot
  # region's top net drove 9 loads otherwise, against sign-off's limit of 8.
  while {[llength [input_loads $top]] >= $clock_fanout} {
    set best ""
    set best_room 0
    foreach iterm [input_loads $top] {
      set inst [$iterm getInst]
      if {![is_clock_repeater $inst]} {
        continue
      }
      set child [output_net $inst]
      set room [expr {$clock_fanout - [llength [input_loads $child]]}]
      if {$best eq "" || $room > $best_room} {
        set best $child
        set best_room $room
        set best_buffer $inst
      }
    }
    if {$best eq ""} {
      error "[$top getName] is full and drives no clock buffer to take the branch of $name"
    }
    puts "$name: [$top getName] is full, so the branch starts on [$best getName]"
    set top $best
    set root_buffer $best_buffer
  }
  set tap [centre $root_buffer]
  # The top nets below the gates are kept from repair, so the flag is lifted
  # for the one new load.
  set old_loads [input_loads $top]
  set protected [$top isDoNotTouch]
  $top setDoNotTouch 0
  set head [new_clock_cell $eco_clock_top_reference ${eco_prefix}clock_${name}_top $top $tap]
  $top setDoNotTouch $protected
  incr clock_buffers

  # Where the region's 1.1 flops leave eco_clock_head_room after the top net,
  # the top buffer is the weakest of eco_clock_top_buffers, because every fF
  # on the top net moves the whole region. Elsewhere it is the strongest whose
  # input moves the 1.1 buffers on the top net by no more than
  # eco_clock_top_shift. The estimate's Steiner tree changes shape with any
  # new pin, which moved the pilot region's balance pads by up to 41 ps for a
  # buf_2, so each candidate is compared with a delay cell of small input on
  # the same spot, and the difference scaled to the candidate's whole input
  # capacitance.
  if {$target - [slow_arrival [$root_buffer findITerm X]] >= $eco_clock_head_room} {
    set master [lindex $eco_clock_top_buffers end]
    $head swapMaster [$db findMaster $master]
    set effect [format "%.1f fF" [expr {1000.0 * [input_capacitance $master]}]]
  } else {
    estimate_parasitics -placement
    set reference [lmap iterm $old_loads {slow_arrival [output_iterm [$iterm getInst]]}]
    set reference_capacitance [input_capacitance $eco_clock_top_reference]
    foreach master $eco_clock_top_buffers {
      $head swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set moved [tcl::mathfunc::max {*}[lmap iterm $old_loads arrival $reference {
        expr {abs([slow_arrival [output_iterm [$iterm getInst]]] - $arrival)}}]]
      set capacitance [input_capacitance $master]
      set shift [expr {$moved * $capacitance / ($capacitance - $reference_capacitance)}]
      if {$shift <= $eco_clock_top_shift} {
        break
      }
    }
    if {$shift > $eco_clock_top_shift} {
      error [format "%s: the weakest top buffer moves the 1.1 buffers on %s by %.1f ps" $name [$top getName] [expr {1000.0 * $shift}]]
    }
    set effect [format "%.1f ps" [expr {1000.0 * $shift}]]
  }
  set head_net [output_net $head]
  # A weak top buffer drives one branch buffer beside it.
  if {$master ne $eco_clock_branch_buffer} {
    set head [new_clock_cell $eco_clock_branch_buffer ${eco_prefix}clock_${name}_head $head_net $tap]
    incr clock_buffers
    set head_net [output_net $head]
  }

  set leaves {}
  set index 0
  foreach group [split_points $points $clock_fanout [dbu $eco_clock_leaf_span]] {
    set point [point_centre $group]
    lappend leaves [list {*}$point [list $index $group]]
    incr index
  }
  # A wider box is allowed where the top buffer would need more than
  # clock_fanout chains.
  set span [dbu $eco_clock_group_span]
  while {[llength [set groups [split_points $leaves $clock_fanout $span]]] > $clock_fanout} {
    set span [expr {$span * 3 / 2}]
  }
  set chain 0
  foreach group $groups {
    set end [point_centre $group]
    set steps [expr {max(1, int(ceil(double([distance $tap $end]) / [dbu $eco_clock_repeater_spacing])))}]
    lassign $tap x1 y1
    lassign $end x2 y2
    set net $head_net
    set first ""
    # A chain to a single leaf ends in that leaf's buffer.
    set repeaters [expr {[llength $group] == 1 ? $steps - 1 : $steps}]
    for {set step 1} {$step <= $repeaters} {incr step} {
      set point [list [expr {round($x1 + ($x2 - $x1) * $step / double($steps))}] [expr {round($y1 + ($y2 - $y1) * $step / double($steps))}]]
      set buffer [new_clock_cell $eco_clock_branch_buffer ${eco_prefix}clock_${name}_${chain}_$step $net $point]
      if {$first eq ""} {
        set first $buffer
      }
      set net [output_net $buffer]
      incr clock_buffers
    }
    set sinks {}
    foreach leaf $group {
      lassign $leaf x y content
      lassign $content leaf_index members
      set buffer [new_clock_cell $eco_clock_leaf_buffer ${eco_prefix}clock_${name}_leaf_$leaf_index $net [list $x $y]]
      if {$first eq ""} {
        set first $buffer
      }
      incr clock_buffers
      foreach member $members {
        [lindex $member 2] connect [output_net $buffer]
        lappend sinks [lindex $member 2]
      }
    }
    lappend chains [list $name $chain $first $sinks $target]
    incr chain
  }
  puts [format "%s: %d new registers on %d new leaves in %d chains, a %s on %s (%s)" \
    $name [llength $points] [llength $leaves] $chain $master [$top getName] $effect]
}

# padding
# Each chain is padded in front of its first repeater until its earliest
# register is within eco_clock_pad_window of the region's 1.1 flops. Each
# time the longest pad that does not overshoot is taken, or the shortest if
# it overshoots by less than the chain was early, since pads far from the
# tap drive a repeater of the chain and are slower than at a tap.
set pads 0
foreach entry $chains {
  lassign $entry name chain first sinks target
  estimate_parasitics -placement
  set count 0
  set masters $eco_clock_pads
  while {[llength $masters] > 0} {
    set early [tcl::mathfunc::min {*}[lmap iterm $sinks {slow_arrival $iterm}]]
    if {$early >= $target - $eco_clock_pad_window} {
      break
    }
    set input [$first findITerm A]
    set source [$input getNet]
    set pad [new_clock_cell [lindex $masters 0] ${eco_prefix}clock_${name}_${chain}_pad_$count $source [centre $first]]
    $input disconnect
    $input connect [output_net $pad]
    estimate_parasitics -placement
    set padded [tcl::mathfunc::min {*}[lmap iterm $sinks {slow_arrival $iterm}]]
    if {$padded > $target + $eco_clock_pad_window
        && ([llength $masters] > 1 || abs($padded - $target) >= abs($early - $target))} {
      set net [output_net $pad]
      $input disconnect
      $input connect $source
      set ::new_cells [dict remove $::new_cells $pad]
      set ::added [lsearch -all -inline -not -exact $::added $pad]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $net
      set masters [lrange $masters 1 end]
      continue
    }
    set first $pad
    incr count
  }
  incr pads $count
  set arrivals [lmap iterm $sinks {slow_arrival $iterm}]
  set slews [lmap iterm $sinks {get_property [timing_pin $iterm] slew_max_rise}]
  puts [format "%s chain %d: %d registers from %.3f to %.3f ns behind %d pads, 1.1 flops at %.3f ns, clock slew %.3f ns at most" \
    $name $chain [llength $sinks] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $count $target \
    [tcl::mathfunc::max {*}$slews]]
}
puts "$stage: $clock_buffers new clock buffers and $pads pads in [llength $chains] chains"
