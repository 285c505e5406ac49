#!/usr/bin/env tclsh
# Vt mix and cell count of a netlist

proc fail {code text} {
    puts stderr "vt_mix: $text"
    puts "VT_MIX FAIL"
    exit $code
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: tclsh scripts/vt_mix.tcl NETLIST.v \[MAX_SLVT_PERCENT\]"
    exit 2
}
set netlist [lindex $argv 0]
set limit [expr {[llength $argv] >= 2 ? double([lindex $argv 1]) : 25.0}]
if {![file readable $netlist]} {
    fail 2 "cannot read $netlist"
}
puts "vt_mix: reading $netlist"

# Read the statements
set channel [open $netlist r]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text
set statements [split $text ";"]

# Sort instances by cell suffix
# Physical-only cells carry no logic and are left out of the share; macros are counted apart.
set flavours {_ASAP7_75t_L LVT _ASAP7_75t_SL SLVT _ASAP7_75t_R RVT _ASAP7_75t_SRAM SRAM}
set physical {TAPCELL* FILLER* DECAP*}
set macros {fakeregfile_128x64}
set count [dict create LVT 0 SLVT 0 RVT 0 SRAM 0]
set physical_count 0
set macro_count 0
set modules {}
set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri wand wor parameter localparam}
foreach statement $statements {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    # A statement may carry endmodule and the next module header in front of it
    while {[regexp {^(endmodule)\s+(.*)$} $statement -> _ statement]} {}
    if {[regexp {^module\s+(\S+?)\s*[(#;]?} $statement -> name]} {
        lappend modules [string trimright $name "("]
        continue
    }
    if {$statement eq "endmodule"} continue
    regexp {^\(\*.*?\*\)\s*(.*)$} $statement -> statement
    set first [lindex [regexp -inline {^\S+} $statement] 0]
    if {$first in $keywords} continue
    if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(} $statement -> cell instance]} {
        fail 2 "unparsed statement: [string range [regsub -all {\s+} $statement " "] 0 100]"
    }
    if {$cell in $macros} {
        incr macro_count
        continue
    }
    set matched 0
    foreach pattern $physical {
        if {[string match $pattern $cell]} {
            incr physical_count
            set matched 1
            break
        }
    }
    if {$matched} continue
    foreach {suffix flavour} $flavours {
        if {[string match *$suffix $cell]} {
            dict incr count $flavour
            set matched 1
            break
        }
    }
    if {!$matched} {
        fail 2 "cell $cell of $instance has no known Vt flavour"
    }
}
if {[llength $modules] != 1} {
    fail 2 "expected one flat module, found [llength $modules]: [lrange $modules 0 4]"
}

# Report the mix
set total [tcl::mathop::+ {*}[dict values $count]]
if {$total == 0} {
    fail 2 "no standard cells in $netlist"
}
puts [format "%-6s %8s %7s" flavour cells share]
dict for {flavour cells} $count {
    puts [format "%-6s %8d %6.2f%%" $flavour $cells [expr {100.0 * $cells / $total}]]
}
puts [format "%-6s %8d" total $total]
puts "vt_mix: $macro_count macros and $physical_count physical-only cells not counted"

set share [expr {100.0 * [dict get $count SLVT] / $total}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
puts "FIGURE standard_cells $total"
if {$share > $limit} {
    puts stderr [format "vt_mix: SLVT is %.2f%% of cells, over the limit of %g%%" $share $limit]
    puts "VT_MIX FAIL"
    exit 1
}
puts [format "VT_MIX PASS: SLVT %.2f%% of %d cells, limit %g%%" $share $total $limit]
