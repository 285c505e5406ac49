# Port register off the clock tree

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
set database $results_dir/9_final.odb
puts "port_register_off_tree: reading $database"
read_db $database
read_constraints
set block [ord::get_db_block]

# Pick the first register behind an input port
set registers {}
foreach cell [get_fanout -from [get_ports $clock(port_inputs)] -endpoints_only -only_cells] {
  if {![get_property $cell is_memory] && [get_pins -quiet [get_full_name $cell]/CLK] ne ""} {
    lappend registers [get_full_name $cell]
  }
}
if {![llength $registers]} {
  puts "port_register_off_tree: no register behind $clock(port_inputs)"
  exit 1
}
set register [lindex [lsort $registers] 0]
set clock_pin [[$block findInst $register] findITerm CLK]
set root [[$block findBTerm clk] getNet]
puts "port_register_off_tree: $register clocked from [[$clock_pin getNet] getName]"

# Hang its clock pin on the root net ahead of the tree
# The tree builder leaves a sink there when the sink is excluded from the tree.
$clock_pin disconnect
$clock_pin connect $root
puts "port_register_off_tree: $register now clocked from [$root getName]"

# Write beside the database, then replace it
# A rename leaves the file that a linked copy shares untouched.
write_db $database.fault
file rename -force $database.fault $database
puts "port_register_off_tree: wrote $database"
