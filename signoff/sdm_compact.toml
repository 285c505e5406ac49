include = ["signoff/sdm.limits.toml", "signoff/sdm_common.toml", "signoff/bumps/sdm_compact/$bumps.toml"]
design = "design.json"

# Compact derivative of release 1.0: the same netlist in an outline 15% smaller
# Bump pattern as for release 1.0, one file a offset in signoff/bumps/sdm_compact/
[vars]
bumps = "dx0_dy0"
level = "sdm_compact"
build = "build/sdm_compact"

[files]
synth = "$build/synth/sdm.v"
def = "$build/9_final.def"
gds = "$build/sdm.gds"

# Outline at most 85% of release 1.0's die (28,693.8 um2)
[[goal]]
figure = "die_area_um2"
max = 24400.0

# Logic power on the workload at most 85% of release 1.1's 58.2 mW (sign-off's power less the SRAMs)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 49.5
