# Hand-off views against the DEF, the netlist and the sign-off report
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

set views $::env(VIEWS_DIR)
set final $::env(PD_DIR)/final
set failures 0

proc result {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

proc read_kit_lefs {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef $::kit_ref/sg13g2_sram/lef/$master.lef
  }
}

# Shapes as "layer xmin ymin xmax ymax", in database units
proc shapes {boxes} {
  lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

# Worst slack of the paths from the inputs and to the outputs
proc port_slacks {} {
  set slacks {}
  foreach side {max min} {
    foreach {ends ports} [list -from [all_inputs] -to [all_outputs]] {
      set path [lindex [find_timing_paths -path_delay $side $ends $ports -group_path_count 1 -sort_by_slack] 0]
      dict set slacks "$side $ends" [expr {[llength $path] == 0 ? "none" : [get_property $path slack]}]
    }
  }
  return $slacks
}

switch $::env(CHECK_PART) {
  abstract {
    read_kit_lefs
    read_def $final.def
    set block [ord::get_db_block]
    set die [$block getDieArea]
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "$views/$design.lef has no macro $design"
    }

    # size and site
    result [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
      "LEF size [microns [$master getWidth]] x [microns [$master getHeight]] um, DEF die [microns [$die dx]] x [microns [$die dy]] um"
    set row_site [[[lindex [$block getRows] 0] getSite] getName]
    set site [expr {[$master getSite] eq "NULL" ? "none" : [[$master getSite] getName]}]
    result [expr {$site eq $row_site}] "LEF site $site, DEF rows on $row_site"

    # pins
    set pins {}
    foreach mterm [$master getMTerms] {
      dict set pins [$mterm getName] [list [$mterm getIoType] [shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]]
    }
    set ports {}
    foreach bterm [$block getBTerms] {
      dict set ports [$bterm getName] [list [$bterm getIoType] [shapes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]]]
    }
    set missing {}
    set differ {}
    dict for {name port} $ports {
      if {![dict exists $pins $name]} {
        lappend missing $name
      } elseif {[dict get $pins $name] ne $port} {
        lappend differ $name
      }
    }
    set extra {}
    foreach name [dict keys $pins] {
      if {![dict exists $ports $name]} {
        lappend extra $name
      }
    }
    result [expr {[llength $missing] == 0}] "[dict size $ports] DEF ports, [llength $missing] without a LEF pin [lrange $missing 0 9]"
    result [expr {[llength $extra] == 0}] "[dict size $pins] LEF pins, [llength $extra] without a DEF port [lrange $extra 0 9]"
    result [expr {[llength $differ] == 0}] "[llength $differ] pins differ from the DEF in direction, layer or shape [lrange $differ 0 9]"

    # Antenna areas: the chip's antenna check and repair see the gates
    # behind an input and the drivers behind an output only through these.
    # They are read from the LEF's text, line by line.
    set channel [open $views/$design.lef]
    set lines [split [read $channel] \n]
    close $channel
    set pin_lines {}
    set name {}
    foreach line $lines {
      if {[regexp {^  PIN (\S+)$} $line -> name]} {
        dict set pin_lines $name {}
      } elseif {$name ne {} && $line eq "  END $name"} {
        set name {}
      } elseif {$name ne {} && [regexp {^    (\w+) (\S+)} $line -> key value]} {
        dict lappend pin_lines $name $key $value
      }
    }
    set signal 0
    set bare {}
    dict for {name keys} $pin_lines {
      set use [expr {[dict exists $keys USE] ? [dict get $keys USE] : "SIGNAL"}]
      if {$use in {POWER GROUND}} {
        continue
      }
      if {![dict exists $keys DIRECTION]} {
        error "pin $name of $views/$design.lef has no DIRECTION"
      }
      incr signal
      set gate [expr {[dict exists $keys ANTENNAGATEAREA] && [dict get $keys ANTENNAGATEAREA] > 0}]
      set diff [expr {[dict exists $keys ANTENNADIFFAREA] && [dict get $keys ANTENNADIFFAREA] > 0}]
      switch [dict get $keys DIRECTION] {
        INPUT {set ok $gate}
        OUTPUT {set ok $diff}
        default {set ok [expr {$gate && $diff}]}
      }
      if {!$ok} {
        lappend bare $name
      }
    }
    set signal_ports 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
      }
    }
    result [expr {$signal > 0 && $signal == $signal_ports && [llength $bare] == 0}] \
      "$signal signal pins in the LEF's text for $signal_ports signal ports in the DEF, [llength $bare] without the gate area (inputs) or diffusion area (outputs) of their net [lrange $bare 0 9]"

    # obstructions
    set covered {}
    foreach box [$master getObstructions] {
      dict incr covered [[$box getTechLayer] getName] [expr {[$box getDX] * [$box getDY]}]
    }
    set area [expr {double([$die dx]) * [$die dy]}]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / $area : 0.0}]
      result [expr {$share > 0.99 && $share <= 1.0}] [format "%s obstructed over %.2f%% of the die" $layer [expr {100 * $share}]]
    }
    result [expr {![dict exists $covered TopMetal2]}] "TopMetal2 open for the supply straps"
  }

  timing {
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)

    # The views are made with the flow platform's cell Liberty, as sign-off
    # reads it (flow/views.tcl).
    lset liberty($corner) 0 $platform_dir/lib/[file tail [lindex $liberty($corner) 0]]
    foreach file $liberty($corner) {
      read_liberty $file
    }
    read_kit_lefs
    read_verilog $views/$design.v
    link_design $design
    set_thread_count $threads
    read_spef $views/${design}_$corner.spef
    set ::corner $corner
    read_sdc $views/${design}_$mode.sdc

    # sign-off figures of the same DEF
    package require json
    set channel [open $::env(SIGNOFF_REPORT)]
    set report [json::json2dict [read $channel]]
    close $channel
    set digest [lindex [exec sha256sum $final.def] 0]
    set inputs [dict get $report inputs]
    set signed {}
    dict for {path hash} $inputs {
      if {[string match *$final.def $path]} {
        lappend signed $hash
      }
    }
    result [expr {$signed eq $digest}] "sign-off report $::env(SIGNOFF_REPORT) is of this DEF"

    foreach {side check} {max setup min hold} {
      set keys [lsearch -all -inline -regexp [dict keys [dict get $report figures]] "^${check}_slack_${mode}_${corner}_.*_ns\$"]
      if {[llength $keys] != 1} {
        result 0 "sign-off report has no $check slack of $mode at the $corner corner"
        continue
      }
      set signoff [dict get $report figures [lindex $keys 0]]
      set slack [worst_slack -$side]

      # Within 2%, or 2 ps for a slack near zero, where 2% is below what
      # two sessions' readings of the same wires differ by
      set allowed [expr {max(0.02 * abs($signoff), 0.002)}]
      result [expr {abs($slack - $signoff) <= $allowed}] \
        [format "%s %s %s: worst slack %.4f ns, sign-off %.4f ns (%+.2f%%)" $mode $corner $check $slack $signoff \
          [expr {$signoff == 0 ? 0.0 : 100.0 * ($slack - $signoff) / abs($signoff)}]]
    }

    # check_setup also lists the reset synchronizers' first stages, whose
    # ports have no input delay and only set_max_delay bounds. An endpoint
    # counts as unconstrained here where no path to it is timed at all.
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [sta::redirect_string_end]
    set listed {}
    set unconstrained {}
    foreach line [split $text \n] {
      if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
      }
      lappend listed $name
      set pattern [string map {[ \\[ ] \\]} $name]
      set endpoint [get_pins -quiet $pattern]
      if {[llength $endpoint] == 0} {
        set endpoint [get_ports -quiet $pattern]
      }
      if {[llength $endpoint] == 0 || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
        lappend unconstrained $name
      }
    }
    result [expr {[llength $unconstrained] == 0 && ![regexp {(?i)error} $text]}] \
      "$mode $corner: [llength $unconstrained] endpoints with no timed path [lrange $unconstrained 0 4]\
      ([llength $listed] listed by check_setup)"

    if {$mode eq "func"} {
      set channel [open $::env(CHECK_OUT)/ports_$corner.txt w]
      puts $channel [port_slacks]
      close $channel
    }

    # Liberty ports against the netlist's
    set channel [open $views/${design}_$corner.lib]
    set pins [regexp -all -inline -line {^\s*pin\("?([^")]+)"?\)\s*\{\s*\n\s*direction\s*:\s*(\w+)} [read $channel]]
    close $channel
    set model {}
    foreach {match name direction} $pins {
      dict set model $name $direction
    }
    set netlist {}
    foreach port [get_ports *] {
      dict set netlist [get_full_name $port] [string map {bidirect inout} [get_property $port direction]]
    }
    set differ {}
    foreach name [lsort -unique [concat [dict keys $model] [dict keys $netlist]]] {
      if {![dict exists $model $name] || ![dict exists $netlist $name] || [dict get $model $name] ne [dict get $netlist $name]} {
        lappend differ $name
      }
    }
    result [expr {[llength $differ] == 0 && [dict size $model] > 0}] \
      "$corner Liberty: [dict size $model] pins, netlist [dict size $netlist] ports, [llength $differ] differ [lrange $differ 0 9]"
  }

  model {
    # The Liberty model of one corner in a wrapper with the block's ports,
    # timed with the functional constraints, against the flat netlist's
    # port slack that the timing part of this check wrote.
    set corner $::env(CHECK_CORNER)
    set channel [open $::env(CHECK_OUT)/ports_$corner.txt]
    set flat [read $channel]
    close $channel

    set declarations {}
    set channel [open $views/$design.v]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*(input|output|inout)\s} $line]} {
        lappend declarations [string trim $line]
      } elseif {[llength $declarations] > 0 && [string trim $line] ne ""} {
        break
      }
    }
    close $channel
    set names [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]
    set wrapper $::env(CHECK_OUT)/model_$corner.v
    set channel [open $wrapper w]
    puts $channel "module ${design}_model ([join $names {, }]);"
    puts $channel "  [join $declarations "\n  "]"
    puts $channel "  $design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel

    lset liberty($corner) 0 $platform_dir/lib/[file tail [lindex $liberty($corner) 0]]
    read_liberty [lindex $liberty($corner) 0]
    read_liberty $views/${design}_$corner.lib
    read_lef $tech_lef
    read_lef $views/$design.lef
    read_verilog $wrapper
    link_design ${design}_model
    set ::corner $corner
    read_sdc $views/${design}_func.sdc

    dict for {ends slack} [port_slacks] {
      set reference [dict get $flat $ends]
      set ok [expr {$slack ne "none" && $reference ne "none" && $slack >= 0 && abs($slack - $reference) <= 0.01}]
      set shown [lmap value [list $slack $reference] {
        if {$value eq "none"} {
          set value
        } else {
          format %.4f $value
        }
      }]
      result $ok [format "%s model, worst %s slack %s the ports %s ns, flat netlist %s ns" $corner \
        [expr {[lindex $ends 0] eq "max" ? "setup" : "hold"}] [expr {[lindex $ends 1] eq "-from" ? "from" : "to"}] {*}$shown]
    }
  }

  default {
    error "unknown part $::env(CHECK_PART)"
  }
}

if {$failures > 0} {
  exit 1
}
