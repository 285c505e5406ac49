# Falling-edge flop in a scan chain

source [file join [file dirname [file normalize [info script]]] scan_flop.tcl]
set def $::env(SDM_RESULTS)/9_final.def

# Pick the scan flop of the first name
set flop [first_scan_flop falling_edge_flop $::env(SDM_RESULTS)/9_final.odb]
set block [ord::get_db_block]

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

replace_def falling_edge_flop $def
