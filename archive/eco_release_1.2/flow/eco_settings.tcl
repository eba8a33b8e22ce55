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
# A new register may join a scan enable leaf of 1.1 with room within this
# reach (um).
set eco_clock_reach 60.0
# A new register may join a 1.1 clock leaf with room within this reach (um).
# Release 1.2's two joins, each estimated under 4 ps, kept six 1.1 sinks of
# leaf 26 of the register tap 23 ps late after routing, with the coupling of
# the patch's wires taken out, so no register joins a 1.1 leaf.
set eco_clock_join_reach 0.0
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
# after routing, and a buf_8 put at 4.6 ps on the correlator tap's ungated
# top net moved its worst 1.1 flop by 9.5 ps (release 1.2), so the bound is
# about a third of the 20 ps that a 1.1 flop may move.
set eco_clock_top_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set eco_clock_top_shift 0.003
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
# A round that starts within this setup miss (ns) repairs a few cells at a
# time.
set eco_few_cells_miss 0.3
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
  set wires_before [wire_lengths]
  report_clock_tracks [base_clock_nets] [routed_nets] {} 1
  set beside_before $::clock_track_wires
  # 1.1 clock nets that the caller leaves out of the held ones gained pins
  set kept {}
  foreach name $names {
    dict set kept $name 1
  }
  set joined [lmap net [base_clock_nets] {expr {[dict exists $kept [$net getName]] ? [continue] : $net}}]

  # joined 1.1 clock nets first
  # The router lays a net with a new or lost pin anew, and beside blocked
  # tracks the register tap's top net came back 47 fF heavier. So a first
  # route, without blockages, joins those nets as release 1.2 did. Their
  # wires are then held with the others, every other wire of that route is
  # taken up, and the second route keeps the tracks clear.
  if {[llength $joined] > 0} {
    route_trials $names $first $before $options $passes
    set block [ord::get_db_block]
    set taken 0
    dict for {name length} [wire_lengths] {
      set net [$block findNet $name]
      if {$net in $joined || ([dict exists $wires_before $name] && [dict get $wires_before $name] eq $length)} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
    foreach net $joined {
      lappend names [$net getName]
      dict set before [$net getName] [wire_signature [$net getName]]
    }
    puts "clock tracks: [llength $joined] 1.1 clock nets with new or lost pins joined without blockages,\
      $taken other nets taken up again"
  }

  set block [ord::get_db_block]
  for {set round 0} {1} {incr round} {
    set blockages [block_clock_tracks [base_clock_nets]]
    set status [catch {route_trials $names $first $before $options $passes} log]
    release_clock_tracks $blockages
    if {$status} {
      error $log
    }
    set routed {}
    dict for {name length} [wire_lengths] {
      set net [$block findNet $name]
      if {$net ni $joined && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $length)} {
        lappend routed $net
      }
    }
    set ::clock_track_figures [report_clock_tracks [base_clock_nets] $routed $beside_before]

    # Pins of the nets still to be routed keep room on Metal2 and Metal3,
    # and another net can take a track beside a clock wire there. Such nets
    # are routed once more, when only their own pins keep room.
    if {[dict size $::clock_track_offenders] == 0 || $round == $::clock_track_rounds} {
      break
    }
    foreach name [dict keys $::clock_track_offenders] {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    puts "clock tracks: [dict size $::clock_track_offenders] nets with wires beside clock wires away from\
      their own pins routed again"
  }
  lassign $::clock_track_figures beside length stubs longest over
  if {$over > 0} {
    error "$over new wires run over or under a held clock wire for more than $::clock_track_overlap_limit um"
  }
  return $log
}

proc routed_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc wire_lengths {} {
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set lengths [$net getName] [list [$wire getLength] [$wire length]]
    }
  }
  return $lengths
}

proc route_trials {names first before options passes} {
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

# Free tracks beside the 1.1 clock wires
# Release 1.2's route put new wires on the tracks next to held 1.1 clock
# wires, and the coupling moved 975 1.1 clock pins by more than 20 ps at the
# slow corner. Before each ECO route, the nearest legal track on either side
# of every held clock wire on Metal2 to Metal5 is blocked wherever it is still
# empty, so that no wire routed in the ECO can take it. Wires already there
# keep their place (with spacing around them), and so do the pins of the nets
# still to be routed. The blockages are removed after the route, before the
# database is written.
set clock_track_layers {Metal2 Metal3 Metal4 Metal5}
# Pins of unrouted nets keep this much room (um) free of blockages, for
# their access vias and stubs, on the layers that reach a Metal1 pin (via1
# onto Metal2, via2 onto Metal3). Above them a blocked track costs no pin
# access, and a hole there would let any net's wire beside a clock wire.
set clock_track_pin_room 0.6
set clock_track_pin_layers {Metal2 Metal3}
# Clock nets above the leaves keep this many tracks free on either side.
# With one, the patch's wires on the second track still added 20 fF to the
# correlator tap's first tree net, which moves every sink below it, where a
# leaf's coupling moves only its own flops.
set clock_track_upper_tracks 2
# Routes after the first for the nets whose wires lie beside a clock wire
# away from their own pins
set clock_track_rounds 2
# A new wire may run parallel over or under a held clock wire, on the next
# layer, for at most this length (um), or the route stage fails. Such a run
# couples far less for each um than a wire on the next track, where the
# coupling report fits 0.09 fF/um and finds no term for overlap, so a few um
# are allowed. The router's jogs reach about 3 um.
set clock_track_overlap_limit 4.0
# The blockage stays this far (um) off the clock wire's side of its track, so
# that a via pad, 0.045 um wider than the wire on each side, can still land
# on the clock wire. Without it no stub could reach a 1.1 clock net on Metal3
# or Metal5 (0.42 um pitch), and the router took up and rerouted the register
# tap's top net when its new branch buffer joined it.
set clock_track_pad_room 0.05

proc track_grid {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list $origin $step]
}

# Box of a shape as {layer along_low along_high across_low across_high} in
# the preferred direction of its layer
proc oriented_box {layer x1 y1 x2 y2} {
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list [$layer getName] $x1 $x2 $y1 $y2]
  }
  return [list [$layer getName] $y1 $y2 $x1 $x2]
}

# A net that drives only clock buffers and gates
proc upper_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set driven 0
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set driven 1
      }
    }
    if {!$driven} {
      return 0
    }
  }
  return 1
}

# Nearest legal free track on either side of each clock wire that runs in
# its layer's direction, and with 'all' the further tracks that a net above
# the leaves keeps free
proc clock_track_bands {nets {all 0}} {
  set tech [[ord::get_db] getTech]
  set bands {}
  set pad_room [dbu $::clock_track_pad_room]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach name $::clock_track_layers {
    set layer [$tech findLayer $name]
    dict set geometry $name [list {*}[track_grid $layer] [$layer getWidth] [$layer getSpacing]]
  }
  foreach net $nets {
    set tracks [expr {$all && [upper_clock_net $net] ? $::clock_track_upper_tracks : 1}]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      set name [$layer getName]
      if {$name ni $::clock_track_layers} {
        continue
      }
      lassign [oriented_box $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] name low high across_low across_high
      if {$high - $low < $across_high - $across_low} {
        continue
      }
      lassign [dict get $geometry $name] origin step width spacing
      set half [expr {$width / 2}]
      set above [expr {$origin + $step * int(ceil(double($across_high + $spacing + $half - $origin) / $step))}]
      set below [expr {$origin + $step * int(floor(double($across_low - $spacing - $half - $origin) / $step))}]
      lappend bands [list $name $low $high [expr {$above - $half + $pad_room}] [expr {$above + $half}] [$net getName]]
      lappend bands [list $name $low $high [expr {$below - $half}] [expr {$below + $half - $pad_room}] [$net getName]]
      for {set track 1} {$track < $tracks} {incr track} {
        set offset [expr {$track * $step}]
        lappend bands [list $name $low $high [expr {$above + $offset - $half}] [expr {$above + $offset + $half}] [$net getName]]
        lappend bands [list $name $low $high [expr {$below - $offset - $half}] [expr {$below - $offset + $half}] [$net getName]]
      }
    }
  }
  return $bands
}

# Every shape of the routing layers that a band must leave alone: wires and
# vias of all nets, supplies included, SRAMs, and the pins of unrouted nets
# and of the routed nets in 'joined', which have new pins to reach
proc clock_track_keepouts {{joined {}}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set keepouts {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set room [dbu $::clock_track_pin_room]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layers {}
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
          } else {
            set layers [list [$box getTechLayer]]
          }
          foreach layer $layers {
            lappend keepouts [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      continue
    }
    if {[$net getWire] eq "NULL" || $net in $joined} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        foreach iterm [$net getITerms] {
          set box [$iterm getBBox]
          foreach name $::clock_track_pin_layers {
            lappend keepouts [list $name [expr {[$box xMin] - $room}] [expr {[$box yMin] - $room}] \
              [expr {[$box xMax] + $room}] [expr {[$box yMax] + $room}]]
          }
        }
      }
      if {[$net getWire] eq "NULL"} {
        continue
      }
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        lappend keepouts [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach name $::clock_track_layers {
        lappend keepouts [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $keepouts
}

# Blocks the free parts of the bands of the given clock nets and returns the
# blockages. The nets in 'joined' keep their wires but have new pins.
proc block_clock_tracks {nets {joined {}}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set tile [dbu 10.0]
  set bands [clock_track_bands $nets 1]

  # keep-outs by layer and tile, in the layer's own direction
  set index {}
  foreach keepout [clock_track_keepouts $joined] {
    lassign $keepout name x1 y1 x2 y2
    if {$name ni $::clock_track_layers} {
      continue
    }
    set layer [$tech findLayer $name]
    set spacing [$layer getSpacing]
    set end_spacing [expr {$spacing + [$layer getWidth]}]
    lassign [oriented_box $layer $x1 $y1 $x2 $y2] name low high across_low across_high
    set entry [list [expr {$low - $end_spacing}] [expr {$high + $end_spacing}] \
      [expr {$across_low - $spacing}] [expr {$across_high + $spacing}]]
    for {set a [expr {[lindex $entry 2] / $tile}]} {$a <= [lindex $entry 3] / $tile} {incr a} {
      for {set b [expr {[lindex $entry 0] / $tile}]} {$b <= [lindex $entry 1] / $tile} {incr b} {
        dict lappend index "$name,$a,$b" $entry
      }
    }
  }

  set blockages {}
  set length 0
  foreach band $bands {
    lassign $band name low high across_low across_high
    set pieces [list [list $low $high]]
    set seen {}
    for {set a [expr {$across_low / $tile}]} {$a <= $across_high / $tile} {incr a} {
      for {set b [expr {$low / $tile}]} {$b <= $high / $tile} {incr b} {
        if {![dict exists $index "$name,$a,$b"]} {
          continue
        }
        foreach entry [dict get $index "$name,$a,$b"] {
          lassign $entry cut_low cut_high keep_low keep_high
          if {$keep_high <= $across_low || $keep_low >= $across_high || $cut_high <= $low || $cut_low >= $high} {
            continue
          }
          set left {}
          foreach piece $pieces {
            lassign $piece piece_low piece_high
            if {$cut_high <= $piece_low || $cut_low >= $piece_high} {
              lappend left $piece
              continue
            }
            if {$cut_low > $piece_low} {
              lappend left [list $piece_low $cut_low]
            }
            if {$cut_high < $piece_high} {
              lappend left [list $cut_high $piece_high]
            }
          }
          set pieces $left
        }
      }
    }
    set layer [$tech findLayer $name]
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      if {$piece_high - $piece_low < [$layer getWidth]} {
        continue
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set box [list $piece_low $across_low $piece_high $across_high]
      } else {
        set box [list $across_low $piece_low $across_high $piece_high]
      }
      lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
      incr length [expr {$piece_high - $piece_low}]
    }
  }
  puts "clock tracks: [llength $bands] tracks beside [llength $nets] 1.1 clock nets,\
    [llength $blockages] blockages of [format %.0f [microns $length]] um"
  return $blockages
}

proc release_clock_tracks {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# Wires of the given nets on the blocked tracks beside held clock wires, and
# runs over or under a held clock wire on the next layer, along it. Wires
# listed in 'before' (from an earlier call's ::clock_track_wires) were there
# before the route and are not counted. A wire beside a clock wire within the
# pin room of one of its own net's pins is counted as a stub.
proc report_clock_tracks {held nets {before {}} {quiet 0}} {
  set tech [[ord::get_db] getTech]
  set tile [dbu 10.0]
  set index {}
  foreach band [clock_track_bands $held] {
    lassign $band name low high across_low across_high
    for {set b [expr {$low / $tile}]} {$b <= $high / $tile} {incr b} {
      dict lappend index "beside,$name,$b,[expr {$across_low / $tile}]" [lrange $band 1 4]
    }
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net $held {
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni $::clock_track_layers} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      for {set x [expr {[lindex $box 0] / $tile}]} {$x <= [lindex $box 2] / $tile} {incr x} {
        for {set y [expr {[lindex $box 1] / $tile}]} {$y <= [lindex $box 3] / $tile} {incr y} {
          dict lappend index "clock,[[$shape getTechLayer] getName],$x,$y" $box
        }
      }
    }
  }

  set beside 0
  set beside_length 0
  set stubs 0
  set beside_nets {}
  set overlaps {}
  set ::clock_track_wires {}
  set ::clock_track_offenders {}
  set room [dbu $::clock_track_pin_room]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      set box [$iterm getBBox]
      list [expr {[$box xMin] - $room}] [expr {[$box yMin] - $room}] [expr {[$box xMax] + $room}] [expr {[$box yMax] + $room}]
    }]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      set name [$layer getName]
      if {$name ni $::clock_track_layers} {
        continue
      }
      lassign [oriented_box $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] name low high across_low across_high
      set found {}
      for {set b [expr {$low / $tile}]} {$b <= $high / $tile} {incr b} {
        for {set a [expr {$across_low / $tile}]} {$a <= $across_high / $tile} {incr a} {
          if {![dict exists $index "beside,$name,$b,$a"]} {
            continue
          }
          foreach band [dict get $index "beside,$name,$b,$a"] {
            lassign $band band_low band_high band_across_low band_across_high
            set run [expr {min($high, $band_high) - max($low, $band_low)}]
            if {$run > 0 && $across_low < $band_across_high && $across_high > $band_across_low} {
              dict set found $band $run
            }
          }
        }
      }
      set key [list [$net getName] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[dict size $found] > 0} {
        dict set ::clock_track_wires $key 1
      }
      if {[dict exists $before $key]} {
        continue
      }
      set stub 0
      foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
          set stub 1
          break
        }
      }
      dict for {band run} $found {
        incr beside
        incr beside_length $run
        dict set beside_nets [$net getName] 1
        if {$stub} {
          incr stubs
        } else {
          dict set ::clock_track_offenders [$net getName] 1
        }
      }

      # next layers, along the clock wire
      set level [$layer getRoutingLevel]
      foreach other [list [expr {$level - 1}] [expr {$level + 1}]] {
        set neighbour [$tech findRoutingLayer $other]
        if {$neighbour eq "NULL" || [$neighbour getName] ni $::clock_track_layers} {
          continue
        }
        set seen {}
        for {set x [expr {[$shape xMin] / $tile}]} {$x <= [$shape xMax] / $tile} {incr x} {
          for {set y [expr {[$shape yMin] / $tile}]} {$y <= [$shape yMax] / $tile} {incr y} {
            if {![dict exists $index "clock,[$neighbour getName],$x,$y"]} {
              continue
            }
            foreach box [dict get $index "clock,[$neighbour getName],$x,$y"] {
              if {[dict exists $seen $box]} {
                continue
              }
              dict set seen $box 1
              lassign $box x1 y1 x2 y2
              set dx [expr {min($x2, [$shape xMax]) - max($x1, [$shape xMin])}]
              set dy [expr {min($y2, [$shape yMax]) - max($y1, [$shape yMin])}]
              if {$dx <= 0 || $dy <= 0} {
                continue
              }
              # a crossing covers no more than the wider of the two widths
              set run [expr {[$neighbour getDirection] eq "HORIZONTAL" ? $dx : $dy}]
              lappend overlaps [list $run [$net getName] [$neighbour getName]]
            }
          }
        }
      }
    }
  }
  set limit [dbu $::clock_track_overlap_limit]
  set runs [lsort -integer -decreasing -index 0 $overlaps]
  set longest [expr {[llength $runs] ? [lindex $runs 0 0] : 0}]
  set over [llength [lmap run $runs {expr {[lindex $run 0] > $limit ? 1 : [continue]}}]]
  if {$quiet} {
    return
  }
  puts "clock tracks: [dict size $beside_nets] of [llength $nets] nets with $beside new wires beside held clock wires\
    ([format %.1f [microns $beside_length]] um, $stubs of them stubs at their own pins), longest run over or under\
    one [format %.2f [microns $longest]] um, $over runs over [format %.1f $::clock_track_overlap_limit] um"
  foreach run [lrange $runs 0 4] {
    puts "  [format %.2f [microns [lindex $run 0]]] um: [lindex $run 1] along a clock wire on [lindex $run 2]"
  }
  return [list $beside $beside_length $stubs $longest $over]
}
