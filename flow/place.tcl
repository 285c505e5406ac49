# Placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clone.tcl
source $flow_dir/spares.tcl
load_stage 1_floorplan

step "scan flops"
swap_scan_flops
global_connect
save_stage 2_scan

step "global placement"
global_placement -timing_driven -density $place(density) -random_seed $place(seed)
save_stage 3_global

step "register cloning"
estimate_parasitics -placement
set clones [clone_registers]
global_connect
estimate_parasitics -placement
set clones [note_clone_slack $clones]

step "scan chains"
stitch_scan_chains $scan(chains) $scan(column) $scan(end_registers)

step "port buffers"
estimate_parasitics -placement
buffer_ports

step "repair design"
repair_tie_fanout -separation 1.0 $kit(tie_low)
repair_tie_fanout -separation 1.0 $kit(tie_high)
repair_design

step "spare cells"
place_spare_clusters
write_spare_record $results_dir/spares.tsv

# Repair setup without copying gates
# A gate copy adds a load to each of its drivers and could take a cloned register over its load
# limit again. Later repairs keep to the same rule.
step "repair setup"
repair_timing -setup -setup_margin $repair(setup_margin) -skip_gate_cloning
limit_slvt

step "detailed placement"
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
save_stage 4_place
report_stage 4_place

step "clone report"
write_clone_report $clones $reports_dir/clones.rpt
set over [registers_over_limit]
foreach entry $over {
  puts "CLONE FAILED: [lindex $entry 0] drives [lindex $entry 1] loads"
}
if {[llength $over]} {
  error "[llength $over] registers drive more than $clone(max_loads) loads"
}

check_design 4_place
