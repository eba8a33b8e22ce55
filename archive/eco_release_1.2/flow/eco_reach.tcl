# Copied paths whose start lies far from their end, sourced by the patch stage

if {![info exists eco_reach]} {
  error "$::env(ECO_DIFF) lists no start points of the copied paths"
}

# Position and label of an endpoint or start point. Old cells have not moved
# since release 1.1, and new registers sit where the spreading left them.
proc reach_point {point} {
  lassign $point kind name pin
  set block [ord::get_db_block]
  switch -- $kind {
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $name is not in the database"
      }
      return [list [net_source [$bterm getNet]] $name]
    }
    net {
      set net [$block findNet [db_name $name]]
      if {$net eq "NULL"} {
        error "net $name is not in the database"
      }
      return [list [net_source $net] $name]
    }
    pin - register - cell - new {
      return [list [centre [leaf_inst $name]] $name/$pin]
    }
  }
  error "unknown point $point"
}

set limit [dbu $eco_reach_limit]
set far_paths {}
set far_wires {}
set paths 0
foreach entry $eco_reach {
  lassign $entry endpoint starts kind
  if {$kind ni {logic wire}} {
    error "$::env(ECO_DIFF) gives no kind of path into $endpoint"
  }
  lassign [reach_point $endpoint] end_position end_label
  foreach start $starts {
    lassign [reach_point $start] start_position start_label
    set gap [distance $start_position $end_position]
    incr paths
    if {$gap > $limit && $kind eq "wire"} {
      lappend far_wires [list $start_label $end_label [microns $gap]]
    } elseif {$gap > $limit} {
      lappend far_paths [list $start_label $end_label [microns $gap]]
    }
  }
}

# Register groups drop the bit index and the cell suffix. An existing net
# taken as a cut point is a group of its own.
proc reach_group {label} {
  if {[string first / $label] < 0} {
    return "net $label"
  }
  set name [lindex [split [lindex [split $label /] 0] {$}] 0]
  return [regsub -all {\[[0-9]+\]} $name {}]
}

set groups {}
foreach path $far_paths {
  lassign $path start end gap
  set key [list [reach_group $start] [reach_group $end]]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count longest
    dict set groups $key [list [incr count] [expr {max($longest, $gap)}]]
  } else {
    dict set groups $key [list 1 $gap]
  }
}

set channel [open [stage_file $stage reach.rpt] w]
puts $channel [format "%-56s %-56s %10s" start end "distance (um)"]
foreach path [lsort -real -decreasing -index 2 $far_paths] {
  lassign $path start end gap
  puts $channel [format "%-56s %-56s %10.1f" $start $end $gap]
}
puts $channel ""
puts $channel [format "%-56s %-56s %6s %10s" "start group" "end group" paths "most (um)"]
foreach {key entry} [lsort -integer -decreasing -stride 2 -index {1 0} $groups] {
  lassign $entry count longest
  puts $channel [format "%-56s %-56s %6d %10.1f" {*}$key $count $longest]
}
puts $channel ""
puts $channel "connections with no copied cell, longer than the limit"
foreach path [lsort -real -decreasing -index 2 $far_wires] {
  lassign $path start end gap
  puts $channel [format "%-56s %-56s %10.1f" $start $end $gap]
}
close $channel
puts "$stage: [llength $far_paths] of $paths copied paths start more than $eco_reach_limit um from their endpoint,\
  and [llength $far_wires] connections with no copied cell are longer"
