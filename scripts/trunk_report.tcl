# Planned against measured tap and arrival at each regional gate
source [file join [file dirname [info script]] clock_view.tcl]
source $flow_dir/trunk_plan.tcl

# clk_core flops behind each gate
set behind {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [clock_source [$inst findITerm CLK]] eq $core_clock} {
    dict incr behind [regional_gate [$inst findITerm CLK]]
  }
}

set rows {}
set failures 0
dict for {gate plan} $trunk_gates {
  set inst [$block findInst $gate.u_cell]
  if {$inst eq "NULL"} {
    puts "FAIL no cell for $gate"
    incr failures
    continue
  }
  lassign [dict get $plan tap] tap_x tap_y
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distance [expr {hypot($x - $tap_x, $y - $tap_y)}]
  set planned [dict get $plan arrival]
  set arrival [get_property [get_pins [timing_name [$inst getName]]/CLK] arrival_max_rise]
  set difference [expr {$arrival - $planned}]
  set status ok
  if {abs($difference) > $trunk_arrival_tolerance} {
    set status FAIL
    puts [format "FAIL %s arrives at %.3f ns, %+.3f ns from the planned %.2f ns" $gate $arrival $difference $planned]
    incr failures
  }
  lappend rows [list $gate [dict get $plan region] \
    [format "%.0f, %.0f" $tap_x $tap_y] [format "%.0f, %.0f" $x $y] [format "%.0f" $distance] \
    [format "%.2f" $planned] [format "%.3f" $arrival] [format "%+.3f" $difference] \
    [expr {[dict exists $behind $gate] ? [dict get $behind $gate] : 0}] $status]
}

# table
set header {gate region "planned tap (um)" "placed at (um)" "distance (um)" "planned (ns)" "measured (ns)" "difference (ns)" flops result}
set widths [lmap column $header {string length $column}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set title "Clock arrival at the regional gates"
set lines [list $title [string repeat = [string length $title]] "" \
  "Written by scripts/trunk_report.tcl (make check-trunk) from $database at the $corner corner, with parasitics $parasitics." \
  "Arrival is the late clock arrival at each gate's CLK pin, and the tolerance is [format %.1f $trunk_arrival_tolerance] ns." \
  "The flops column counts the $core_clock flops that each gate clocks." \
  "" \
  $rule \
  [string trimright [join [lmap width $widths cell $header {format "%-*s" $width $cell}] "  "]] \
  $rule]
foreach row $rows {
  lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
}
lappend lines $rule
set ungated [expr {[dict exists $behind ""] ? [dict get $behind ""] : 0}]
lappend lines "" "$ungated $core_clock flops hang on the ungated branch."

set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {$failures > 0} {
  exit 1
}
