include = ["signoff/sdm.limits.toml", "signoff/bumps/$bumps.toml"]
design = "design.json"

# Bump pattern over the block: the offset of the DSP's 50 um bump grid from the block's own
# alignment, one file a offset (signoff/bumps/, written by scripts/bump_sources.py)
[vars]
bumps = "dx0_dy0"

[files]
synth = "build/sdm/synth/sdm.v"
def = "build/sdm/9_final.def"
gds = "build/sdm/sdm.gds"

# The kit's model of the register file has other ports than its Liberty and LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sdm_func_case.sdc", "constraints/sdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_shift.sdc"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the two-flop synchronizer in sdm_sync"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Workload power over the steady stream of back-to-back pairs
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
