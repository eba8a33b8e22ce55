source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set views $::env(VIEWS_DIR)
set final $::env(PD_DIR)/final

# Timing views take the flow platform's cell Liberty, which is the one that
# sign-off reads. The kit's own copy is a later release, and with it the
# block timed 0.12 ns worse at the slow corner than it was signed off.
foreach corner $corners {
  lset liberty($corner) 0 $platform_dir/lib/[file tail [lindex $liberty($corner) 0]]
}

proc load_corner {corner} {
  define_corners $corner
  foreach file $::liberty($corner) {
    read_liberty -corner $corner $file
  }
  read_db $::final.odb
  set_thread_count $::threads
  read_spef $::views/${::design}_$corner.spef
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc um {units} {
  return [string trimright [string trimright [format %.3f [microns $units]] 0] .]
}

switch $::env(VIEW) {
  abstract {
    read_db $final.odb
    set block [ord::get_db_block]
    set die [$block getDieArea]
    write_abstract_lef -bloat_occupied_layers $views/abstract.lef
    set text [read_file $views/abstract.lef]
    file delete $views/abstract.lef

    # The writer obstructs every layer in use over the whole die, pins
    # included. The layer of the supply straps stays open so that the chip
    # can reach them, and every other pin is cut out of the obstruction with
    # its layer's spacing around it.
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text whole obstructions]} {
      error "the abstract has no obstructions"
    }
    set layers [regexp -all -inline {LAYER (\S+) ;} $obstructions]
    set layers [lmap {match layer} $layers {set layer}]
    set supply_layers {}
    set pins {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {[$bterm getSigType] in {POWER GROUND} && ([$box getDX] == [$die dx] || [$box getDY] == [$die dy])} {
            lappend supply_layers $layer
          } else {
            set space [[$box getTechLayer] getSpacing]
            dict lappend pins $layer [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
              [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
          }
        }
      }
    }

    set lines {}
    foreach layer $layers {
      if {$layer in $supply_layers} {
        continue
      }
      lappend lines "    LAYER $layer ;"
      set holes [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}]
      # bands between the pin edges, each cut into the spans between pins
      set edges [list [$die yMin] [$die yMax]]
      foreach hole $holes {
        lassign $hole left bottom right top
        lappend edges [expr {max($bottom, [$die yMin])}] [expr {min($top, [$die yMax])}]
      }
      set edges [lsort -integer -unique $edges]
      set previous {}
      set open {}
      set rects {}
      foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set cuts {}
        foreach hole $holes {
          lassign $hole left bottom right top
          if {$bottom <= $low && $top >= $high} {
            lappend cuts [list $left $right]
          }
        }
        set spans {}
        set x [$die xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
          lassign $cut left right
          if {$left > $x} {
            lappend spans [list $x $left]
          }
          set x [expr {max($x, $right)}]
        }
        if {$x < [$die xMax]} {
          lappend spans [list $x [$die xMax]]
        }
        # a band like the one below extends its rectangles
        if {$spans eq $previous} {
          foreach index $open {
            lset rects $index 3 $high
          }
          continue
        }
        set open {}
        foreach span $spans {
          lappend open [llength $rects]
          lappend rects [list [lindex $span 0] $low [lindex $span 1] $high]
        }
        set previous $spans
      }
      foreach rect $rects {
        lappend lines "     RECT  [join [lmap value $rect {um $value}]] ;"
      }
    }
    set text [string map [list $whole "\n  OBS\n[join $lines \n]\n  END\n"] $text]

    # A macro without a site can stop the chip's detailed placer on hybrid
    # rows.
    set site [[[lindex [$block getRows] 0] getSite] getName]
    if {![regsub {\n(  SIZE [^\n]*\n)} $text "\n\\1  SITE $site ;\n" text]} {
      error "the abstract has no SIZE"
    }
    write_file $views/$design.lef $text
  }

  arrival {
    # The block's constraints count each port budget from the mean clock
    # arrival at its registers, and place it by a reference pin that they
    # find at run time. The integration constraints get that pin's late and
    # early arrival as numbers instead, one corner a session as sign-off
    # times them.
    set corner $::env(VIEW_CORNER)
    load_corner $corner
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set lines {}
    foreach {match clock} [regexp -all -inline {at_mean_arrival (\w+)} [read_file $::env(VIEW_SDC)]] {
      set options [at_mean_arrival $clock]
      set index [lsearch $options -reference_pin]
      if {$index < 0} {
        error "no reference pin for $clock: the clock tree is not propagated"
      }
      set pin [lindex $options $index+1]
      lappend lines [format "%s {late %.4f early %.4f pin {%s}}" $clock \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]]
    }
    write_file $views/arrival_$::env(VIEW_MODE)_$corner.txt "[join $lines \n]\n"
  }

  constraints {
    set mode $::env(VIEW_MODE)
    set sdc $::env(VIEW_SDC)
    set arrival {}
    foreach corner $corners {
      dict set arrival $corner [read_file $views/arrival_${mode}_$corner.txt]
    }

    set out {}
    set command ""
    set edges {}
    foreach line [split [string trimright [read_file $sdc]] \n] {
      append command $line
      if {![info complete $command]} {
        append command \n
        continue
      }
      if {[regexp {^source .*sdc\.tcl$} $command]} {
        lappend out \
          "# Clock arrival at the port registers (ns), late and early with the 5% derates," \
          "# at the register clock pin nearest the mean arrival, one corner a session, on" \
          "# the final database with its SPEF views. The block's own constraints find this" \
          "# pin at run time. Set corner to slow or fast before this file is read." \
          "if {!\[info exists ::corner\] || \$::corner ni {[join $corners]}} {" \
          "    error \"set corner to [join $corners { or }] before reading this file\"" \
          "}" "set clock_arrival {"
        foreach corner $corners {
          lappend out "    $corner {"
          foreach {clock times} [dict get $arrival $corner] {
            lappend out "        $clock {late [dict get $times late] early [dict get $times early]}"
          }
          lappend out "    }"
        }
        lappend out "}"
      } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $command -> name clock]} {
        set base [regsub {_edge$} $name {}]
        dict set edges $name [list $clock $base]
        lappend out "set ${base}_late \[dict get \$clock_arrival \$::corner $clock late\]" \
          "set ${base}_early \[dict get \$clock_arrival \$::corner $clock early\]"
      } elseif {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\[expr \{[^\}]*\}\]|\S+) (.*)$} \
                   $command -> direction name side value targets]} {
        lassign [dict get $edges $name] clock base
        regexp {^\[expr \{(.*)\}\]$} $value -> value
        set sign [expr {$direction eq "input" ? "+" : "-"}]
        set time [expr {$side eq "max" ? "late" : "early"}]
        lappend out "set_${direction}_delay -clock $clock -$side \[expr {$value $sign \$${base}_$time}\] $targets"
      } elseif {[string match "if *clock_tree_built*" $command]} {
        lappend out "set_propagated_clock \[all_clocks\]"
      } else {
        lappend out $command
      }
      set command ""
    }
    set out [linsert $out 1 "# For integration, written by flow/views.tcl (make views) from $sdc and the final database"]
    set text "[join $out \n]\n"
    foreach word [concat {at_mean_arrival mean_clock_arrival source clock_tree_built} [dict keys $edges]] {
      if {[regexp "(^|\n)\[^#\n\]*\\m$word\\M" $text]} {
        error "$word is left in the $mode constraints"
      }
    }
    write_file $views/${design}_$mode.sdc $text
  }

  timing {
    # One corner a session: with several loaded, every view takes the slow
    # corner's clock to output. The SDC has no driving cells, which the
    # model would otherwise count into every arc.
    set corner $::env(VIEW_CORNER)
    load_corner $corner
    set ::corner $corner
    read_sdc $::env(VIEW_SDC)
    write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
  }

  chains {
    read_db $final.odb
    set block [ord::get_db_block]

    # Scan loads of a net, through buffers and inverters, each with the
    # parity of the inversions on the way
    proc chain_loads {net} {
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
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SCD" || ($pin eq "D" && $master eq $::lockup_latch)} {
            lappend found [list $iterm $inverted]
          } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend nets [list [[$inst findITerm X] getNet] $inverted]
          } elseif {[regexp {^sg13g2_inv_} $master]} {
            lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
          }
        }
      }
      return $found
    }

    set lines [list "# Scan chains of $design, traced from the final database by flow/views.tcl (make views)." \
      "# Shift with test_mode and scan_en at 1 and both resets held at 1. Every cell shifts on clk_scan," \
      "# which test_mode selects at both clock roots, and the domain column gives the functional clock." \
      "# Cells are listed from scan_in to scan_out, so the first bit shifted in is the first out." \
      "# Instances are named as in the netlist, without Verilog's escapes. The lockup latch" \
      "# ($lockup_latch) is open while its clock is low. inverted is 1 where the path from the" \
      "# cell before (or from scan_in) inverts." ""]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set port [$block findBTerm "$scan_in_port\[$chain\]"]
      set net [$port getNet]
      set cells {}
      set flops 0
      while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
          error "chain $chain reaches [llength $loads] scan loads after [llength $cells] cells"
        }
        lassign [lindex $loads 0] load inverted
        if {[string match *dbBTerm* $load]} {
          set ending [$load getName]
          break
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $lockup_latch} {
          set domain [clock_source [$inst findITerm GATE_N]]
        } else {
          set domain [clock_source [$inst findITerm CLK]]
          incr flops
        }
        lappend cells [list [string map {\\ {}} [$inst getName]] [[$load getMTerm] getName] $master $domain $inverted]
        set net [[$inst findITerm Q] getNet]
        if {[llength $cells] > [llength [$block getInsts]]} {
          error "chain $chain loops"
        }
      }
      if {$ending ne "$scan_out_port\[$chain\]"} {
        error "chain $chain ends at $ending"
      }
      lappend lines "chain $chain in $scan_in_port\[$chain\] out $ending cells [llength $cells] flops $flops inverted $inverted"
      set position 0
      foreach cell $cells {
        lassign $cell name pin master domain step
        lappend lines [format "  %4d  %-60s %-3s %-16s %-8s %d" [incr position] $name $pin $master $domain $step]
      }
      lappend lines "end chain $chain" ""
    }
    write_file $views/${design}_chains.txt [join $lines \n]
  }

  pins {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
      read_lef $kit_ref/sg13g2_sram/lef/$master.lef
    }
    read_def $final.def
    set block [ord::get_db_block]
    set die [$block getDieArea]

    # one row a port, buses by their base name
    set ports {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set edge west
        set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
      } else {
        error "[$bterm getName] is not on an edge"
      }
      set name [regsub {\[\d+\]$} [$bterm getName] {}]
      set direction [string tolower [$bterm getIoType]]
      if {[dict exists $ports $name]} {
        lassign [dict get $ports $name] - - - - low high count
        dict set ports $name [list $direction $edge $layer $name [expr {min($low, $position)}] [expr {max($high, $position)}] [incr count]]
      } else {
        dict set ports $name [list $direction $edge $layer $name $position $position 1]
      }
    }

    set rows {}
    foreach {name port} $ports {
      lassign $port direction edge layer - low high count
      set axis [expr {$edge in {west east} ? "y" : "x"}]
      set place [expr {$low == $high ? "$axis [um $low]" : "$axis [um $low] to [um $high]"}]
      set label [expr {$count > 1 ? "``$name\[[expr {$count - 1}]:0\]``" : "``$name``"}]
      lappend rows [list [lsearch {west south east north} $edge] $low $label $direction $count $edge $layer $place]
    }
    set header {port direction width edge layer "position (um)"}
    set table [lmap row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {lrange $row 2 end}]
    set widths [lmap column $header {string length $column}]
    foreach row $table {
      set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule [string trimright [join [lmap width $widths cell $header {format "%-*s" $width $cell}] " "]] $rule]
    foreach row $table {
      lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] " "]]
    }
    lappend lines $rule
    set section [concat [list ".. Generated by flow/views.tcl: edit the generator, not the table." "" \
      "This table is generated by ``make integration-pins`` from the final DEF of $::env(VIEWS_RUN)." \
      "Positions are pin centres on its [um [$die dx]] x [um [$die dy]] um outline, from the south-west corner." ""] \
      $lines]
    write_file $views/pins.rst "[join $section \n]\n"

    if {[info exists ::env(PIN_DOC)]} {
      set begin ".. pin table begin"
      set end ".. pin table end"
      set text [read_file $::env(PIN_DOC)]
      set first [string first $begin $text]
      set last [string first $end $text]
      if {$first < 0 || $last < $first} {
        error "$::env(PIN_DOC) has no '$begin' and '$end' lines"
      }
      set text "[string range $text 0 [expr {$first + [string length $begin]}]]\n[join $section \n]\n\n[string range $text $last end]"
      write_file $::env(PIN_DOC) $text
    }
  }

  trunk {
    source $flow_dir/trunk_plan.tcl
    set lines [list "Clock trunk plan" "================" "" \
      "Written by flow/views.tcl (make views) from flow/trunk_plan.tcl. Taps are in um on the die," \
      "and arrivals are planned at the slow corner, to be met within [format %.1f $trunk_arrival_tolerance] ns after routing." ""]
    set header {gate region "tap (um)" "planned arrival (ns)"}
    set rows [list $header]
    dict for {gate plan} $trunk_gates {
      lappend rows [list $gate [dict get $plan region] [join [dict get $plan tap] ", "] [format %.2f [dict get $plan arrival]]]
    }
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
      set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    lappend lines $rule
    foreach row $rows {
      lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
      if {$row eq $header} {
        lappend lines $rule
      }
    }
    lappend lines $rule "" "The trunk leaves its root at [join $trunk_root {, }] and runs along these branches:" ""
    dict for {branch path} $trunk_branches {
      lappend lines "- $branch: [join [lmap point $path {format (%s) [join $point {, }]}] { to }]"
    }
    write_file $views/trunk_plan.rst "[join $lines \n]\n"
  }

  default {
    error "unknown view $::env(VIEW)"
  }
}
