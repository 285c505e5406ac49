# Layout settings by stage

# Kit
set kit(dir) $::env(FLOW_HOME)/platforms/asap7
set kit(site) asap7sc7p5t
set kit(row_height) 0.27
set kit(site_width) 0.054
set kit(vt_main) L
set kit(vt_fast) SL
set kit(corners) {slow fast}
set kit(corner_slow) SS
set kit(corner_fast) FF
set kit(tap) TAPCELL_ASAP7_75t_R
set kit(tie_low) TIELOx1_ASAP7_75t_L/L
set kit(tie_high) TIEHIx1_ASAP7_75t_L/H
set kit(sram) fakeregfile_128x64
set kit(sram_clock_pins) {rclk wclk}
set kit(slvt_share) 0.25
set kit(m8_resistance) 8.4e-3
set kit(m9_resistance) 8.9e-3

# Cells that repair must not add. DFFHQx4 has no scan twin, the R flavour is there only for the
# port driver that the constraints name, and the small drive strengths are barred as in the kit's
# own flow. The hold buffers carry the same xp suffix and are freed again for the SRAM inputs.
set kit(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL* ICG* *_ASAP7_75t_R}
set kit(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Floorplan
set floorplan(utilization) 0.54
set floorplan(aspect) 1.5
# Frozen outline of release 1.0: core 203.796 x 136.620 um, die 205.956 x 139.320 um
set floorplan(rows) 506
set floorplan(sites) 3774
set floorplan(margin) 1.08
set floorplan(channel) 8.0
set floorplan(halo) 1.08
set floorplan(tap_distance) 25
set floorplan(port_strip) 6.0
set floorplan(port_window) 3.0

# Units that set the SRAM row, with the planned cell counts that stand in for a missing match
set floorplan(west_units) {*u_input* *u_parser*}
set floorplan(forward_units) {*u_forward*}
set floorplan(posterior_units) {*u_posterior*}
set floorplan(engines) {*u_engine_0* *u_engine_1*}
set floorplan(alpha_ram) {*u_alpha_ram_%d*}
set floorplan(llr_ram) {*u_llr_ram*}
set floorplan(planned_west) 2100
set floorplan(planned_forward) 9000
set floorplan(planned_posterior) 7500
set floorplan(planned_total) 55000

# Pins
set pins(horizontal_layer) M4
set pins(vertical_layer) M5
set pins(middle_span) 6.0

# Power grid
set power(rail_width) 0.018
set power(m5) {0.12 2.16 1.5}
set power(m6) {0.288 4.32 1.504}
set power(m7) {0.544 5.4 2.0}
set power(m8) {2.0 6.4 2.0}
set power(m9) {2.0 6.4 2.0}
set power(sram_m7) {}
set power(m6_m7_cut_pitch) {0.34 0.08}
set power(m7_m8_cut_pitch) 0.08
set power(m8_m9_cut_pitch) 0.114

# Placement
set place(density) 0.62
set place(seed) 1

# Register cloning
# No flop that can sample an unsettled level is copied. A copy would sample it on its own and could
# settle to another value than the original, so that parts of the macro would take the reset at
# different edges, and it would give the stage ahead of it a second load, which a synchronizer must
# not have. Such flops are the reset synchronizer's asynchronous-clear flops and the two ordinary
# stages behind them that take the reset's assertion: the first samples the level that the
# asynchronous clear sets at any time, the second samples the first while it may still be settling.
# The second stage drives the whole reset net through the buffer tree that repair builds.
set clone(max_loads) 32
set clone(passes) 3
# One load for the scan chain and one for a cone that setup repair rebuilds
set clone(spare_loads) 2
set clone(inverter) INVx4_ASAP7_75t_L
set clone(async_cells) {DFFASRHQN*}
set clone(sync_stages) 2
set clone(stage_reasons) {"first assertion stage, samples the asynchronous reset" \
    "second assertion stage, samples the first stage"}

# Scan
set scan(chains) 8
set scan(column) 3.0
# Registers that may end a chain: the internal reset and the candidate-valid bits of the forward
# and backward units with their copies, which the reset clears, so that scan_out is known once the
# reset ends (a chain that ends on a register that no reset loads leaves scan_out unknown in the
# four-state run)
set scan(end_registers) {u_sync.rst$_DFF_P_ *.u_forward.candidate_valid* *.u_backward.candidate_valid*}

# Spare cells
# A cluster holds a change of about a dozen gates and two flops. The kit has no two-input
# multiplexer, so AO22 with an inverter on the select stands in for one.
set spare(prefix) spare
set spare(pitch) 25
set spare(reach) 32
set spare(tie) TIELOx1
set spare(clock) clk
set spare(gates) {inverter INVx2 2 buffer BUFx2 2 nand NAND2x1 2 nor NOR2x1 2 aoi21 AOI21x1 1 oai21 OAI21x1 1}
set spare(complex) {aoi22 AOI22x1 1 oai22 OAI22x1 1 xor XOR2x1 1 xnor XNOR2x1 1 mux AO22x1 2 tiehi TIEHIx1 1}
set spare(registers) {flop SDFHx1 2}

# Clock tree
set clock(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock(root_buffer) BUFx16f_ASAP7_75t_L
# BUFx8 drives the register clusters, where it spends two thirds of the internal energy of BUFx12
set clock(sink_buffer) BUFx8_ASAP7_75t_L
set clock(wire_layer) M5
# Limit on the tree's skew, the builder's reserve for routing included. At 30 ps the builder kept
# 46 ps back for a tree with skew on purpose, which took up the whole limit (CTS-0911), and the
# trees it built then varied between layouts (758 to 1,051 clock buffers, 7.45 to 8.20 mW in runs
# 15 and 16). At 56 ps it finds nothing to gain by skew on purpose and builds a balanced tree: 753
# buffers, 21.1 ps of skew, on the placement of release 1.2's sdm.
set clock(max_skew) 56
# Slew that the leaves aim at on the register clock pins. The builder's own aim of 32.6 ps at SS
# (the libraries' pace) gave the derivative 783 leaves for 14,192 sinks. Trial trees on its
# placement at SS with default activity: 45 ps, 606 leaves, clock tree -0.76 mW and registers
# +0.1 mW; 55 ps, 467 leaves, -1.44 and +0.3 mW. Sign-off's limit is 60 ps at typical, where
# release 1.2's trees measured 0.75 of the aim at SS (24.4 ps for 32.6), so 50 ps should read about
# 38 ps there, and it costs the registers' clock-to-output and setup a few picoseconds at SS.
set clock(max_slew) 50
set clock(port_window) 30
# Leaves of port registers further than this from the mean arrival are fed from another point
set clock(port_target) 10
set clock(port_rounds) 3
# Registers on port paths in functional mode, where scan_en holds the chain inputs off and the
# chain ends drive scan_out
set clock(port_inputs) {in_* dec_*}
set clock(port_outputs) {out_* scan_out*}

# SRAM clock taps
# Each SRAM clock is aimed this lead ahead of the earliest register that launches into the SRAM,
# so that most of its inputs meet the 50 ps hold without delay cells. Its write and read paths
# have far more setup slack than the lead takes.
set clock(sram_buffer) BUFx12_ASAP7_75t_L
set clock(sram_lead) 20
set clock(sram_tolerance) 8
set clock(sram_reach) 150
set clock(sram_rounds) 4
set clock(sram_buffer_delay) 20
set clock(sram_wire_delay) 0.2

# Timing repair
set repair(setup_margin) 5
set repair(hold_margin) 5

# Routing
set route(signal_layers) M2-M7
set route(clock_layers) M4-M7
set route(adjustment) 0.25

# Engineering change
# Change scripts are sourced in order on the routed design, and repair rounds on extracted
# parasitics follow until no timing or electrical fault is left.
set eco(scripts) {}
set eco(rounds) 3
set eco(setup_margin) 2
set eco(hold_margin) 2

# Fill, in every flavour so that each gap matches the implant of its neighbours
set finish(fill) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Metal-only change of release 1.4 on the spare cells of release 1.3, read only by the change's
# scripts, which run at commit 1f85517 (doc/change.rst)
# The change's own nets are routed on these layers, with every other wire of the start layout held
# in place.
set change(logic) flow/change_cfg_err.tcl
set change(prefix) eco
set change(reset_inverters) {u_sync.rst$*_inverter}
set change(layers) M2-M5
