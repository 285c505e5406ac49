#!/usr/bin/env tclsh
# Equivalence of a cloned netlist with the synthesized one

source [file join [file dirname [file normalize [info script]]] common.tcl]

set table ""
if {[lindex $argv 0] eq "--change-table"} {
    set table [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
if {[llength $argv] < 5} {
    puts stderr "usage: tclsh tools/equiv/clones.tcl \[--change-table TABLE|none\] SYNTH_NETLIST NETLIST RUN_DIR THREADS LIBERTY.."
    exit 2
}
set synth [file normalize [lindex $argv 0]]
set netlist [file normalize [lindex $argv 1]]
set run_dir [file normalize [lindex $argv 2]]
set threads [lindex $argv 3]
set libraries [lmap path [lrange $argv 4 end] { file normalize $path }]
set budget [expr {[info exists env(EQUIV_BUDGET_S)] ? $env(EQUIV_BUDGET_S) : 1800}]
set template [file join [file dirname [file normalize [info script]]] clones.yaml.in]

# Check the inputs
foreach path [list $synth $netlist {*}$libraries $template] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# Read the spares that the change used
# Without --change-table the table is taken from the netlist's folder, where the change flow
# writes it beside 9_final.v. A netlist from before the change in that folder needs
# --change-table none.
if {$table eq ""} {
    set beside [file join [file dirname $netlist] change_table.tsv]
    set table [expr {[file exists $beside] ? $beside : "none"}]
}
set changes {}
if {$table eq "none"} {
    puts "equiv: no change table given or beside the netlist, every spare is taken as unused"
} elseif {![file readable $table]} {
    fail "cannot read the change table $table"
} else {
    set changes [read_change_table $table]
    puts "equiv: [dict size $changes] used spares from [file normalize $table]"
}

# Lay out the run folder
set real_dir [make_run_dir $run_dir]
puts "equiv: $netlist against $synth in $real_dir"

# Take the scan outputs, the physical-only cells and the unused spares off copies of both netlists
strip_ports $synth $real_dir/in/synth.v {scan_out}
strip_ports $netlist $real_dir/in/net.v {scan_out} $changes

# Trace every clock pin to its root
set layout_cells [read_cells [read_text $real_dir/in/net.v]]
set synth_cells [read_cells [read_text $real_dir/in/synth.v]]
set layout_roots [clock_roots $layout_cells clk]
set synth_roots [clock_roots $synth_cells clk]
set registers [dict filter $layout_roots script {name root} {
    regexp {^(SDF|DFF)} [lindex [dict get $layout_cells $name] 0]
}]
set known [dict filter $synth_roots script {name root} {
    regexp {^(SDF|DFF)} [lindex [dict get $synth_cells $name] 0]
}]
puts "equiv: clocks traced to their roots, [dict size $registers] registers in the layout and [dict size $known] synthesized"

# Find the register that each used spare flop holds
# The change table names the flop after the register, with _n for its inverted output, and
# exactly one register of the synthesized netlist must carry that name.
set holds {}
dict for {name change} $changes {
    if {![dict exists $registers $name]} {
        continue
    }
    set register [regsub {_n$} [lindex $change 0] ""]
    set pattern "(^|\\.)[regsub -all {\W} $register {\\&}](\\$|\$)"
    set matches [lsearch -all -inline -regexp [dict keys $known] $pattern]
    if {[llength $matches] != 1} {
        fail "the spare flop $name ([lindex $change 0]) matches [llength $matches] registers of [file tail $synth]: $matches"
    }
    dict set holds $name [lindex $matches 0]
    puts "equiv: spare flop $name holds [lindex $matches 0]"
}

# Index the synthesized registers by their RTL name, without the suffix of the cell type
# Synthesis of the changed RTL may give a register that the layout keeps another suffix
# (out_cfg_err went from $_SDFF_PP0_ to $_DFF_P_), so a layout name that the synthesized netlist
# lacks is matched by its RTL name, where exactly one register carries it.
set by_rtl {}
foreach name [dict keys $known] {
    dict lappend by_rtl [regsub {\$_\w+_$} $name ""] $name
}

# Find each copy's source
# The layout names a copy after its source with _clone_N behind it. A copy must share its
# source's clock root, since the proof takes copies to start out equal to their sources, and
# every register must have the root of its source in the synthesized netlist.
set sources {}
set taken {}
set renamed {}
dict for {name root} $registers {
    if {[dict exists $holds $name]} {
        set source [dict get $holds $name]
    } elseif {![regexp {^(.*)_clone_[0-9]+$} $name whole source]} {
        set source $name
    } elseif {![dict exists $registers $source]} {
        fail "the copy $name has no source $source in [file tail $netlist]"
    } elseif {[dict get $registers $source] ne $root} {
        fail "the copy $name is clocked from $root, its source from [dict get $registers $source]"
    }
    if {![dict exists $known $source]} {
        set rtl [regsub {\$_\w+_$} $source ""]
        if {![dict exists $by_rtl $rtl] || [llength [dict get $by_rtl $rtl]] != 1} {
            fail "the register $source of [file tail $netlist] is not in the synthesized netlist"
        }
        dict set renamed $source [lindex [dict get $by_rtl $rtl] 0]
        set source [lindex [dict get $by_rtl $rtl] 0]
    }
    if {[dict get $known $source] ne $root} {
        fail "$name is clocked from $root in [file tail $netlist], $source from [dict get $known $source] in [file tail $synth]"
    }
    if {![regexp {_clone_[0-9]+$} $name]} {
        if {[dict exists $taken $source]} {
            fail "both [dict get $taken $source] and $name of [file tail $netlist] stand for $source"
        }
        dict set taken $source $name
    }
    dict set sources $name $source
}
dict for {source register} $renamed {
    puts "equiv: $source of the layout paired with $register by its RTL name"
}
dict for {name root} $layout_roots {
    if {[dict exists $registers $name]} {
        continue
    }
    set expected [expr {[dict exists $synth_roots $name] ? [dict get $synth_roots $name] : "nowhere"}]
    if {$expected ne $root} {
        fail "the clock gate $name is clocked from $root in [file tail $netlist], from $expected in [file tail $synth]"
    }
}
set copies [expr {[dict size $sources] - [dict size $taken]}]
if {[dict size $known] != [dict size $taken]} {
    fail "[dict size $known] registers in the synthesized netlist, [dict size $taken] sources in [file tail $netlist]"
}
puts "equiv: $copies copies and [dict size $known] registers paired, [dict size $holds] of them held by a spare flop, each on the clock root of its source"

# Pair every register of the layout with its source in the synthesized netlist
# The pairs only guide the search, and the checker proves them step by step, so a wrong pair
# cannot make a pass.
set lines [list "# generated by tools/equiv/clones.tcl from [file tail $netlist]"]
set index 0
dict for {name source} $sources {
    lappend lines "word a$index = A:@q:$name" "word b$index = B:@q:$source" "map a$index = b$index"
    incr index
}
file mkdir $real_dir/in/copies
write_text $real_dir/in/copies/hints.lec [join $lines "\n"]\n

# Write the job
# The layout is the golden side, so that it may power up with every copy equal to its source.
# Proved the other way round, a copy that powers up apart from its source leaves the search
# undecided.
write_job $template $real_dir/job.yaml [list @LIBERTY@ [quoted_list $libraries] @THREADS@ $threads \
                                            @BUDGET@ $budget]

# Run the check
cd $real_dir
check_exit [run_checker $threads eqcheck --config job.yaml] $real_dir
set used [expr {[dict size $changes] ? ", with the [dict size $changes] used spares of the change table," : ""}]
puts "EQUIV PASS: $netlist$used equals $synth with scan_en held at 0, where each copy starts equal to its source"
