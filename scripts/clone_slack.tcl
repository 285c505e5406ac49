# Routed slack of the register clones

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/clone.tcl
set database [expr {[info exists ::env(CLONE_DATABASE)] ? $::env(CLONE_DATABASE) : "$results_dir/9_final.odb"}]
set spef [expr {[info exists ::env(CLONE_SPEF)] ? $::env(CLONE_SPEF) : "$results_dir/sdm.spef"}]
set clone_list [expr {[info exists ::env(CLONE_LIST)] ? $::env(CLONE_LIST) : "$reports_dir/clones.rpt"}]
set report_file $::env(CLONE_SLACK_FILE)
set failures {}

puts "clone_slack: reading $clone_list, $database and $spef"
foreach file [list $clone_list $database $spef] {
  if {![file readable $file]} {
    puts "CLONE_SLACK FAIL: cannot read $file"
    exit 1
  }
}

# Read the clone list that placement wrote
set records {}
set exempt {}
set channel [open $clone_list r]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  if {[regexp {^\s*(#.*)?$} $line] || [regexp {^register\s+loads\s} $line]} {
    continue
  }
  if {[regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s+([0-9]+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name loads copies largest \
      placed cloned final]} {
    lappend records [list $name $loads $copies $placed $cloned $final]
  } elseif {[regexp {^(\S+)\s+([0-9]+)\s+exempt\s+\((.+)\)$} $line -> name loads reason]} {
    lappend exempt [list $name $loads $reason]
  } else {
    lappend failures "line $number of $clone_list not understood: $line"
  }
}
close $channel
if {![llength $records]} {
  lappend failures "$clone_list lists no cloned register"
}

# Time the routed design with its extracted parasitics
set ::clock_tree_built 1
read_db $database
read_constraints
foreach corner $kit(corners) {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] [$inst getName]
}

# Find each register's copies and the worst slack through them
set rows {}
set total_copies 0
set worst_before inf
set worst_routed inf
foreach record $records {
  lassign $record name loads copies placed cloned final
  set plain_names [list $name]
  for {set index 1} {$index < $copies} {incr index} {
    lappend plain_names ${name}_clone_$index
  }
  set names {}
  foreach plain $plain_names {
    if {[dict exists $instances $plain]} {
      lappend names [dict get $instances $plain]
    } else {
      lappend failures "$plain is in the clone list but not in $database"
    }
  }
  if {[dict exists $instances ${name}_clone_$copies]} {
    lappend failures "$database has more copies of $name than the clone list"
  }
  incr total_copies [llength $names]
  set routed [expr {[llength $names] ? [output_slack $names] : "inf"}]
  if {$routed eq "inf"} {
    lappend failures "no setup slack through $name and its copies"
  } else {
    set worst_routed [expr {min($worst_routed, $routed)}]
  }
  if {[string is double -strict $placed]} {
    set worst_before [expr {min($worst_before, $placed)}]
  }
  lappend rows [format "%-70s %6d %6d %8s %8s %8s %8s" $name $loads [llength $names] $placed $cloned $final \
    [format_slack $routed]]
}

# Write the list below the header that make gives
set report [open $report_file w]
if {[info exists ::env(REPORT_HEADER)]} {
  puts $report $::env(REPORT_HEADER)
}
puts $report "Worst setup slack through each cloned register and its copies, in ps"
puts $report "Clone list $clone_list, routed database $database, parasitics $spef"
puts $report "Before cloning (placed), right after it (cloned) and at the end of placement (4_place) the wires"
puts $report "are estimated. The routed column is the final database with extracted parasitics."
puts $report ""
puts $report [format "%-70s %6s %6s %8s %8s %8s %8s" register loads copies placed cloned 4_place routed]
foreach row $rows {
  puts $report $row
}
if {[llength $exempt]} {
  puts $report ""
  puts $report "Kept single, with the routed slack through the register's output:"
}
foreach entry $exempt {
  lassign $entry name loads reason
  if {![dict exists $instances $name]} {
    lappend failures "$name is kept single in the clone list but not in $database"
    continue
  }
  set routed [output_slack [list [dict get $instances $name]]]
  puts $report [format "%-70s %6d %8s  %s" $name $loads [format_slack $routed] $reason]
}
puts $report ""
set summary [format "%d registers cloned, %d copies added, worst slack %s ps before cloning and %s ps routed" \
  [llength $records] [expr {$total_copies - [llength $records]}] [format_slack $worst_before] [format_slack $worst_routed]]
puts $report $summary
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "CLONE_SLACK FAIL" : "CLONE_SLACK PASS"}]
puts $report $verdict
close $report
puts "clone_slack: $summary"
puts "clone_slack: wrote $report_file"
puts $verdict
exit [expr {[llength $failures] ? 1 : 0}]
