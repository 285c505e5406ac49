# Synchronizer stage copied
# deliberate test bug: copies the reset's first assertion stage beside it, on the same D net,
# and hangs the second stage on the copy.

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
source $flow_dir/clone.tcl
set database $::env(SDM_RESULTS)/9_final.odb
puts "sync_stage_copied: reading $database"
read_db $database
set block [ord::get_db_block]

# Find the first and second stages behind the asynchronous-clear flops
set first ""
set second ""
dict for {name entry} [single_registers] {
  switch [lindex $entry 0] {
    1 { set first $name }
    2 { set second $name }
  }
}
if {$first eq "" || $second eq ""} {
  puts "sync_stage_copied: no first or second assertion stage in $database"
  exit 1
}

# Copy the first stage beside it, on the same D net, and move the second stage's D onto the copy
set original [$block findInst $first]
set copy [copy_register $original ${first}_clone_1]
lassign [$original getLocation] x y
place_near $copy $x $y
set d [[$block findInst $second] findITerm D]
set old [$d getNet]
$d disconnect
$d connect [[register_output $copy] getNet]
puts "sync_stage_copied: [string map {\\ {}} $first] copied, [string map {\\ {}} $second]/D moved from [$old getName]"

# Write beside the database, then replace it
write_db $database.fault
file rename -force $database.fault $database
puts "sync_stage_copied: wrote $database"
