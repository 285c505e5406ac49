# Netlist of a layout

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the technology, every cell flavour and the register file
source [file join [file dirname [info script]] .. flow cells.tcl]
read_cell_views

# Write the netlist of the layout
set def $::env(NETLIST_DEF)
set netlist $::env(NETLIST_FILE)
puts "write_netlist: reading $def"
read_def $def
write_verilog $netlist
puts "write_netlist: wrote $netlist"
