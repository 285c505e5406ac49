# Unbalanced stage

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
set database $results_dir/9_final.odb
set spef $results_dir/sdm.spef
set ::clock_tree_built 1
puts "unbalanced_stage: reading $database and $spef"
read_db $database
read_constraints
read_spef -corner slow $spef
set block [ord::get_db_block]

# Find the worst path into engine 0's tree levels 2 and 3
set prefix {u_engine_0.u_posterior.g_tree[3].}
set ends {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first $prefix $name] == 0 && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend ends [get_pins [$inst getName]/D]
  }
}
if {![llength $ends]} {
  puts "unbalanced_stage: no register starts with $prefix"
  exit 1
}
set path [lindex [find_timing_paths -to $ends -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
set end [get_property $path endpoint]
puts [format "unbalanced_stage: %s arrives at %.1f ps" [get_full_name $end] [expr {1e12 * [$path data_arrival_time]}]]

# Stack three hold buffers in front of its register
# This is what hold repair leaves at a register that also ends a short path, when its margin is
# given in ns where ps are meant.
lassign [[$block findInst [get_full_name [get_cells -of_objects $end]]] getLocation] x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
for {set count 0} {$count < 3} {incr count} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $end -location $location \
    -buffer_name fault_hold -net_name fault_hold
}
set path [lindex [find_timing_paths -to $end -path_delay max -scenes slow -group_path_count 1] 0]
puts [format "unbalanced_stage: now %.1f ps" [expr {1e12 * [$path data_arrival_time]}]]

# Write beside the database, then replace it
# A rename leaves the file that a linked copy shares untouched.
write_db $database.fault
file rename -force $database.fault $database
puts "unbalanced_stage: wrote $database"
