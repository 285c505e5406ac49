# Routing of the changed nets alone

source [file join [file dirname [info script]] setup.tcl]
step "read $results_dir/8_change.def"
read_def $results_dir/8_change.def
set block [ord::get_db_block]
set channel [open $results_dir/change_nets.txt r]
set changed [split [string trim [read $channel]] "\n"]
close $channel

# Hold every other wire as a fixed shape
# The router takes special wiring as it stands and routes only the ordinary nets, so each net
# that the change left alone becomes special with its wires copied shape by shape.
step "hold the wires of the unchanged nets"
set routed {}
foreach name $changed {
  dict set routed $name 1
}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {![$shape isVia]} {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      } elseif {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] {*}[$shape getViaXY] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "change_route: $held nets held, [llength $changed] nets to route"

step "route the changed nets"
set_routing_layers -signal $change(layers)
global_route -congestion_report_file $reports_dir/congestion_change.rpt
detailed_route -output_drc $reports_dir/change_drc.rpt \
  -bottom_routing_layer [lindex [split $change(layers) -] 0] \
  -top_routing_layer [lindex [split $change(layers) -] 1]
write_def $results_dir/8_change_routed.def
