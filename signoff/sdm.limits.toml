# Childers-SDM: the specification's limits for the flat hard macro (level "sdm")
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# Core clock: 1.125 GHz in functional mode, 200 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# West edge: demapper stream
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# East edge: frame-start strobe from the decoder, 65% of the period outside
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# East edge: LLR stream to the decoder, 65% of the period outside
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Other ports in functional mode (reset, scan)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift, 40% of the 5 ns shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained throughput: two amplitudes per cycle (FIGURE amplitudes_per_cycle of the workload run)
[[goal]]
figure = "bench_amplitudes_per_cycle"
min = 2.0

# Pair latency, first amplitude in to first LLR out (FIGURE latency_min_cycles, latency_max_cycles)
[[goal]]
figure = "bench_max_latency_max_cycles"
max = 96

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max = 0

# Frozen outline at RTL freeze: die 205.956 x 139.320 um from the 54% utilization formula
[[goal]]
figure = "die_area_um2"
max = 28694.0
