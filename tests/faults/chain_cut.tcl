# Scan chain cut

source [file join [file dirname [file normalize [info script]]] scan_flop.tcl]
set def $::env(SDM_RESULTS)/9_final.def

# Pick the scan flop of the first name
set flop [first_scan_flop chain_cut $::env(SDM_RESULTS)/9_final.odb]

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

replace_def chain_cut $def
