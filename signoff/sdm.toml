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

# Metal-only change of release 1.4 on release 1.3's layout
# The change reconnects spare cells and routes its own nets on M2 to M5, with the vias from M1 up,
# so the layers above M5 are held as they were. Every cell stays where it stands.
[frozen]
start = "$build/start_1.3.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
