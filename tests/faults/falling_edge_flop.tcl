# Falling-edge flop in a scan chain

set database $::env(SDM_RESULTS)/9_final.odb
set def $::env(SDM_RESULTS)/9_final.def
puts "falling_edge_flop: reading $database"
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
  puts "falling_edge_flop: no scan flop in $database"
  exit 1
}
set flop [lindex [lsort -index 0 $flops] 0 1]

# Clock it through an inverter
# A falling-edge flop between rising-edge neighbours with no lockup latch passes a value on
# within one cycle, so the chain shifts one flop short. The tracer does not look at clocks.
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] fault_clock_inverter]
lassign [$flop getLocation] x y
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create $block fault_clock_inverted]
$clock_pin disconnect
[$inverter findITerm A] connect $clock_net
[$inverter findITerm Y] connect $inverted
$clock_pin connect $inverted
puts "falling_edge_flop: [$flop getName] clocked from [$clock_net getName] through [$inverter getName]"

# Write beside the DEF, then replace it
# A rename leaves the file that a linked copy shares untouched.
write_def $def.fault
file rename -force $def.fault $def
puts "falling_edge_flop: wrote $def"
