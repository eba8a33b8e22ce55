# Sequential miter of a module of rtl/ against an edited copy, written as AIGER

set scope $::env(PROOF_SCOPE)
set out $::env(PROOF_OUT)
set models $::env(PROOF_MODELS)
set boxes $::env(PROOF_BOXES)
set cut $::env(PROOF_CUT)

proc read_design {name files} {
  global scope models boxes cut
  if {$models ne ""} {
    yosys read_verilog -sv -DFUNCTIONAL {*}$models
  }
  if {$boxes ne ""} {
    yosys read_verilog -lib -DFUNCTIONAL {*}$boxes
  }
  yosys read_verilog -lib [file join [file dirname [info script]] cells.v]
  set options {}
  foreach module $cut {
    lappend options --blackboxed-module $module
  }
  yosys read_slang --top $scope --ignore-assertions {*}$options {*}$files
  yosys hierarchy -top $scope
  yosys proc
  yosys flatten
  # Macros without a model and the modules named in PROOF_CUT are cut at their pins. Each
  # pin they drive becomes an input that both designs share, and each pin they take
  # becomes an output that is compared.
  if {$boxes ne "" || $cut ne ""} {
    yosys expose -evert
  }
  yosys rename $scope $name
  yosys design -stash $name
}

read_design gold $::env(PROOF_GOLD)
read_design gate $::env(PROOF_GATE)

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -ignore_gold_x gold gate miter
yosys hierarchy -top miter

# Both designs start from zeros, memories included
yosys async2sync
yosys memory_map
yosys opt -fast
yosys setundef -zero -undriven
yosys techmap
yosys opt -fast
yosys dffunmap
yosys techmap
yosys abc -g AND
yosys opt_clean
yosys setundef -init -zero
yosys stat
yosys write_aiger -zinit $out
