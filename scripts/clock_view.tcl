# Clock timing of one database at one corner, for the clock and trunk checks
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CHECK_CORNER)
if {![info exists liberty($corner)]} {
  error "no Liberty for corner $corner"
}
define_corners $corner
foreach file $liberty($corner) {
  read_liberty -corner $corner $file
}
set_thread_count $threads
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $platform_dir/setRC.tcl

# parasitics
# A routed database comes with the SPEF extracted for this corner. Before
# routing the placement estimate stands in, and the reports say so.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set database [file tail $::env(CHECK_DB)]
puts "$database at the $corner corner, parasitics $parasitics"

# Register and SRAM clock pins of a clock, with their late arrival on the
# rising edge. The constraints' derates stay on.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      error "[get_full_name $pin] is reached by no clock"
    }
    if {$clock in [lmap found $clocks {get_name $found}]} {
      lappend sinks [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
  if {[llength $sinks] == 0} {
    error "no register clock pin on $clock"
  }
  return $sinks
}

# The regional gate in front of a clock pin, or "" where the pin hangs on the
# ungated tree. Buffers and inverters are passed, and anything else in the
# tree stops the check.
proc regional_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return ""
      }
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return [lindex [split [$inst getName] .] 0]
    }
    if {[string match *mux* $master]} {
      return ""
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      error "clock path through [$inst getName] ($master) is not understood"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock pin [[$iterm getInst] getName] is not connected"
}

# Picture of the clock trees
# Each net is drawn as lines from its driver to its loads, coloured by the
# region it belongs to, over the SRAMs. The PNG is written from Tcl alone,
# since the router's shell draws no pictures.
set region_colours {
  trunk      {255 255 255}
  ungated    {160 160 160}
  u_cg_input {255 200 0}
  u_cg_pilot {0 200 255}
  u_cg_corr  {255 80 200}
  u_cg_rot   {80 255 80}
  u_cg_reg   {255 110 40}
  clk_reg    {180 120 255}
}

proc picture_point {x y} {
  set die [[ord::get_db_block] getDieArea]
  set column [expr {int(double($x - [$die xMin]) / [$die dx] * ($::picture_width - 1))}]
  set row [expr {$::picture_height - 1 - int(double($y - [$die yMin]) / [$die dy] * ($::picture_height - 1))}]
  return [list $column $row]
}

proc picture_dot {x y colour {size 1}} {
  lassign [picture_point $x $y] column row
  for {set i -$size} {$i <= $size} {incr i} {
    for {set j -$size} {$j <= $size} {incr j} {
      set c [expr {$column + $i}]
      set r [expr {$row + $j}]
      if {$c >= 0 && $r >= 0 && $c < $::picture_width && $r < $::picture_height} {
        lset ::pixels $r $c $colour
      }
    }
  }
}

proc picture_line {x1 y1 x2 y2 colour} {
  lassign [picture_point $x1 $y1] c1 r1
  lassign [picture_point $x2 $y2] c2 r2
  set steps [expr {max(abs($c2 - $c1), abs($r2 - $r1), 1)}]
  for {set step 0} {$step <= $steps} {incr step} {
    set c [expr {$c1 + round(double($c2 - $c1) * $step / $steps)}]
    set r [expr {$r1 + round(double($r2 - $r1) * $step / $steps)}]
    lset ::pixels $r $c $colour
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Lines of one net and of the nets below it through repeaters, up to gates
proc picture_tree {net colour} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [inst_centre [$iterm getInst]]
      }
    }
    if {$driver eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$iterm getBBox]
        set load [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        set load [inst_centre $inst]
      }
      picture_line {*}$driver {*}$load $colour
      if {[is_clock_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
}

proc write_png {file} {
  set data ""
  foreach row $::pixels {
    append data \x00 [binary format c* [concat {*}$row]]
  }
  set channel [open $file wb]
  puts -nonewline $channel [binary format c8 {137 80 78 71 13 10 26 10}]
  foreach {type body} [list IHDR [binary format IIccccc $::picture_width $::picture_height 8 2 0 0 0] \
                             IDAT [zlib compress $data 9] IEND ""] {
    puts -nonewline $channel [binary format I [string length $body]]
    puts -nonewline $channel $type$body
    puts -nonewline $channel [binary format I [zlib crc32 $type$body]]
  }
  close $channel
}

proc clock_picture {file} {
  set ::picture_width 1400
  set ::picture_height 700
  set ::pixels [lrepeat $::picture_height [lrepeat $::picture_width {0 0 0}]]
  set block [ord::get_db_block]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    lassign [picture_point [$box xMin] [$box yMax]] left top
    lassign [picture_point [$box xMax] [$box yMin]] right bottom
    for {set r $top} {$r <= $bottom} {incr r} {
      for {set c $left} {$c <= $right} {incr c} {
        lset ::pixels $r $c {40 50 80}
      }
    }
  }

  set core_root [output_net [clock_mux $::core_clock]]
  lassign [clock_tree_pins $core_root] ungated gates
  picture_tree [output_net [clock_mux $::register_clock]] [dict get $::region_colours clk_reg]
  picture_tree $core_root [dict get $::region_colours ungated]
  foreach gate $gates {
    set name [lindex [split [[$gate getInst] getName] .] 0]
    picture_tree [output_net [$gate getInst]] [dict get $::region_colours $name]
  }

  # The trunk is drawn last, from the root through the planned buffers.
  foreach net [$block getNets] {
    if {[regexp {^clock_(root|trunk_|pad_)} [$net getName]]} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [inst_centre [$iterm getInst]]
        }
      }
      foreach iterm [$net getITerms] {
        if {$driver ne "" && [$iterm isInputSignal]} {
          picture_line {*}$driver {*}[inst_centre [$iterm getInst]] [dict get $::region_colours trunk]
        }
      }
    }
  }
  foreach gate $gates {
    picture_dot {*}[inst_centre [$gate getInst]] {255 255 255} 3
  }
  write_png $file
  puts "clock tree picture: $file"
}

if {[info exists ::env(CHECK_PICTURE)]} {
  clock_picture $::env(CHECK_PICTURE)
}
