# Placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_stage 1_floorplan

step "scan flops"
swap_scan_flops
global_connect
save_stage 2_scan

step "global placement"
global_placement -timing_driven -density $place(density) -random_seed $place(seed)
save_stage 3_global

step "scan chains"
stitch_scan_chains $scan(chains) $scan(column)

step "port buffers"
estimate_parasitics -placement
buffer_ports

step "repair design"
repair_tie_fanout -separation 1.0 $kit(tie_low)
repair_tie_fanout -separation 1.0 $kit(tie_high)
repair_design

step "repair setup"
repair_timing -setup -setup_margin $repair(setup_margin)
limit_slvt

step "detailed placement"
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
save_stage 4_place
report_stage 4_place
check_design 4_place
