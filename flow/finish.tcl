# Fill and final views

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 8_eco

step "fill"
filler_placement $finish(fill)
global_connect
check_placement -verbose

step "final views"
save_stage 9_final
write_verilog $results_dir/sdm.v
write_verilog -include_pwr_gnd $results_dir/sdm_power.v
extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
write_spef $results_dir/sdm.spef
foreach corner $kit(corners) {
  read_spef -corner $corner $results_dir/sdm.spef
}
report_stage 9_final
