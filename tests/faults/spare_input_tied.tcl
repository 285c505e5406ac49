# Used spare input back on its tie

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
set database $results_dir/9_final.odb
set table_file $results_dir/change_table.tsv
puts "spare_input_tied: reading $database and $table_file"
if {![file readable $table_file]} {
  puts "spare_input_tied: no change table at $table_file"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Take the first spare in the change table with an input, and its first input
set channel [open $table_file r]
set rows [split [string trim [read $channel]] "\n"]
close $channel
set header [split [lindex $rows 0] "\t"]
set target ""
foreach line [lrange $rows 1 end] {
  set fields [split $line "\t"]
  set inputs [lindex $fields [lsearch -exact $header inputs]]
  if {[regexp {^([^= ]+)=([^ ]+)} $inputs -> pin net_name]} {
    set target [lindex $fields [lsearch -exact $header spare]]
    break
  }
}
if {$target eq ""} {
  puts "spare_input_tied: no spare in the change table has an input"
  exit 1
}
set inst [$block findInst $target]
if {$inst eq "NULL"} {
  puts "spare_input_tied: no instance $target"
  exit 1
}

# Find the tie cell in the spare's own row of its cluster
regexp "^($spare(prefix)_\[0-9\]+)_" $target -> cluster
set tie_net ""
foreach tie [$block getInsts] {
  if {[string match ${cluster}_tielo_* [$tie getName]] &&
      [lindex [$tie getLocation] 1] == [lindex [$inst getLocation] 1]} {
    set tie_net [[$tie findITerm L] getNet]
  }
}
if {$tie_net eq ""} {
  puts "spare_input_tied: no tie cell of $cluster in the row of $target"
  exit 1
}

# Move the input back onto the tie net
# The tie net can still be dont_touch from placement, which is cleared for the move and set again.
set iterm [$inst findITerm $pin]
set inst_held [$inst isDoNotTouch]
set net_held [$tie_net isDoNotTouch]
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
$iterm disconnect
$iterm connect $tie_net
$inst setDoNotTouch $inst_held
$tie_net setDoNotTouch $net_held
puts "spare_input_tied: $target/$pin moved from $net_name to [$tie_net getName]"

# Write beside the database, then replace it
write_db $database.fault
file rename -force $database.fault $database
puts "spare_input_tied: wrote $database"
