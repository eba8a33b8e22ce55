# Equivalence of a netlist with the RTL, driven by the PROVE_* variables of the Makefile

proc run {args} {
    if {[catch {exec {*}$args >@ stdout 2>@ stderr} message options]} {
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

# The checker refuses paths through symbolic links and inputs in its working folder, so the
# job runs in the resolved output folder with every input copied into in/ below it.
set top $::env(PROVE_TOP)
set out [file normalize $::env(PROVE_OUT)]
set inputs $out/in
file delete -force $out
file mkdir $inputs

# Reference and netlist copies
set reference [list $::env(PROVE_REFERENCE_TOOL) ref --top $top -o $inputs/reference.v --findings $inputs/reference.findings]
foreach lib $::env(PROVE_LIBS) {
    lappend reference --lib $lib
}
foreach parameter $::env(PROVE_PARAMS) {
    lappend reference -G $parameter
}
foreach folder $::env(PROVE_INCLUDES) {
    lappend reference -I $folder
}
set scan $::env(PROVE_SCAN)
if {$scan} {
    lappend reference --remove-port scan_out
}
if {[run {*}$reference {*}$::env(PROVE_RTL)] != 0} {
    puts stderr "reference not written"
    exit 4
}

set source [open $::env(PROVE_NETLIST)]
set netlist [read $source]
close $source
# Once the chains are stitched, scan_out is compared off: it becomes a wire in the copy.
if {$scan} {
    set count [regsub -all {\moutput\s+(\[7:0\]\s+)?scan_out\s*;} $netlist {wire \1scan_out;} netlist]
    regsub {(module\s+\S+\s*\([^;]*?)\mscan_out\s*,\s*} $netlist {\1} netlist
    regsub {(module\s+\S+\s*\([^;]*?),\s*scan_out\s*\)} $netlist {\1)} netlist
    if {$count != 1} {
        puts stderr "scan_out not found as an output of the netlist"
        exit 3
    }
}
set copy [open $inputs/netlist.v w]
puts -nonewline $copy $netlist
close $copy

# Synthesis stages guide the search
file copy $::env(PROVE_STAGES) $inputs/stages
set hints [list in/stages]

# Unknowns in the RTL
# Where the RTL leaves a value unknown, the netlist may take any value there. The findings
# that allow this are printed, so a proof under dont_care is never silent.
set golden_x free
set source [open $inputs/reference.findings]
foreach line [split [read $source] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        puts "reference finding: $line"
        set golden_x dont_care
    }
}
close $source

# Job
set job [open $out/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [yaml_list $::env(PROVE_LIBS)]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $::env(PROVE_CLOCKS)]"
# Three clocks, so the pulse guard is off and crossings are left to the crossing check.
puts $job "control_rule: off"
if {$scan} {
    puts $job "constants: {scan_en: 0}"
}
puts $job "hints: [yaml_list $hints]"
puts $job "threads: $::env(PROVE_THREADS)"
puts $job "budget_wall_s: $::env(PROVE_WALL)"
puts $job "report_json: report.json"
puts $job "log_file: equiv.log"
close $job

cd $out
set status [run $::env(PROVE_TOOL) --config job.yaml]
set result [open $out/exit_code w]
puts $result $status
close $result
puts "equivalence exit code $status"
exit $status
