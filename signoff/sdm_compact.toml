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

# Metal-only change of release 1.4 on release 1.3's layout
# The change reconnects spare cells and routes its own nets on M2 to M5, with the vias from M1 up,
# so the layers above M5 are held as they were. Every cell stays where it stands.
[frozen]
start = "$build/start_1.3.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
