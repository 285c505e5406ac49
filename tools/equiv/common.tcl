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
proc strip_ports {source target ports {changes {}}} {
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
    set text [strip_spares $text $source $changes]
    foreach port $ports {
        set count [regsub -line "^(\\s*)output(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;" $text "\\1wire\\2$port;" text]
        if {$count != 1} {
            fail "cannot find the output declaration of $port in $source"
        }
    }
    write_text $target $text
}

# Output pins of the kit's cells
set output_pins {Y QN Q H L CON SN GCLK}

# Connections of a cell as pin and net pairs, with the escapes taken off the nets
proc pin_nets {pins} {
    set pairs {}
    foreach {whole pin net} [regexp -all -inline {\.(\w+)\(\s*([^\s()]+)\s*\)} $pins] {
        lappend pairs $pin [string map {\\ {}} $net]
    }
    return $pairs
}

# Map the cells of a netlist to their type and connections, without the escape of their names
proc read_cells {text} {
    set cells {}
    foreach {whole type name pins} [regexp -all -inline -lineanchor {^\s*(\w+)\s+\\?(\S+)\s*\(([^;]*)\)\s*;} $text] {
        if {$type ne "module"} {
            dict set cells $name [list $type [pin_nets $pins]]
        }
    }
    return $cells
}

# Read the table of spares that a metal-only change used
proc read_change_table {path} {
    set lines [split [string trimright [read_text $path] "\n"] "\n"]
    if {![string match "spare\tcluster\tfunction\toutput\tinputs*" [lindex $lines 0]]} {
        fail "$path does not start with the columns spare, cluster, function, output and inputs"
    }
    set changes {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line "\t"]
        if {[llength $fields] < 5} {
            fail "unparsed line in $path: $line"
        }
        lassign $fields spare cluster function output inputs
        set pairs {}
        foreach word [split $inputs " "] {
            if {$word eq ""} {
                continue
            }
            if {![regexp {^(\w+)=(\S+)$} $word whole pin net]} {
                fail "unparsed input $word of $spare in $path"
            }
            lappend pairs $pin [string map {\\ {}} $net]
        }
        if {[dict exists $changes $spare]} {
            fail "$spare is listed twice in $path"
        }
        dict set changes $spare [list $function [string map {\\ {}} $output] $pairs]
    }
    return $changes
}

# Keep the spares that the change table lists, and the tie cells on their inputs, and leave out
# the others after checking that none of their outputs reaches a functional cell
# A spare whose outputs drive nothing but other spares cannot change an output or a register, so
# the proof holds without it. Every input of a spare reads a tie, the clock pin of a flop aside,
# unless the change table lists that input.
proc strip_spares {text source changes} {
    set pattern {^\s*\w+\s+\\?spare_\S+\s*\([^;]*\)\s*;}
    set places [regexp -all -inline -indices -lineanchor -- $pattern $text]
    if {![llength $places]} {
        if {[dict size $changes]} {
            fail "the change table lists [dict size $changes] spares, but [file tail $source] has no spare cells"
        }
        return $text
    }

    # Read the spares and the nets they drive
    set spares {}
    set drivers {}
    foreach place $places {
        set block [string range $text {*}$place]
        regexp {^\s*(\w+)\s+\\?(\S+)\s*\(} $block whole type name
        set pins [pin_nets $block]
        dict set spares $name [list $type $pins $place]
        foreach {pin net} $pins {
            if {$pin in $::output_pins} {
                dict set drivers $net $name
            }
        }
    }

    # Check each used spare against the change table
    dict for {name change} $changes {
        lassign $change function output inputs
        if {![dict exists $spares $name]} {
            fail "the change table names $name, which [file tail $source] lacks"
        }
        set pins [lindex [dict get $spares $name] 1]
        set driven [lmap {pin net} $pins { expr {$pin in $::output_pins ? $net : [continue]} }]
        if {$driven ne [list $output]} {
            fail "$name ($function) drives [expr {[llength $driven] ? $driven : {no net}}] in [file tail $source], the change table $output"
        }
        foreach {pin net} $inputs {
            if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} {
                set actual [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : "no net"}]
                fail "$name/$pin ($function) is on $actual in [file tail $source], the change table has $net"
            }
        }
    }

    # Check that every other input reads a tie
    dict for {name spare} $spares {
        lassign $spare type pins
        set listed [expr {[dict exists $changes $name] ? [lindex [dict get $changes $name] 2] : {}}]
        foreach {pin net} $pins {
            if {$pin in $::output_pins || $pin eq "CLK" || [dict exists $listed $pin]} {
                continue
            }
            if {![dict exists $drivers $net] || ![regexp {_tie(lo|hi)_[0-9]+$} [dict get $drivers $net]]} {
                fail "$name/$pin reads $net in [file tail $source], which is no tie and which the change table does not list"
            }
        }
    }

    # Keep the used spares and their ties
    set kept {}
    dict for {name change} $changes {
        dict set kept $name 1
        foreach {pin net} [lindex [dict get $spares $name] 1] {
            if {$pin ni $::output_pins && [dict exists $drivers $net]
                    && [regexp {_tie(lo|hi)_[0-9]+$} [dict get $drivers $net]]} {
                dict set kept [dict get $drivers $net] 1
            }
        }
    }
    set ties [expr {[dict size $kept] - [dict size $changes]}]

    # Set the other spares aside
    set pieces {}
    set start 0
    set outputs {}
    dict for {name spare} $spares {
        if {[dict exists $kept $name]} {
            continue
        }
        lassign $spare type pins place
        lappend pieces [string range $text $start [lindex $place 0]-1]
        set start [expr {[lindex $place 1] + 1}]
        foreach {pin net} $pins {
            if {$pin in $::output_pins} {
                dict set outputs $net $name
            }
        }
    }
    lappend pieces [string range $text $start end]
    set text [join $pieces ""]
    set count [expr {[dict size $spares] - [dict size $kept]}]

    # Check what the rest reads
    set loads {}
    foreach {pin net} [pin_nets $text] {
        if {[dict exists $outputs $net]} {
            fail "spare [dict get $outputs $net] of $source drives $net, which a functional cell reads"
        }
        dict incr loads $net
    }
    dict for {name change} $changes {
        set output [lindex $change 1]
        if {![dict exists $loads $output] || [dict get $loads $output] < 2} {
            fail "$name ([lindex $change 0]) drives $output in [file tail $source], which nothing reads"
        }
    }
    if {[dict size $changes]} {
        puts "equiv: [dict size $changes] spares of the change table kept with $ties tie cells on their inputs"
    }
    puts "equiv: $count spare cells left out of [file tail $source], none of whose outputs reaches a functional cell"
    return $text
}

# Trace the clock of every register and clock gate to its root, the clock port or a clock gate
# The layout's clock tree gives each leaf a net of its own, so nets cannot be compared. A root
# is named by the gate, or by the port, with the word inverted after it where an odd number of
# inverters lies on the way.
proc clock_roots {cells clock} {
    set drivers {}
    dict for {name cell} $cells {
        foreach {pin net} [lindex $cell 1] {
            if {$pin in $::output_pins} {
                dict set drivers $net $name
            }
        }
    }
    set roots {}
    dict for {name cell} $cells {
        lassign $cell type pins
        if {![regexp {^(SDF|DFF|ICG)} $type]} {
            continue
        }
        if {![dict exists $pins CLK]} {
            fail "$name has no clock pin"
        }
        set net [dict get $pins CLK]
        set inverted 0
        for {set step 0} {$net ne $clock} {incr step} {
            if {$step > 100 || ![dict exists $drivers $net]} {
                fail "the clock of $name does not reach $clock or a clock gate, it stops at $net"
            }
            set driver [dict get $drivers $net]
            lassign [dict get $cells $driver] driver_type driver_pins
            if {[regexp {^ICG} $driver_type]} {
                break
            } elseif {![dict exists $driver_pins A]} {
                fail "the clock of $name runs through $driver_type $driver, which has no input A"
            } elseif {[regexp {^(BUF|HB|CKBUF)} $driver_type]} {
                set net [dict get $driver_pins A]
            } elseif {[regexp {^(INV|CKINV)} $driver_type]} {
                set net [dict get $driver_pins A]
                set inverted [expr {!$inverted}]
            } else {
                fail "the clock of $name runs through $driver_type $driver"
            }
        }
        set root [expr {$net eq $clock ? $clock : $driver}]
        dict set roots $name [expr {$inverted ? "$root inverted" : $root}]
    }
    return $roots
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
