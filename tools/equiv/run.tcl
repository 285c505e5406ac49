#!/usr/bin/env tclsh
# Equivalence of a netlist against the RTL

source [file join [file dirname [file normalize [info script]]] common.tcl]

if {[llength $argv] < 6} {
    puts stderr "usage: tclsh tools/equiv/run.tcl NETLIST STAGES RUN_DIR ENGINES THREADS LIBERTY.. -- RTL.."
    exit 2
}
set netlist [file normalize [lindex $argv 0]]
set stages [lindex $argv 1]
set run_dir [file normalize [lindex $argv 2]]
set engines [lindex $argv 3]
set threads [lindex $argv 4]
set split [lsearch -exact $argv --]
if {$split < 0} {
    fail "no -- between the libraries and the RTL sources"
}
set libraries [lmap path [lrange $argv 5 $split-1] { file normalize $path }]
set sources [lrange $argv $split+1 end]
set budget [expr {[info exists env(EQUIV_BUDGET_S)] ? $env(EQUIV_BUDGET_S) : 1800}]
set template [file join [file dirname [file normalize [info script]]] sdm.yaml.in]

# Check the inputs
foreach path [list $netlist {*}$libraries {*}$sources $template] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# Lay out the run folder
set real_dir [make_run_dir $run_dir]
puts "equiv: $netlist against the RTL in $real_dir"

# Take the scan outputs and the physical-only cells off a copy of the netlist
strip_ports $netlist $real_dir/in/net.v {scan_out}

# Write the reference without the scan outputs
set lib_words [concat {*}[lmap path $libraries { list --lib $path }]]
set code [run gatesyn ref --top sdm {*}$lib_words -G ENGINES=$engines --remove-port scan_out \
              --findings $real_dir/in/ref.findings -o $real_dir/in/ref.v {*}$sources]
if {$code != 0} {
    fail "the reference could not be written (exit $code)"
}

# Let an x of the RTL take any value where the RTL leaves it open
set golden_x free
foreach line [split [read_text $real_dir/in/ref.findings] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        puts "equiv: finding: $line"
        set golden_x dont_care
    }
}

# Copy the synthesis stages as hints
set hints {}
if {$stages ne "" && [file isdirectory $stages]} {
    file copy $stages $real_dir/in/stages
    set hints 'in/stages'
} else {
    puts "equiv: no synthesis stages, the search runs without hints"
}

# Write the job
write_job $template $real_dir/job.yaml [list @LIBERTY@ [quoted_list $libraries] @GOLDEN_X@ $golden_x \
                                            @HINTS@ $hints @THREADS@ $threads @BUDGET@ $budget]

# Run the check
cd $real_dir
check_exit [run_checker $threads eqcheck --config job.yaml] $real_dir
puts "EQUIV PASS: $netlist equals the RTL with scan_en held at 0"
