# Equivalence of a module of the RTL with an edited copy, driven by the MUTANT_* variables of scripts/proofs.mk

proc run {log args} {
    if {[catch {exec {*}$args >& $log} message options]} {
        set status [lindex [dict get $options -errorcode] 0]
        if {$status eq "CHILDSTATUS"} {
            return [lindex [dict get $options -errorcode] 2]
        }
        puts stderr "could not run [lindex $args 0]: $message"
        return 5
    }
    return 0
}

proc yaml_list {items} {
    return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

proc finish {answer} {
    global out
    set file [open $out/answer w]
    puts $file $answer
    close $file
    puts "answer: $answer"
    exit 0
}

set top $::env(MUTANT_TOP)
set out [file normalize $::env(MUTANT_OUT)]
set inputs $out/in
set synth_tool $::env(MUTANT_SYNTH_TOOL)
set equiv_tool $::env(MUTANT_EQUIV_TOOL)
file delete -force $inputs $out/answer
file mkdir $inputs

# References of both copies
# The kit's libraries make its cells and memories boxes, whose pins are compared.
set libs {}
foreach lib $::env(MUTANT_LIBS) {
    lappend libs --lib $lib
}
foreach {name files} [list original $::env(MUTANT_RTL) edited $::env(MUTANT_EDITED_RTL)] {
    set command [list $synth_tool ref --top $top {*}$libs -o $inputs/$name.v --findings $inputs/$name.findings]
    if {[run $out/$name.ref.log {*}$command {*}$files] != 0} {
        finish "no answer: the $name reference was not written"
    }
}

# Netlist of the edited copy
# The checker reads the candidate as cells, so the edited copy is synthesized and the
# netlist is proved against both references. The first proof shows that synthesis kept
# the edit, the second compares the edit with the original. In mode reset the first took
# over 500 s on pilot_estimator without an answer, and in mode replace 3 s.
set command [list $synth_tool --top $top {*}$libs --threads $::env(MUTANT_THREADS) --same-polarity \
    --stages $inputs/stages -o $inputs/netlist.v]
foreach lef $::env(MUTANT_LEFS) {
    lappend command --lef $lef
}
if {[run $out/synth.log {*}$command {*}$::env(MUTANT_EDITED_RTL)] != 0} {
    finish "no answer: the edited copy was not synthesized"
}

# Jobs
# Both designs start from a reset held for one edge of each clock. The inputs named in
# MUTANT_CONSTANTS are held at 0, and every other input is free at every edge. The netlist
# is held to the edited copy in mode replace, as in the netlist's own proof, and the two
# copies are compared in mode reset, where each starts from the reset alone. Each finding
# of an x in a reference is printed, because the job then lets that x take any value.
proc job {name reference mode hints} {
    global out top
    set golden_x free
    set source [open $out/in/$reference.findings]
    foreach line [split [read $source] \n] {
        if {[lindex $line 0] in {x undriven full_case parallel_case}} {
            puts "$reference finding: $line"
            set golden_x dont_care
        }
    }
    close $source
    set reset [join [lmap port $::env(MUTANT_RESETS) {string cat $port ": 0"}] {, }]
    set job [open $out/$name.yaml w]
    puts $job "input_paths:"
    puts $job "  - \['in/$reference.v', 'in/$reference.v.boxes'\]"
    puts $job "  - \['in/netlist.v', 'in/$reference.v.boxes'\]"
    puts $job "verilog_design1_top: '$top'"
    puts $job "verilog_design2_top: '$top'"
    puts $job "liberty_files: [yaml_list $::env(MUTANT_LIBS)]"
    puts $job "mode: $mode"
    puts $job "reset: {$reset}"
    puts $job "reset_cycles: 1"
    puts $job "golden_x: $golden_x"
    puts $job "coarse_cells: true"
    puts $job "clock: [yaml_list $::env(MUTANT_CLOCKS)]"
    if {[llength $::env(MUTANT_CLOCKS)] > 1} {
        puts $job "control_rule: off"
    }
    if {$::env(MUTANT_CONSTANTS) ne ""} {
        set constants [join [lmap port $::env(MUTANT_CONSTANTS) {string cat $port ": 0"}] {, }]
        puts $job "constants: {$constants}"
    }
    if {$hints} {
        puts $job "hints: \['in/stages'\]"
    }
    puts $job "threads: $::env(MUTANT_THREADS)"
    puts $job "budget_wall_s: $::env(MUTANT_WALL)"
    puts $job "report_json: $name.json"
    puts $job "log_file: $name.log"
    close $job
}

# The checker refuses inputs in its working folder, so the jobs run in out with the
# inputs one folder below.
cd $out
job synthesis edited replace 1
set status [run $out/synthesis.out $equiv_tool --config synthesis.yaml]
if {$status != 0} {
    finish "no answer: the netlist of the edited copy was not proved against its reference (exit $status)"
}
# The stages of the edited copy's synthesis name its own registers, and as hints against
# the original they sent the search of one sequencer proof past 1,200 s, against 4 s without.
job mutant original reset 0
set status [run $out/mutant.out $equiv_tool --config mutant.yaml]
switch $status {
    0 {finish equivalent}
    1 {finish different}
    default {finish "no answer (exit $status)"}
}
