# Spare clusters removed

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
set database $results_dir/9_final.odb
puts "spare_gap: reading $database"
read_db $database
set block [ord::get_db_block]

# Pick the clusters within one grid pitch of the middle of the core
# One cluster alone leaves a hole that its neighbours still cover, so the gap takes its neighbours too.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set places {}
foreach inst [$block getInsts] {
  if {[regexp "^$spare(prefix)_(\[0-9\]+)_" [$inst getName] -> cluster]} {
    dict set places $cluster [$inst getLocation]
  }
}
set best [nearest_candidate $places [list $middle_x $middle_y]]
if {$best eq ""} {
  puts "spare_gap: no spare cluster"
  exit 1
}
lassign [dict get $places $best] best_x best_y
set gap {}
dict for {cluster location} $places {
  lassign $location x y
  if {abs($x - $best_x) + abs($y - $best_y) <= [ord::microns_to_dbu [expr {$spare(pitch) + 5}]]} {
    lappend gap $cluster
  }
}

# Remove their cells, tie nets and record lines, as if they had never been placed
# The spares and their tie nets are dont_touch, which is cleared first.
set nets {}
foreach net [$block getNets] {
  if {[regexp "^$spare(prefix)_(\[0-9\]+)_" [$net getName] -> cluster] && $cluster in $gap} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[regexp "^$spare(prefix)_(\[0-9\]+)_" [$inst getName] -> cluster] && $cluster in $gap} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
}
set record_file $results_dir/spares.tsv
set channel [open $record_file r]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set kept {}
foreach line $lines {
  if {!([regexp "^$spare(prefix)_(\[0-9\]+)_" $line -> cluster] && $cluster in $gap)} {
    lappend kept $line
  }
}
set channel [open $record_file.fault w]
puts $channel [join $kept "\n"]
close $channel
file rename -force $record_file.fault $record_file
puts "spare_gap: removed $removed cells of clusters [lsort $gap]"

# Write beside the database, then replace it
write_db $database.fault
file rename -force $database.fault $database
puts "spare_gap: wrote $database"
