# Engineering change

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 7_route

# Run the change scripts in their listed order
foreach script $eco(scripts) {
  step "change [file tail $script]"
  source $script
}
if {![llength $eco(scripts)]} {
  puts "eco: no change scripts listed, the routed design passes through"
}

save_stage 8_eco
