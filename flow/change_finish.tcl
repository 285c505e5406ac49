# Final views of the changed layout

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
step "read $results_dir/9_final.def"
read_def $results_dir/9_final.def
read_constraints
set_parasitics
set block [ord::get_db_block]

step "final views"
write_db $results_dir/9_final.odb
write_final_views

# Stop on what the change must not leave behind
# Release 1.3 met every limit, so any miss here comes from the change.
set channel [open $reports_dir/9_final.electrical.rpt r]
set electrical [read $channel]
close $channel
if {[string match *VIOLATED* $electrical]} {
  error "change: slew or capacitance limit missed, see $reports_dir/9_final.electrical.rpt"
}
foreach corner $kit(corners) {
  foreach side {max min} {
    if {[worst_slack -$side -corner $corner] < 0} {
      error "change: negative [expr {$side eq "max" ? "setup" : "hold"}] slack at the $corner corner"
    }
  }
}

# Add the route length of each spare's output to the change table
step "change table"
set channel [open $results_dir/change_nets.txt r]
set changed [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $results_dir/change_table.tsv r]
set rows [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $reports_dir/change_table.tsv w]
puts $channel "[lindex $rows 0]\troute_um"
foreach row [lrange $rows 1 end] {
  set net [$block findNet [lindex [split $row "\t"] 3]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "change: [$net getName] has no wire"
  }
  puts $channel [format "%s\t%.1f" $row [ord::dbu_to_microns [$wire getLength]]]
}
close $channel

# Count the layers and vias that the changed nets use
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set layers {}
set length 0
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  incr length [$wire getLength]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      foreach box [$via getBoxes] {
        dict incr layers [[$box getTechLayer] getName] 0
      }
    } else {
      dict incr layers [[$shape getTechLayer] getName] [expr {[$shape getLength]}]
    }
  }
}
set channel [open $reports_dir/change_layers.rpt w]
puts $channel [format "changed nets %d, routed length %.1f um" [llength $changed] [ord::dbu_to_microns $length]]
foreach layer [lsort [dict keys $layers]] {
  puts $channel [format "%-4s %8.1f um" $layer [ord::dbu_to_microns [dict get $layers $layer]]]
}
close $channel
puts [exec cat $reports_dir/change_layers.rpt]
