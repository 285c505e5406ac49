include = ["signoff/sdm.limits.toml", "signoff/sdm_common.toml", "signoff/bumps/$bumps.toml"]
design = "design.json"

# Bump pattern over the block: the offset of the DSP's 50 um bump grid from the block's own
# alignment, one file a offset (signoff/bumps/, written by scripts/bump_sources.py)
[vars]
bumps = "dx0_dy0"
level = "sdm"
build = "build/sdm"

[files]
synth = "$build/synth/sdm.v"
def = "$build/9_final.def"
gds = "$build/sdm.gds"

# Logic power on the workload at most 85% of release 1.1's 58.6 mW (sign-off's power less the SRAMs)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 49.8
