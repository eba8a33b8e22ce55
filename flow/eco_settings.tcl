# functional ECO
set eco_prefix eco1_

# Copies of a leaf net are taken through these buffers only. Delay cells are
# left out, because their outputs are late on purpose.
set eco_copy_buffers {sg13g2_buf_*}

# Nets with more pins than this (resets, wide selects) do not pull the new
# cells while they are spread, or every cone would land at the die centre.
set eco_spread_fanout 16
set eco_spread_passes 40
# Target density of the global placer while it spreads the new cells, old
# cells included
set eco_place_density 0.7

# A new register is drawn this many times as strongly to the nearest leaf of
# its clock tree as to its logic.
set eco_clock_pull 2.0
# A new register may join a 1.1 leaf with room within this reach (um), and a
# scan enable leaf likewise.
set eco_clock_reach 60.0
# A join stands only if no 1.1 sink on the leaf moves by more than this (ns,
# slow corner, estimated wires). The leaf is routed again, and a join that
# the estimate put at 8 ps moved its sinks by 19 ps after routing.
set eco_clock_join_shift 0.004

# New branches: a top buffer beside the region's top buffer, on its top net,
# a chain of repeaters from the tap to each group of new leaves, and the leaf
# buffers. Leaves hold at most clock_fanout registers within
# eco_clock_leaf_span (um, half perimeter), and each chain's group of leaves
# lies within eco_clock_group_span. With the 1.1 tree's buf_4 leaves and
# buf_8 repeaters, the branch of 192 sequencer registers at the register tap
# took 0.63 ns against the 0.53 ns that its 1.1 flops leave.
set eco_clock_branch_buffer sg13g2_buf_16
set eco_clock_leaf_buffer sg13g2_buf_8
set eco_clock_repeater_spacing 600.0
set eco_clock_leaf_span 80.0
set eco_clock_group_span 300.0
# The top buffer is the strongest of the list, strongest first, whose input
# moves the 1.1 buffers on the top net by at most eco_clock_top_shift (ns),
# measured against the reference cell on the same spot. A region with
# eco_clock_head_room (ns) between its top net and its 1.1 flops takes the
# weakest, and a branch buffer behind it. The buf_16 on the register
# region's top net, for one new register, moved its 1.1 flops by up to 37 ps
# after routing.
set eco_clock_top_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set eco_clock_top_shift 0.006
set eco_clock_top_reference sg13g2_dlygate4sd1_1
set eco_clock_head_room 0.8
# An ungated top net takes a branch only if its 1.1 flops arrive at least
# this long after it (ns), about three buffers. At the input and rotator
# taps the ungated flops hang on the ungated buffer's output itself.
set eco_clock_branch_delay_min 0.3
# delay of one stage of a branch at the slow corner (ns), for the choice
# between ungated top nets
set eco_clock_stage_delay 0.15
# Pads, longest first, until a chain's earliest register is within the
# window below its region's mean 1.1 flop arrival (ns)
set eco_clock_pads {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_4}
set eco_clock_pad_window 0.03

# Copied paths that start farther than this (um) from their endpoint are reported.
set eco_reach_limit 1000.0

# New loads farther than this (um) from the driver of an existing net are
# buffered beside the driver.
set eco_isolation_distance 100.0
set eco_isolation_buffer sg13g2_buf_2

# cells that the sweep of dead logic never takes
set eco_kept_masters {sg13g2_slgcp_1 sg13g2_dllrq_1 sg13g2_mux2_2 sg13g2_antennanp}
# Cells of kept wrappers and the ties of SRAM pins carry their owner's name.
set eco_kept_names {*.* clock_* clknet_* scan_enable_* scan_out_buffer_* scan_lockup* *_buffer}

# A new register joins a chain at most this many flops longer than the
# shortest, within the 5% that the floorplan check allows.
set eco_chain_slack 4

# Percent of area that 1 % of the period is worth in the ECO's timing rounds
set eco_area_per_period 20

# Extraction as sign-off reads it
# Sign-off keeps wire resistance nominal at every corner, scales capacitance
# alone and takes the kit's via resistance (flow/extraction.tcl). With the
# 1.1 flow's 19% resistance scaling and the database's tenth of the via
# resistance, a long new clock net of run 018 got a third of sign-off's
# resistance, and the flow read +0.07 ns of hold on a path where sign-off
# read -0.06 ns.
set extraction_scales {slow {1.0 1.12} fast {1.0 0.88}}

# The rounds time the cells with the flow platform's Liberty, which sign-off
# reads, as the hand-off views do. With the kit's later copy the flow read
# setup 0.21 ns worse than sign-off on run 018's worst path.
foreach corner $corners {
  lset liberty($corner) 0 $platform_dir/lib/[file tail [lindex $liberty($corner) 0]]
}

source [file join [file dirname [info script]] extraction.tcl]

if {[info procs extract_scaled] eq ""} {
  rename extract_for_timing extract_scaled
}
proc extract_for_timing {stage} {
  set_cut_resistances
  extract_scaled $stage
}

# Timing rounds
# Setup repair may resize at most this many release 1.1 cells on failing
# paths over all rounds, and legalization may shift the row neighbours of a
# resized cell within this reach (um).
set eco_resize_budget 200
set eco_shift_reach 3.0
# On run 018's final database the rounds' timing read the worst hold 3 ps
# better than sign-off and the worst setup 58 ps worse, so hold repair keeps a
# small margin.
set eco_hold_margin 0.02
# Percent of Liberty's slew and capacitance limits that the rounds keep in
# hand, for the difference between the flow's extraction and sign-off's
set eco_limit_margin 5
# Slew limit (ns) of the patch's nets in the rounds' first repair, about
# what a buf_2 gives at the end of 300 um at the slow corner
set eco_patch_slew 0.6

# Clock wires of release 1.1
# The router moves loaded wires to make way for new ones, and first_nets and
# dont_touch did not stop it: 56 unchanged 1.1 clock nets came back with new
# jogs and vias, and their sinks arrived up to 21 ps later. With every 1.1
# clock wire FIXED the wires stayed, but first_nets then no longer kept new
# wires at a distance: a 1.1 leaf driver's net read 0.18 pF against 0.11 at
# the slow corner, mostly coupling. So each route is a trial with the 1.1
# clock nets as first nets. Where it moves one of their wires, the trial is
# taken back and that net is FIXED in the next one, until a trial moves none.
proc base_clock_nets {{changed {}}} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] ne "NULL"
        && ![string match ${::eco_prefix}* [$net getName]] && ![dict exists $changed [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

proc wire_signature {name} {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc set_wire_type {names type} {
  set block [ord::get_db_block]
  foreach name $names {
    [$block findNet $name] setWireType $type
  }
}

# A fixed wire can still shut in a pin that the route needs (DRT-0073). The
# nets fixed last are then left free and counted.
proc route_holding_wires {nets options {passes 6}} {
  set names [lmap net $nets {$net getName}]
  set first [lmap net [base_clock_nets] {$net getName}]
  set before {}
  foreach name $names {
    dict set before $name [wire_signature $name]
  }
  set fixed {}
  set added {}
  set free {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    begin_trial
    set_wire_type $fixed FIXED
    if {[catch {tee -variable log [list detailed_route {*}$options -first_nets $first]} message]} {
      end_trial -undo
      if {![string match *DRT-0073* $message] || [llength $added] == 0} {
        error $message
      }
      puts "route pass $pass: a pin is shut in, so [join $added { }] stay free"
      lappend free {*}$added
      set fixed [lmap name $fixed {expr {$name in $added ? [continue] : $name}}]
      set added {}
      continue
    }
    set_wire_type $fixed ROUTED
    set moved [lmap name $names {expr {$name in $free || [wire_signature $name] eq [dict get $before $name] ? [continue] : $name}}]
    puts "route pass $pass: [llength $fixed] 1.1 clock nets fixed, [llength $moved] moved"
    if {[llength $moved] == 0} {
      end_trial -keep
      if {[llength $free] > 0} {
        puts "[llength $free] 1.1 clock nets left free: [join $free { }]"
      }
      return $log
    }
    end_trial -undo
    lappend fixed {*}$moved
    set added $moved
  }
  error "the router still moved 1.1 clock wires after $passes passes, such as [lrange $moved 0 4]"
}

proc clock_wire_boxes {nets layer} {
  set boxes {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net $nets {
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# Legalizes the given cells with every other cell locked, off the Metal2
# wires of the given nets
proc place_clear_of_wires {cells nets} {
  set block [ord::get_db_block]
  set blockages {}
  foreach box [clock_wire_boxes $nets Metal2] {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
  }
  set free {}
  foreach inst $cells {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && [$inst isPlaced] && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  return [llength $blockages]
}
