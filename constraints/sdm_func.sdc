# Childers-SDM functional mode

# Define the clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it is timed with 10% either way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the west demapper stream
set_input_delay {*}$outside -max 400 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# Budget the east frame strobe
set_input_delay {*}$outside -max 578 [get_ports dec_*]
set_input_delay {*}$outside -min 0 [get_ports dec_*]

# Budget the east LLR stream and configuration status
set_output_delay {*}$outside -max 578 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# Budget the scan ports
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Budget the reset
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# rst_n reaches only the asynchronous clears of the two synchronizer flops, and its release is
# resynchronized there. Bound the wire instead of timing recovery, and drop the removal check.
set_max_delay -ignore_clock_latency 888 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
