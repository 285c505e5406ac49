# Childers-SDM synthesis

if {[llength $argv] < 4} {
    puts stderr "usage: gatesyn tools/synth.tcl OUT_DIR ENGINES THREADS SOURCES.."
    exit 2
}
set sources [lassign $argv out_dir engines threads]
file mkdir $out_dir
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "synth: ENGINES=$engines, $threads threads, [llength $sources] sources, into $out_dir"

# Read the slow corner, LVT first
set_thread_count $threads
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}

# Read the RVT buffers for the port driver of the constraints only
read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Read the register file last, since its Liberty is in ns and pF
read_liberty $lib_dir/fakeregfile_128x64.lib

# Bar cells that layout or scan cannot take
# DFFHQx4 has no scan twin, and the flow swaps only DFFHQN* for SDFH*. Clock gates and the
# asynchronous flop stay usable because the RTL instantiates them, and the check after synthesis
# finds any that synthesis adds.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep registers as the RTL names them
# Without this, registers that equal another or hold its complement from reset on are joined,
# and the register-by-register check against the RTL cannot pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top sdm -parameter ENGINES=$engines {*}$sources
link_design

# Keep the instantiated clock gates and synchronizer flops
set gates {}
set synchronizers {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master eq ""} continue
    switch -glob -- [get_name $master] {
        ICGx* { lappend gates $cell }
        DFFASRHQNx1* { lappend synchronizers $cell }
    }
}
puts "synth: [llength $gates] clock gates and [llength $synchronizers] synchronizer flops kept"
if {[llength $synchronizers] != 2} {
    error "expected the two synchronizer flops of sdm_sync, found [llength $synchronizers]"
}
set_dont_touch [concat $gates $synchronizers]

# Read the functional constraints with scan off
read_sdc -read_dir /opt/signoff constraints/sdm_func_case.sdc
read_sdc -read_dir /opt/signoff constraints/sdm_func.sdc

# Take the clock as ideal at the registers
# Port budgets count from the mean clock arrival, which cancels the tree at the ports. Without
# this, synthesis charges the whole estimated tree to every output path.
set_clock_latency 0 [get_clocks clk]

# Price switching by the workload's activity at the ports
# The bench's workload run, with its reset, drives the ports; the tool runs the design on them and
# weighs each cell's switching and leakage against its area. Its own clock gating stays off, since
# every gate of the design is instantiated in the RTL.
read_activity -scope port_activity/bench/dut $env(SYNTH_ACTIVITY)
set_clock_gating -off

# Synthesize
# High effort meets the clock by the estimate where medium misses it by a few ps, for twice the time.
synthesize -effort high -power 1 -stages $out_dir/stages

# Check the sequential cells
# Every flop must have an SDFH twin, and the only others are the instantiated ones.
set flops 0
set gate_count 0
set sync_count 0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_S?L$} $master]} {
        incr flops
    } elseif {[string match ICGx* $master]} {
        incr gate_count
    } elseif {[string match DFFASRHQNx1* $master]} {
        incr sync_count
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        error "[get_full_name $cell] is a $master, which has no place in this design"
    }
}
puts "synth: $flops scan-ready flops, $gate_count clock gates, $sync_count synchronizer flops"
if {$gate_count != [llength $gates] || $sync_count != 2} {
    error "expected [llength $gates] clock gates and 2 synchronizer flops after synthesis"
}

# Write the netlist and reports
write_netlist $out_dir/sdm.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -format full > $out_dir/paths.rpt
report_checks -path_count 200 -format end > $out_dir/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
write_register_record $out_dir/registers.tsv
report_results
puts "synth: netlist $out_dir/sdm.v"
