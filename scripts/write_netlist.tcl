# Netlist of a layout

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the technology, every cell flavour and the register file
read_lef $kit(dir)/lef/asap7_tech_1x_201209.lef
foreach vt [list $kit(vt_main) $kit(vt_fast) R] {
  read_lef $kit(dir)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit(dir)/lef/$kit(sram).lef

# Write the netlist of the layout
set def $::env(NETLIST_DEF)
set netlist $::env(NETLIST_FILE)
puts "write_netlist: reading $def"
read_def $def
write_verilog $netlist
puts "write_netlist: wrote $netlist"
