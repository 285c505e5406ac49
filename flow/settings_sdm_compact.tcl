# Compact derivative settings
# Read after flow/settings.tcl, each line in place of the common one

# Floorplan
set floorplan(utilization) 0.64
# Frozen outline of release 1.1: core 187.488 x 125.280 um, die 189.648 x 128.520 um
set floorplan(rows) 464
set floorplan(sites) 3472
# The east pins of lane 1's LLRs and of the control outputs lie 5.6 um apart, and a window of
# 2.5 um keeps their register boxes apart, so no register sits more than 10 um from its pin
set floorplan(port_window) 2.5

# Power grid
# The core's M7 straps keep the wider pitch for the signal tracks, and each SRAM gets two M7 straps
# of each rail in its own grid.
set power(m7) {0.544 10.8 2.0}
set power(sram_m7) {0.544 4.18 0.8}

# Placement
set place(density) 0.74
