# Equivalence helpers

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

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Remove the scan outputs from a netlist, keeping them as inner nets, and drop the cells that
# have no logic
proc strip_ports {source target ports} {
    set text [read_text $source]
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
        puts "equiv: $taps tap, filler and decap cells left out of [file tail $source]"
    }
    set text [strip_spares $text $source]
    foreach port $ports {
        set count [regsub -line "^(\\s*)output(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;" $text "\\1wire\\2$port;" text]
        if {$count != 1} {
            fail "cannot find the output declaration of $port in $source"
        }
    }
    write_text $target $text
}

# Leave out the spare cells, after checking that none of their outputs reaches a functional cell
# A spare whose outputs drive nothing but other spares cannot change an output or a register, so
# the proof holds without it. Its inputs are tied or on the clock and add no logic.
proc strip_spares {text source} {
    set pattern {^\s*\w+\s+\\?spare_\S+\s*\([^;]*\)\s*;}
    set blocks [regexp -all -inline -lineanchor -- $pattern $text]
    if {![llength $blocks]} {
        return $text
    }
    set outputs {}
    foreach block $blocks {
        foreach {whole pin net} [regexp -all -inline {\.(Y|QN|Q|H|L|CON|SN)\(\s*([^\s()]+)\s*\)} $block] {
            dict set outputs $net [lindex $block 1]
        }
    }
    set count [regsub -all -lineanchor -- $pattern $text "" text]
    foreach {whole net} [regexp -all -inline {\.\w+\(\s*([^\s()]+)\s*\)} $text] {
        if {[dict exists $outputs $net]} {
            fail "spare [dict get $outputs $net] of $source drives $net, which a functional cell reads"
        }
    }
    puts "equiv: $count spare cells left out of [file tail $source], none of whose outputs reaches a functional cell"
    return $text
}

# List the flip-flop instances of a netlist, without the escape of their names
proc register_names {path} {
    set names {}
    foreach {whole name} [regexp -all -inline -line {^\s*(?:SDF|DFF)\w*\s+\\?(\S+)\s*\(} [read_text $path]] {
        lappend names $name
    }
    return $names
}

# Map the flip-flop instances of a netlist to their clock nets
proc register_clocks {path} {
    set clocks {}
    foreach {whole name pins} [regexp -all -inline -lineanchor {^\s*(?:SDF|DFF)\w*\s+\\?(\S+)\s*\(([^;]*)\);} [read_text $path]] {
        if {![regexp {\.CLK\(\s*([^\s()]+)\s*\)} $pins match clock]} {
            fail "$name in $path has no clock pin"
        }
        dict set clocks $name $clock
    }
    return $clocks
}

# Fill the job template
proc write_job {template target values} {
    set job [string map $values [read_text $template]]
    if {[regexp {@[A-Z_]+@} $job word]} {
        fail "$template: $word is not filled in"
    }
    write_text $target $job
}

proc quoted_list {paths} {
    return [join [lmap path $paths { string cat ' $path ' }] ", "]
}

# Run the checker on a share of the cores
# The checker starts helper threads beyond its threads key, so it is pinned to the last
# THREADS cores that this process may use, to keep it inside the job's share of the machine.
proc run_checker {threads args} {
    set cores {}
    if {![catch {exec taskset -cp [pid]} answer]} {
        foreach range [split [lindex [split $answer :] end] ,] {
            lassign [split [string trim $range] -] first last
            if {$last eq ""} {
                set last $first
            }
            for {set core $first} {$core <= $last} {incr core} {
                lappend cores $core
            }
        }
    }
    if {[llength $cores] > $threads} {
        set cores [lrange $cores end-[expr {$threads - 1}] end]
        return [run taskset -c [join $cores ,] {*}$args]
    }
    puts "equiv: the checker runs on all cores, taskset is missing or the share is the whole machine"
    return [run {*}$args]
}

# Name the checker's exit and stop
proc check_exit {code run_dir} {
    if {$code == 0} {
        return
    }
    set meaning [dict get {1 "not equivalent" 2 "no answer" 3 "netlist refused" 4 "job, library or reference refused" 5 "checker could not run"} \
                     [expr {$code in {1 2 3 4 5} ? $code : 5}]]
    fail "exit $code ($meaning), see $run_dir/eqcheck.log"
}

# Lay out the run folder
# The checker refuses paths through a link and inputs in its own folder, so the folder is
# resolved to its real path and the inputs go one folder below it.
proc make_run_dir {run_dir} {
    file delete -force $run_dir
    file mkdir $run_dir/in
    return [file dirname [file normalize $run_dir/in]]
}
