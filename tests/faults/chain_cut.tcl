# Scan chain cut

set database $::env(SDM_RESULTS)/9_final.odb
set def $::env(SDM_RESULTS)/9_final.def
puts "chain_cut: reading $database"
read_db $database
set block [ord::get_db_block]

# Pick the scan flop of the first name
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
if {![llength $flops]} {
  puts "chain_cut: no scan flop in $database"
  exit 1
}
set flop [lindex [lsort -index 0 $flops] 0 1]

# Take its scan input off the link net
# The pin floats, as after a netlist edit that drops the link.
set pin [$flop findITerm SI]
set net [$pin getNet]
if {$net eq "NULL"} {
  puts "chain_cut: [$flop getName]/SI is on no net"
  exit 1
}
$pin disconnect
puts "chain_cut: [$flop getName]/SI taken off [$net getName]"

# Write beside the DEF, then replace it
# A rename leaves the file that a linked copy shares untouched.
write_def $def.fault
file rename -force $def.fault $def
puts "chain_cut: wrote $def"
