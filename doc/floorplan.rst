Floorplan, clocking and power
=============================

The macro is laid out along its data flow, west to east. Demapper words enter at the west edge,
pass the input stage and the two engines, and leave as LLRs at the east edge, where the decoder
sits across the DSP's lane column.

Outline
-------

The core is sized at 54% utilization, counted as the synthesized standard-cell area with every
flop at its scan-flop area, plus the macro area, over the core area. The core is a 1.5:1
rectangle, wider east-west, and its height is rounded up to an even number of 0.27 µm rows so that
the two halves mirror on a row boundary. The flow computes the outline from the synthesis report
and prints the derivation (``flow/floorplan.tcl``). The outline is frozen at RTL freeze.

.. table:: Outline from the synthesized netlist of run 5

   ============================== =====================================
   quantity                       value
   ============================== =====================================
   standard cells, scan flops in  12,223 µm²
   SRAM macros                    2,809 µm² (ten of 8.36 × 33.6 µm)
   core at 54%                    27,838 µm²
   core                           203.796 × 136.620 µm, 506 rows
   die                            205.956 × 139.320 µm
   ============================== =====================================

The cell area is 44% above the plan's first estimate of 8,500 µm², mostly in the posterior units
(``runs/01-trial-synthesis.rst``), so the outline is larger than the plan's 177.4 × 118.3 µm.

Placement of units
------------------

.. table:: Regions

   ================================ ==============================================================
   region                           contents
   ================================ ==============================================================
   north and south edges            the SRAM rows of engine 0 (north, R0) and engine 1 (south,
                                    MX), each the LLR SRAM and four α SRAMs, pins facing west
   west strip                       input port registers, scaling, parser and reset synchronizer
   west end of each half            the forward recursion of that half's engine
   centre, between the SRAM rows    posterior of engine 0
   east of the centre               backward recursion of engine 0, then the backward recursion
                                    (north-east) and posterior (south-east) of engine 1
   east strip                       output registers within 10 µm of the pins, the
                                    ``dec_frame_start`` capture register
   ================================ ==============================================================

Only the SRAMs, the pin channels and the east port registers are held in place by the flow. The
logic of the engines is placed freely, so the two halves are not mirror images of each other.

In each half the LLR SRAM stands at the west end of the row and the four α SRAMs follow it to the
east, all flush with the outer edge, with 8 µm pin channels on their west sides under soft
placement blockages. A channel carries about 209 nets and the hold buffers of the SRAM inputs.
Every macro's west edge lies on an M5 track, which the router needs to reach the M4 pins cleanly.

.. figure:: floorplan.png
   :alt: Placed cells of the final layout, coloured by unit

   Placed cells of the final layout with the routing hidden. Engine 0 is drawn in the full colour
   of each unit and engine 1 in a lighter shade. Synthesis keeps names on registers only, so every
   other cell takes the unit of the nearest register that it feeds. You can redraw the picture
   from the final DEF with ``make floorplan-picture``.

The hatched pin channels lie west of each macro. Both forward recursions fill the west end of
their halves around the input strip, and the posterior of engine 0 takes the centre of the die
between the rows, with its backward recursion to the east. Engine 1's backward recursion lies in
the north-east corner, above its posterior in the south-east.

Registers that drive more than 32 loads are cloned after global placement, with their loads split
by location, before the scan chains are stitched. ``runs/clones.rpt`` lists each register with its
load count and its slack before cloning and after routing, and ``runs/stage_report.rpt`` gives the
stage balance of both recursions and the posterior (``make runs-reports``).

Pins
----

Lane 0 pins lie on the northern half of the west and east edges and lane 1 pins on the southern
half, so that each lane runs straight through its engine. ``clk``, ``rst_n`` and ``scan_en`` enter
at the middle of the west edge. Scan inputs are on the west edge and scan outputs on the east
edge.

Clocking
--------

There is one clock, ``clk``. Clock gates (ICG cells, test enable on ``scan_en``) stop each engine's
forward, backward and posterior banks between pairs, and a fourth gate clocks the configuration
registers. The tree uses LVT buffers, with the clock wires estimated on M5. The SRAM clock pins
are taken off the tree builder's macro tree. Each SRAM then gets a BUFx12 beside its clock pins,
fed from a point on the free-running register tree that is chosen so that the SRAM clock arrives
about 20 ps ahead of its earliest launching register. The SRAM inputs have 50 ps of hold, and a
late SRAM clock would add to it (``runs/04-first-route.rst``). Registers on port paths must lie
within 30 ps of the mean arrival, and ``scripts/clock_report.tcl`` checks it.

.. table:: Timing budgets at SS, 0.63 V, 100 C

   ============================= ========= ==========================================================
   budget                        value     derivation
   ============================= ========= ==========================================================
   period                        888 ps    1/1.125 GHz, rounded down
   ACS stage, logic and wire     700 ps    888 − 27 uncertainty − 77 to 124 clock-to-Q − 30 setup −
                                           5% derate
   west input to first register  461 ps    888 − 400 − 27
   east register to pin          283 ps    888 − 578 − 27, clock-to-Q included
   SRAM read to register         560 ps    888 − 27 − 240 (218 ps clock-to-data with 10% derate)
                                           − setup
   ============================= ========= ==========================================================

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps and an M8 and M9 mesh. M5 straps cross
the SRAMs to reach their M4 supply pins. The M7 straps have a 5.4 µm pitch for each rail, below the
SRAM width of 8.36 µm, so that every SRAM has a strap of each rail above it. M8 and M9 carry only
power, with 2 µm straps (the kit's largest width) at a 6.4 µm pitch for each rail. The DSP feeds
the macro from bumps above M9 on a 50 µm pitch for each rail. The IR analysis takes each bump
pad's footprint on the M9 straps as its sources, and a bump row of each rail lies over each α
row. Each SRAM draws its Liberty power plus 3 mW. The static drop must stay within 3% of the
supply (21 mV at 0.7 V) on each rail.

Copies of the macro abut on the DSP at 205.956 µm by 139.320 µm, which is not a multiple of the
bump pitch, so most copies see the bump pattern shifted. The IR analysis is therefore repeated with
the pattern shifted across a full pitch in x and y, and the mesh is sized for the worst offset. The
worst drop over the sixteen offsets is 1.65%, at 25 µm of vertical shift, and 1.29% at the
block's own alignment (runs 8 and 10).
