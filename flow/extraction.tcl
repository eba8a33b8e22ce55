# Via resistance of the kit's technology LEF
# The database reads a tenth of the LEF's resistance for Via1 to TopVia2 (2 ohm
# a cut on Via1 to Via4), so it is set again from the LEF before extraction.

proc cut_resistances {lef} {
  set found {}
  set layer ""
  set cut 0
  set source [open $lef]
  foreach line [split [read $source] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE {
        set cut [expr {[lindex $words 1] eq "CUT"}]
      }
      RESISTANCE {
        if {$cut && [string is double -strict [lindex $words 1]]} {
          dict set found $layer [lindex $words 1]
        }
      }
      END {
        if {[lindex $words 1] eq $layer} {
          set layer ""
          set cut 0
        }
      }
    }
  }
  close $source
  if {[dict size $found] == 0} {
    error "no cut layer resistance in $lef"
  }
  return $found
}

proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [cut_resistances $::tech_lef] {
    [$tech findLayer $layer] setResistance $ohms
  }
}
