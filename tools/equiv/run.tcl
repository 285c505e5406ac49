#!/usr/bin/env tclsh
# Equivalence of a netlist against the RTL

proc fail {text} {
    puts stderr "equiv: $text"
    puts "EQUIV FAIL"
    exit 1
}

proc run {args} {
    puts "equiv: [lindex $args 0] [lrange $args 1 3] .."
    if {[catch {exec {*}$args >@stdout 2>@stderr} message options]} {
        set code [lindex [dict get $options -errorcode] end]
        return [expr {[string is integer -strict $code] ? $code : 255}]
    }
    return 0
}

# Remove the scan outputs from a netlist, keeping them as inner nets, and drop the cells that
# have no logic
proc strip_ports {source target ports} {
    set channel [open $source r]
    set text [read $channel]
    close $channel
    if {![regexp -indices {module\s+sdm\s*\(([^)]*)\)\s*;} $text whole list]} {
        fail "no module sdm header in $source"
    }
    set names [lmap name [split [string range $text {*}$list] ","] { string trim $name }]
    set kept [lmap name $names { expr {$name in $ports ? [continue] : $name} }]
    if {[llength $kept] != [llength $names] - [llength $ports]} {
        fail "$source lacks some of the ports $ports"
    }
    set text [string replace $text {*}$list [join $kept ", "]]
    set taps [regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;} $text "" text]
    if {$taps} {
        puts "equiv: $taps tap, filler and decap cells left out"
    }
    foreach port $ports {
        set count [regsub -line "^(\\s*)output(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;" $text "\\1wire\\2$port;" text]
        if {$count != 1} {
            fail "cannot find the output declaration of $port in $source"
        }
    }
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
}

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
# The checker refuses paths through a link and inputs in its own folder, so the folder is
# resolved to its real path and the inputs go one folder below it.
file delete -force $run_dir
file mkdir $run_dir/in
set real_dir [file dirname [file normalize $run_dir/in]]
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
set channel [open $real_dir/in/ref.findings r]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        puts "equiv: finding: $line"
        set golden_x dont_care
    }
}
close $channel

# Copy the synthesis stages as hints
set hints {}
if {$stages ne "" && [file isdirectory $stages]} {
    file copy $stages $real_dir/in/stages
    set hints 'in/stages'
} else {
    puts "equiv: no synthesis stages, the search runs without hints"
}

# Write the job
set channel [open $template r]
set job [read $channel]
close $channel
set quoted [join [lmap path $libraries { string cat ' $path ' }] ", "]
set job [string map [list @LIBERTY@ $quoted @GOLDEN_X@ $golden_x @HINTS@ $hints \
                         @THREADS@ $threads @BUDGET@ $budget] $job]
set channel [open $real_dir/job.yaml w]
puts -nonewline $channel $job
close $channel

# Run the check
cd $real_dir
set code [run eqcheck --config job.yaml]
if {$code != 0} {
    set meaning [dict get {1 "not equivalent" 2 "no answer" 3 "netlist refused" 4 "job, library or reference refused" 5 "checker could not run"} \
                     [expr {$code in {1 2 3 4 5} ? $code : 5}]]
    fail "exit $code ($meaning), see $real_dir/eqcheck.log"
}
puts "EQUIV PASS: $netlist equals the RTL with scan_en held at 0"
