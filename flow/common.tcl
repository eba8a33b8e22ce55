set flow_dir [file normalize [file dirname [info script]]]

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach file $::liberty($corner) {
      read_liberty -corner $corner $file
    }
  }
  set_thread_count $::threads
}

proc stage_file {stage extension} {
  return $::env(PD_DIR)/$stage.$extension
}

proc load_stage {stage} {
  read_db [stage_file $stage odb]
  load_constraints
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  write_verilog [stage_file $stage v]
}

# The grid is checked as well once cells sit on rows: cells of a global
# placement lie off the rails.
proc check_supplies {{grid legal}} {
  global_connect
  if {$grid eq "legal"} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}

# A constraint that matches nothing only warns in the timer, so any warning
# while reading the SDC stops the flow. A stage that works in another mode
# names that mode's SDC in MODE_SDC.
proc load_constraints {} {
  set sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : $::env(FUNC_SDC)}]
  set ::mode [file rootname [file tail $sdc]]
  tee -variable sdc_log -quiet [list read_sdc $sdc]
  set warnings [lsearch -all -inline -regexp [split $sdc_log \n] {(?i)warning|error}]
  if {[llength $warnings] > 0} {
    error "constraints do not apply cleanly:\n[join $warnings \n]"
  }
  source $::platform_dir/setRC.tcl
}

# SRAMs by wrapper instance name, wherever the wrapper sits in the hierarchy
proc sram_instance {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    if {[regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM inside $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# The unit that owns a wrapper: the hierarchy above it
proc owning_unit {inst} {
  set path [split [$inst getName] ./]
  return [join [lrange $path 0 end-2] .]
}

# Side and coordinate of the edge that holds a macro's signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set low_y 0
  set high_y 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
      incr low_y
    } else {
      incr high_y
    }
  }
  if {$low_y > 0 && $high_y > 0} {
    error "[$inst getName] has signal pins on both edges"
  }
  if {$low_y > 0} {
    return [list south [$box yMin]]
  }
  return [list north [$box yMax]]
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm D] ne "NULL"
                && [[$inst getMaster] findMTerm GATE] eq "NULL"}]
}

proc scan_twin {master} {
  return [[ord::get_db] findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
}

# Flops that take a macro's read data straight from its output pins, through
# buffers at most. The RTL names them with "capture" in the macro's owning unit.
proc capture_flops {macro} {
  set unit [owning_unit $macro]
  set flops {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set name [$inst getName]
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        if {[is_flop $inst] && [[$load getMTerm] getName] eq "D"} {
          if {[string first $unit. $name] == 0 && [string match *capture* $name]} {
            dict set flops $name $inst
          }
        } elseif {[string match *buf* [[$inst getMaster] getName]]} {
          set out [$inst findITerm X]
          if {[$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [dict values $flops]
}

# The port a clock pin is fed from, through buffers, gates and the test mux
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {A CLK A0} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Taps and trunk wires of the clock trunk plan that land on an SRAM or its halo
proc trunk_plan_faults {} {
  source $::flow_dir/trunk_plan.tcl
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [dbu $::macro_halo]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set faults {}
  set points {}
  dict for {branch path} $trunk_branches {
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
      lappend points $from $to
      lassign [lmap value [concat $from $to] {dbu $value}] x1 y1 x2 y2
      foreach box $boxes {
        lassign $box name left bottom right top
        if {min($x1, $x2) < $right && max($x1, $x2) > $left && min($y1, $y2) < $top && max($y1, $y2) > $bottom} {
          lappend faults "trunk $branch from $from to $to crosses $name"
        }
      }
    }
  }
  dict for {gate plan} $trunk_gates {
    set tap [dict get $plan tap]
    lassign [lmap value $tap {dbu $value}] x y
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
      lappend faults "tap of $gate at $tap is outside the core"
    }
    foreach box $boxes {
      lassign $box name left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        lappend faults "tap of $gate at $tap lies on $name"
      }
    }
    if {$tap ni $points} {
      lappend faults "tap of $gate at $tap is not on the trunk"
    }
  }
  return $faults
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

# Cells and macros over the core, as the specification counts it. Fill
# cells only take up what is left, so they do not count.
proc utilization {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [expr {$area / [core_area]}]
}

proc placed_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

# Timing names: a '/' inside a flat instance name is not a level of hierarchy
proc timing_name {name} {
  return [string map {/ \\/} $name]
}

proc report_placement {stage} {
  set report [stage_file $stage rpt]
  set corner $::timing_corner
  file delete $report
  estimate_parasitics -placement

  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
  set worst [worst_slack -max -scene $corner]
  set tns [total_negative_slack -max -scene $corner]
  set summary [list "$stage at the $corner corner" \
    [format "  worst slack %.3f ns, TNS %.3f ns" $worst $tns] \
    [format "  utilization %.1f%%, %d instances" [expr {100.0 * [utilization]}] [llength [[ord::get_db_block] getInsts]]]]

  foreach {wrapper origin} $::macro_plan {
    set macro [sram_instance $wrapper]
    set outputs [get_pins -of_objects [get_cells [timing_name [$macro getName]]] -filter "direction == output"]
    set paths [find_timing_paths -from $outputs -path_delay max -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no timed read path from $wrapper"
    }
    set path [lindex $paths 0]
    lappend summary [format "  %-13s read slack %.3f ns to %s" $wrapper [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    report_checks -from $outputs -path_delay max -scenes $corner -fields {slew cap fanout} -digits 3 >> $report
  }

  set channel [open $report a]
  puts $channel [join $summary \n]
  close $channel
  puts [join $summary \n]
}

proc is_clock_repeater {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern $::clock_repeaters {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Clock pins that a net reaches through repeaters, up to the next clock
# gates: {sinks gates repeaters}
proc clock_tree_pins {net} {
  set sinks {}
  set gates {}
  set repeaters {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_repeater $inst]} {
        lappend repeaters $inst
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[[$inst getMaster] getName] eq $::clock_gate_master} {
        lappend gates $iterm
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $gates $repeaters]
}

# The test clock mux that a clock port feeds, through repeaters
proc clock_mux {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_repeater $inst]} {
        set next [output_net $inst]
      } elseif {[string match $::clock_mux_master [[$inst getMaster] getName]]} {
        return $inst
      }
    }
    set net $next
  }
  error "no clock mux behind $port"
}

proc timing_pin {iterm} {
  set name "[timing_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no timing pin $name"
  }
  return $pin
}

# Clock arrival (late, derated) at the clock pins of each region of clk_core,
# at the gates against the trunk plan, and on clk_reg
proc report_clock_tree {stage} {
  source $::flow_dir/trunk_plan.tcl
  set core_root [output_net [clock_mux $::core_clock]]
  set register_root [output_net [clock_mux $::register_clock]]
  lassign [clock_tree_pins $core_root] ungated gates
  set regions [list ungated $ungated]
  set gate_pins {}
  foreach gate $gates {
    set name [lindex [split [[$gate getInst] getName] .] 0]
    dict set gate_pins $name $gate
    lappend regions $name [lindex [clock_tree_pins [output_net [$gate getInst]]] 0]
  }

  set lines [list "$stage clock tree at the $::timing_corner corner (late arrival, ns)" \
    [format "  %-12s %6s %7s %7s %7s %7s" region pins mean min max skew]]
  set all {}
  set flops 0
  set gated_flops 0
  foreach {region pins} [concat $regions [list $::register_clock [lindex [clock_tree_pins $register_root] 0]]] {
    set arrivals [lmap iterm $pins {get_property [timing_pin $iterm] arrival_max_rise}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend lines [format "  %-12s %6d %7.3f %7.3f %7.3f %7.3f" $region [llength $pins] $mean $low $high [expr {$high - $low}]]
    if {$region eq $::register_clock} {
      continue
    }
    lappend all {*}$arrivals
    foreach iterm $pins {
      if {[is_flop [$iterm getInst]]} {
        incr flops
        if {$region ne "ungated"} {
          incr gated_flops
        }
      }
    }
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  lappend lines [format "  %-12s %6d %7s %7.3f %7.3f %7.3f" $::core_clock [llength $all] "" $low $high [expr {$high - $low}]]
  lappend lines [format "  %d of %d %s flops (%.1f%%) are behind a regional gate" $gated_flops $flops $::core_clock [expr {100.0 * $gated_flops / $flops}]]

  lappend lines [format "  %-12s %7s %7s %7s" gate plan arrival error]
  dict for {gate plan} $trunk_gates {
    if {![dict exists $gate_pins $gate]} {
      error "$gate is not on the $::core_clock tree"
    }
    set arrival [get_property [timing_pin [dict get $gate_pins $gate]] arrival_max_rise]
    set planned [dict get $plan arrival]
    lappend lines [format "  %-12s %7.3f %7.3f %+7.3f" $gate $planned $arrival [expr {$arrival - $planned}]]
  }

  set channel [open [stage_file $stage clock.rpt] w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# Each input port reaches the logic through a buffer of its own. Repair may
# hang a load straight on the port net, so such loads get a buffer again.
# The kept clock muxes on test_mode stay as synthesis left them.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"
        || [$bterm getName] in $::clock_pins} {
      continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![$inst isDoNotTouch] && ![string match $::port_buffer_pattern [[$inst getMaster] getName]]} {
        lappend bare [timing_pin $iterm]
      }
    }
    if {[llength $bare] > 0} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set location [list [microns [$box xMin]] [microns [$box yMin]]]
      # Bus brackets in an instance name confuse the SPEF readers.
      set name [regsub -all {\W} [$bterm getName] _]
      insert_buffer -buffer_cell $::port_buffer -load_pins $bare -location $location \
        -buffer_name ${name}_buffer -net_name ${name}_buffered
      puts "[$bterm getName]: [llength $bare] loads on the port net get a buffer"
    }
  }
}

# Repair leaves the planned trunk, the tree tops and every pad alone.
proc protect_clock_trunk {} {
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    set planned 0
    foreach pattern {clock_root* clock_trunk_* clock_pad_* clock_region_* clock_cluster_* clock_balance_* clock_lead_*} {
      if {[string match $pattern $name]} {
        set planned 1
      }
    }
    if {!$planned} {
      continue
    }
    set_dont_touch [get_nets $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_cells [timing_name [[$iterm getInst] getName]]]
      }
    }
  }
}

# Worst and total slack of setup and hold at both corners
proc report_timing_summary {stage} {
  set lines {}
  foreach corner $::corners {
    foreach {check kind} {max setup min hold} {
      lappend lines [format "  %-5s %-5s worst %7.3f ns, total %9.3f ns, %d failing endpoints" $kind $corner \
        [worst_slack -$check -scene $corner] [total_negative_slack -$check -scene $corner] \
        [llength [find_timing_paths -path_delay $check -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]]
    }
  }
  set summary [concat [list [format "%s: %d instances without fill, utilization %.1f%%, timed in %s" $stage [placed_cells] [expr {100.0 * [utilization]}] $::mode]] $lines]
  set channel [open [stage_file $stage timing.rpt] w]
  puts $channel [join $summary \n]
  close $channel
  foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 >> [stage_file $stage timing.rpt]
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 >> [stage_file $stage timing.rpt]
  }
  puts [join $summary \n]
}

proc hold_margin_on_srams {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [get_property [timing_pin $iterm] is_register_clock]} {
        set_clock_uncertainty -hold $::sram_hold_uncertainty [timing_pin $iterm]
      }
    }
  }
}

# The router's count of violations after its last iteration
proc route_violations {log} {
  set count ""
  foreach line [split $log \n] {
    regexp {Number of violations = (\d+)} $line -> count
  }
  if {$count eq ""} {
    error "the router printed no count of violations"
  }
  return $count
}

# Tracks over the adjusted capacity, summed over the congestion report
proc route_overflow {report} {
  set overflow 0
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr overflow $tracks
    }
  }
  close $channel
  return $overflow
}

# Parasitics of the routed wires, handed to the timer through a SPEF file
# for each corner. They are extracted from a DEF of the database in a session
# of their own, as the checks, the views and sign-off extract them.
proc extract_for_timing {stage} {
  set def [stage_file $stage extract.def]
  write_def $def
  set paths {}
  foreach corner $::corners {
    dict set paths $corner [stage_file $stage $corner.spef]
  }
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEFS) $paths
  exec openroad -no_splash -exit $::flow_dir/extract.tcl > [stage_file $stage extract.log] 2>@1
  file delete $def
  dict for {corner path} $paths {
    read_spef -corner $corner $path
  }
}

# Pin groups whose ports are registered at the pins: {pattern side low high},
# the span along the edge in um
proc port_register_groups {} {
  set die [[ord::get_db_block] getDieArea]
  set centre [expr {[microns [$die xMax]] / 2.0}]
  set half [expr {$::register_port_span / 2.0}]
  set groups {}
  foreach {pattern side} $::pin_sides {
    lappend groups [list $pattern {*}$side]
  }
  lappend groups [list $::register_port_pins bottom [expr {$centre - $half}] [expr {$centre + $half}]]
  return $groups
}

proc is_port_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Each signal port of those groups with its register: the flop that takes
# an input at D, or drives an output from Q, through buffers and delay cells
# at most. Returns {port group flop} triples; a port with no register, or
# with more than one, stops the script.
proc port_registers {} {
  set groups [port_register_groups]
  set triples {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set group -1
    foreach entry $groups {
      if {[string match [lindex $entry 0] $name]} {
        set group [lsearch -exact $groups $entry]
      }
    }
    if {$group < 0 || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "port $name is not connected"
    }
    set found {}
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            if {![string match $::enable_copy_pattern [$inst getName]]} {
              lappend found $inst
            }
          } elseif {[is_port_repeater $inst]} {
            set out [output_net $inst]
            if {$out ne "NULL"} {
              lappend nets $out
            }
          }
        }
      }
    } else {
      while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {[is_flop $inst] && [[$driver getMTerm] getName] eq "Q"} {
          lappend found $inst
          break
        }
        if {![is_port_repeater $inst]} {
          break
        }
        set net [[$inst findITerm A] getNet]
      }
    }
    if {[llength $found] != 1} {
      error "port $name has [llength $found] port registers"
    }
    lappend triples [list $name $group [lindex $found 0]]
  }
  return $triples
}

# A region along each group's span of its edge holds the group's registers.
# Each register starts beside its own pin, so the placer keeps the order of
# the pins.
proc place_port_registers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [dbu $::row_height]
  set groups [port_register_groups]
  set triples [port_registers]
  foreach entry $groups {
    set index [lsearch -exact $groups $entry]
    lassign $entry pattern side low high
    set members {}
    foreach triple $triples {
      if {[lindex $triple 1] == $index} {
        lappend members [lindex $triple 2]
      }
    }
    set area 0.0
    foreach flop $members {
      set master [$flop getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set low [dbu [expr {$low - $::port_register_margin}]]
    set high [dbu [expr {$high + $::port_register_margin}]]
    set depth [dbu [expr {$area / $::port_register_density / [microns [expr {$high - $low}]]}]]
    switch $side {
      left {
        set box [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high]
      }
      right {
        set box [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high]
      }
      bottom {
        set depth [expr {($depth + $row - 1) / $row * $row}]
        set box [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]]
      }
      default {
        error "no port register region on the $side edge"
      }
    }
    set name port_[string trim [regsub -all {\W} $pattern {}] _]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    lassign $box x_low y_low x_high y_high
    foreach flop $members {
      $group addInst $flop
    }
    puts [format "%s: %d port registers in %.1f x %.1f um along the %s edge" $name [llength $members] \
      [microns [expr {$x_high - $x_low}]] [microns [expr {$y_high - $y_low}]] $side]
  }
  foreach triple $triples {
    lassign $triple port index flop
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set region [[$flop getGroup] getRegion]
    set box [lindex [$region getBoundaries] 0]
    set x [expr {max([$box xMin], min([$box xMax] - [[$flop getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$box yMin], min([$box yMax] - [[$flop getMaster] getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
    $flop setLocation $x $y
  }
}

# How far each port register reaches from its pin: {port flop distance},
# the Manhattan distance in um from the pin's centre to the flop's farthest
# corner
proc port_register_reach {} {
  set block [ord::get_db_block]
  set reach {}
  foreach triple [port_registers] {
    lassign $triple port index flop
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$flop getBBox]
    set dx [expr {max(abs([$box xMin] - $px), abs([$box xMax] - $px))}]
    set dy [expr {max(abs([$box yMin] - $py), abs([$box yMax] - $py))}]
    lappend reach [list $port [$flop getName] [microns [expr {$dx + $dy}]]]
  }
  return $reach
}

# Signal pins within their spans: the pin groups on the west and east edges,
# the register port around the clock pins and the rest of the south edge.
# The floorplan places them once, and again once the port registers have
# their places, so that each pin faces its register. The clock pins are
# fixed and stay.
proc place_signal_pins {} {
  set block [ord::get_db_block]
  set centre [expr {[microns [[$block getDieArea] xMax]] / 2.0}]
  set placed_pins $::clock_pins
  foreach {pattern side} $::pin_sides {
    lassign $side edge low high
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    set_io_pin_constraint -pin_names $names -region $edge:$low-$high
    lappend placed_pins {*}$names
  }

  set register_names {}
  set other_names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $placed_pins} {
      continue
    }
    if {[string match $::register_port_pins $name]} {
      lappend register_names $name
    } else {
      lappend other_names $name
    }
  }
  set half [expr {$::register_port_span / 2.0}]
  set_io_pin_constraint -pin_names $register_names -region bottom:[expr {$centre - $half}]-[expr {$centre + $half}]
  set half [expr {$::south_pin_span / 2.0}]
  set_io_pin_constraint -pin_names $other_names -region bottom:[expr {$centre - $half}]-[expr {$centre + $half}]
  place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical
}
