source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] trunk_plan.tcl]

read_libraries
load_stage 6_detail_place
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

proc place_centred {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name input point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  place_centred $inst $point
  return $inst
}

# Cells between a gate's enable pin and the registers that feed it, within
# a few levels. Of the registers only the enable copies go along.
proc enable_cone {gate} {
  set cone {}
  set nets [list [list [[$gate findITerm GATE] getNet] 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst in $cone} {
        continue
      }
      if {[is_flop $inst]} {
        if {[string match $::enable_copy_pattern [$inst getName]]} {
          lappend cone $inst
        }
      } elseif {$depth < $::enable_cone_depth} {
        lappend cone $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [list [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $cone
}

proc clock_arrival {iterm} {
  return [get_property [timing_pin $iterm] arrival_max_rise]
}

# clk_core as synthesis left it
set core_mux [clock_mux $core_clock]
set root_net [output_net $core_mux]
lassign [clock_tree_pins $root_net] ungated gate_pins repeaters
foreach inst $repeaters {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm [concat $ungated $gate_pins] {
  $iterm disconnect
}
set gates {}
foreach iterm $gate_pins {
  dict set gates [lindex [split [[$iterm getInst] getName] .] 0] [$iterm getInst]
}
if {[lsort [dict keys $gates]] ne [lsort [dict keys $trunk_gates]]} {
  error "gates on $core_clock are [dict keys $gates], the plan has [dict keys $trunk_gates]"
}
puts "$core_clock: [llength $ungated] ungated pins, [dict size $gates] gates, [llength $repeaters] repeaters removed"

# root, gates and enable cones
# The test mux is too weak for the trunk, so a buffer beside it drives the
# branches and the root tap.
set root $trunk_root
place_centred $core_mux $root
set root_net [output_net [new_buffer $trunk_buffer clock_root $root_net $root]]
dict for {name gate} $gates {
  set tap [dict get $trunk_gates $name tap]
  place_centred $gate $tap
  set cone [enable_cone $gate]
  foreach inst $cone {
    place_centred $inst $tap
  }
  set copies [llength [lsearch -all -glob [lmap inst $cone {$inst getName}] $enable_copy_pattern]]
  puts "$name at $tap with [llength $cone] enable cells, $copies of them enable copies"
}

# trunk
# Buffers go at even steps along each branch, with one on every corner and
# tap of the plan, so that each tap has a driver of its own.
set tap_nets [dict create $root $root_net]
dict for {branch path} $trunk_branches {
  if {[lindex $path 0] ne $root} {
    error "trunk branch $branch does not start at the root"
  }
  set net $root_net
  set count 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set steps [expr {max(1, int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / $trunk_buffer_spacing)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set point [list [expr {$x1 + ($x2 - $x1) * $step / double($steps)}] [expr {$y1 + ($y2 - $y1) * $step / double($steps)}]]
      set buffer [new_buffer $trunk_buffer clock_trunk_${branch}_$count $net $point]
      set net [output_net $buffer]
      incr count
    }
    dict set tap_nets $to $net
  }
  puts "trunk branch $branch: $count buffers"
}

# Ungated pins hang on a buffer at the nearest tap.
set ungated_nets {}
dict for {name gate} $gates {
  set tap [dict get $trunk_gates $name tap]
  if {![dict exists $tap_nets $tap]} {
    error "tap of $name at $tap is not on the trunk"
  }
  [$gate findITerm CLK] connect [dict get $tap_nets $tap]
  set buffer [new_buffer $trunk_buffer clock_ungated_$name [dict get $tap_nets $tap] $tap]
  dict set ungated_nets $name [output_net $buffer]
}
set ungated_count {}
foreach iterm $ungated {
  set box [[$iterm getInst] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest ""
  set best inf
  dict for {name gate} $gates {
    lassign [dict get $trunk_gates $name tap] tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $name
    }
  }
  $iterm connect [dict get $ungated_nets $nearest]
  dict incr ungated_count $nearest
}
puts "ungated pins by tap: $ungated_count"

detailed_placement

# Padding in front of each gate brings its arrival up to the plan.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
dict for {name gate} $gates {
  set plan [dict get $trunk_gates $name arrival]
  set pin [$gate findITerm CLK]
  set tap [dict get $trunk_gates $name tap]
  set pads 0
  while {[clock_arrival $pin] < $plan - $trunk_pad_window} {
    set pad clock_pad_${name}_$pads
    insert_buffer -buffer_cell $trunk_pad_buffer -load_pins [timing_pin $pin] -location $tap -buffer_name $pad -net_name $pad
    estimate_parasitics -placement
    incr pads
  }
  set arrival [clock_arrival $pin]
  puts [format "%s arrives at %.3f ns behind %d pads, plan %.2f ns" $name $arrival $pads $plan]
  if {$arrival > $plan + $trunk_arrival_tolerance} {
    error "the trunk reaches $name [format %.3f [expr {$arrival - $plan}]] ns after the plan"
  }
}
detailed_placement

# tree tops below the gates
# Each gate drives a buffer at its tap, and that buffer one buffer for each
# cluster of the region's clock pins. An SRAM's capture flops form a cluster
# of their own, and the SRAM's clock pin joins that cluster's tree once it is
# built, so that the two sides of its read path hang on one subtree. The rest
# of the region is cut by location into as many clusters as the fanout
# leaves, each of at most region_cluster_size pins.
proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [microns [expr {round($x / $count)}]] [microns [expr {round($y / $count)}]]]
}

# Halves along the longer side of the bounding box, in proportion to the
# number of clusters that each half will hold
proc split_by_location {iterms size} {
  set count [llength $iterms]
  set parts [expr {int(ceil(double($count) / $size))}]
  if {$parts <= 1} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list [$box xMin] [$box yMin] $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first_parts [expr {$parts / 2}]
  set cut [expr {round(double($count) * $first_parts / $parts)}]
  set first [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 2}]
  set second [lmap point [lrange $points $cut end] {lindex $point 2}]
  return [concat [split_by_location $first $size] [split_by_location $second $size]]
}

set cluster_nets {}
set sram_clusters {}
set sram_pins {}
dict for {name gate} $gates {
  set gate_net [output_net $gate]
  set sinks [lindex [clock_tree_pins $gate_net] 0]
  set free [dict create]
  foreach iterm $sinks {
    dict set free $iterm 1
  }

  set clusters {}
  foreach iterm $sinks {
    set macro [$iterm getInst]
    if {[[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    set captures {}
    foreach flop [capture_flops $macro] {
      set clock [$flop findITerm CLK]
      if {[dict exists $free $clock]} {
        lappend captures $clock
        dict unset free $clock
      }
    }
    if {[llength $captures] > 0} {
      dict unset free $iterm
      lappend clusters $captures
      dict set sram_pins $iterm $captures
    }
  }
  # The free pins take every place in the fanout that the SRAM clusters leave,
  # so each cluster, and its subtree, is as small as the gate allows.
  set places [expr {$clock_fanout - [llength $clusters]}]
  set size [expr {$places > 0 ? int(ceil(double([dict size $free]) / $places)) : [dict size $free]}]
  if {$size > $region_cluster_size} {
    error "$name needs clusters of $size pins, more than $region_cluster_size"
  }
  set clusters [concat $clusters [split_by_location [dict keys $free] [expr {max($size, 1)}]]]
  if {[llength $clusters] > $clock_fanout} {
    error "$name needs [llength $clusters] clusters, more than the fanout of $clock_fanout"
  }

  foreach iterm $sinks {
    $iterm disconnect
  }
  set tap [dict get $trunk_gates $name tap]
  set region_net [output_net [new_buffer $clock_region_buffer clock_region_$name $gate_net $tap]]
  set index 0
  set sizes {}
  foreach members $clusters {
    set point [centroid $members]
    set buffer [new_buffer $clock_cluster_buffer clock_cluster_${name}_$index $region_net $point]
    set net [output_net $buffer]
    foreach iterm $members {
      $iterm connect $net
    }
    foreach sram [dict keys $sram_pins] {
      if {[dict get $sram_pins $sram] eq $members} {
        dict set sram_clusters $sram $net
      }
    }
    lappend cluster_nets $net
    lappend sizes [llength $members]
    incr index
  }
  puts "$name: [llength $sinks] clock pins in clusters of $sizes"
}
detailed_placement

# trees below the clusters, on the ungated branch and on clk_reg
set tree_nets [concat [dict values $ungated_nets] $cluster_nets]
lappend tree_nets [output_net [clock_mux $register_clock]]
# The tool layer may add options of its own tree builder, such as a bound
# on skew.
set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : {}}]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -sink_clustering_size $clock_fanout {*}$tree_options
report_cts -out_file [stage_file 7_clock_tree cts.rpt]

# The tree builder leaves a small cluster unbuffered, beyond the fanout
# limit, so such a net gets a buffer for each group of pins by location.
foreach net [concat [dict values $ungated_nets] $cluster_nets] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $clock_fanout} {
    continue
  }
  set index 0
  foreach group [split_by_location $loads $clock_fanout] {
    set name clock_leaf_[$net getName]_$index
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [lmap iterm $group {timing_pin $iterm}] \
      -location [centroid $group] -buffer_name $name -net_name $name
    incr index
  }
  puts "[$net getName]: [llength $loads] pins split over $index buffers"
}

# SRAM clock pins
# Each SRAM clock pin joins the net nearest to it, among the deepest nets of
# its capture flops' tree that have room within the fanout limit. The tree
# builder would hang it on the cluster's root, beside the full top level.
dict for {iterm root} $sram_clusters {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  set nets [list [list $root 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    set loads 0
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      } elseif {[$load isInputSignal]} {
        incr loads
        if {[is_clock_repeater [$load getInst]]} {
          lappend nets [list [output_net [$load getInst]] [expr {$depth + 1}]]
        }
      }
    }
    if {$loads < $clock_fanout} {
      lassign [centroid [list [$driver findITerm X]]] x y
      lappend candidates [list $net $depth [expr {abs([dbu $x] - $pin_x) + abs([dbu $y] - $pin_y)}]]
    }
  }
  if {[llength $candidates] == 0} {
    error "no net of the tree of [[$iterm getInst] getName] has room for its clock pin"
  }
  set deepest [lindex [lsort -integer -decreasing -index 1 $candidates] 0 1]
  foreach candidate [lsort -integer -index 2 $candidates] {
    if {[lindex $candidate 1] == $deepest} {
      set net [lindex $candidate 0]
      break
    }
  }
  $iterm connect $net
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$net getName], level $deepest of its tree"
}

# balance
# Subtrees whose earliest flop leads the latest pin of clk_core by more than
# the aim are delayed as a whole at their root. SRAM clock pins are left out
# here and follow their capture flops below.
estimate_parasitics -placement
set subtrees [concat [dict values $ungated_nets] $cluster_nets]
set latest 0.0
foreach root $subtrees {
  set pins {}
  foreach iterm [lindex [clock_tree_pins $root] 0] {
    if {![dict exists $sram_pins $iterm]} {
      lappend pins [timing_pin $iterm]
    }
  }
  dict set subtree_pins $root $pins
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
}
# In the shift mode clk_scan drives both trees, and the clk_reg registers
# feed clk_core registers, so the clk_reg tree is brought up to clk_core too.
set register_root [output_net [clock_mux $register_clock]]
lappend subtrees $register_root
dict set subtree_pins $register_root [lmap iterm [lindex [clock_tree_pins $register_root] 0] {timing_pin $iterm}]
foreach root $subtrees {
  set name [$root getName]
  # Pads go in front of the buffer that drives the subtree, so that each
  # one drives a single input.
  set driver ""
  set pad_pins {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend pad_pins [timing_pin $iterm]
    }
  }
  if {[is_clock_repeater [$driver getInst]]} {
    set pad_pins [list [timing_pin [[$driver getInst] findITerm A]]]
  }
  set pads 0
  while {1} {
    set arrivals [lmap pin [dict get $subtree_pins $root] {get_property $pin arrival_max_rise}]
    if {[tcl::mathfunc::min {*}$arrivals] >= $latest - $clock_skew_aim || [tcl::mathfunc::max {*}$arrivals] > $latest} {
      break
    }
    set pad clock_balance_${name}_$pads
    insert_buffer -buffer_cell $trunk_pad_buffer -load_pins $pad_pins -location [centroid [list $driver]] \
      -buffer_name $pad -net_name $pad
    estimate_parasitics -placement
    incr pads
  }
  puts [format "%s: %d pins from %.3f to %.3f ns behind %d pads" $name [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $pads]
}

# SRAM clocks
# An SRAM's clock may lead its capture flops by up to sram_clock_lead, which
# the read path needs, and is padded where the tree leaves it further ahead.
dict for {iterm captures} $sram_pins {
  set pin [timing_pin $iterm]
  set capture [tcl::mathfunc::min {*}[lmap clock $captures {get_property [timing_pin $clock] arrival_max_rise}]]
  set pads 0
  while {[get_property $pin arrival_max_rise] < $capture - $sram_clock_lead} {
    set pad clock_lead_[regsub -all {\W} [[$iterm getInst] getName] _]_[[$iterm getMTerm] getName]_$pads
    insert_buffer -buffer_cell $trunk_pad_buffer -load_pins $pin -location [centroid [list $iterm]] \
      -buffer_name $pad -net_name $pad
    estimate_parasitics -placement
    incr pads
  }
  puts [format "%s: clock at %.3f ns behind %d pads, its %d capture flops from %.3f ns" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] $pads [llength $captures] $capture]
}
detailed_placement
protect_clock_trunk

# timing repair
# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again.
load_constraints
estimate_parasitics -placement
repair_timing -setup
hold_margin_on_srams
repair_timing -hold
buffer_bare_inputs

detailed_placement
check_placement -verbose
check_supplies
report_placement 7_clock_tree
report_timing_summary 7_clock_tree
report_clock_tree 7_clock_tree
save_stage 7_clock_tree
