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

   Placed cells of the final layout of release 1.5 (run 23) with the routing hidden. The short
   black bars on a 25 µm grid are the spare clusters, those between the SRAMs stand in the pin
   channels. Engine 0 is drawn in the full colour of each unit and engine 1 in a lighter shade. Synthesis keeps names on registers
   only, so every other cell takes the unit of the nearest register that it feeds. You can redraw
   the picture from the final DEF with ``make floorplan-picture``.

The hatched pin channels lie west of each macro. Both forward recursions fill the west end of
their halves around the input strip, and the posterior of engine 0 takes the centre of the die
between the rows, with its backward recursion to its east. Engine 1's backward recursion lies in
the north-east corner, above its posterior in the south-east. The placement is free, so the units'
places change between netlists: in release 1.3 engine 1's posterior took the centre.

Registers that drive more than 32 loads are cloned after global placement, with their loads split
by location, before the scan chains are stitched. ``runs/clones.rpt`` lists each register with its
load count and its slack before cloning and after routing, and ``runs/stage_report.rpt`` gives the
stage balance of both recursions and the posterior (``make runs-reports``).

Spare cells
-----------

Clusters of spare cells are placed after global placement and the first repairs, before setup
repair and legalization, so that the logic settles around them. The step (``flow/spares.tcl``)
lays a grid of 25 µm over the core and puts one cluster on the nearest pair of rows with a free
span to each grid point. Fixed cells, the SRAMs with their halos and hard blockages count as taken.
The soft blockages of the SRAM pin channels do not, so a grid point on an SRAM moves into the
channel beside it. That gives 40 clusters in ``sdm`` and 35 in the derivative, with every grid
point served.

A cluster holds 16 gates, a tie-high cell and two scan flops (the mix is in the integration
guide), with one tie-low cell a row for the inputs. It is sized for a change of about a dozen gates
and two registers in one unit, such as a new compare with its load enable and one register with
its multiplexer. The size is a planning figure, not one taken from past changes. Each cluster
takes 2.61 µm² in two rows about 5 µm long, so the spares add 104.4 µm² (0.8% of the cell area)
and 840 cells (0.95% of the placed cells) in ``sdm``.

The reach rule is 32 µm of Manhattan distance from a cell's centre to the nearest cluster's box.
On the grid, open logic lies within 25 µm, and the cells in the SRAM channels and at the core's
corners set the worst case at 29.7 µm (``sdm``) and 28.3 µm (derivative). A 32 µm route at the
flow's wire estimate (32 Ω/µm, 0.17 fF/µm) has about 1.0 kΩ and 5.5 fF, or 3 ps of wire delay
into one gate input, and a reroute through a spare and back costs twice that, about a quarter of
the 28 and 24 ps of setup slack at SS that the release layouts of ``sdm`` and the derivative keep
(sign-off, run 19).

The spare flops take their clock from a leaf of the tree, so the builder balances them with the
other registers and a change needs no new clock wire. They are not on a scan chain, and their
``SE``, ``SI`` and ``D`` are tied low, so the chains and their lengths do not change. The floorplan
check and the scan trace count them apart (14,190 scan flops on the chains and 80 spare flops off
them in run 19). The 80 flops cost about 0.09 mW of internal clock power at SS with default
activity, and the spares' leakage is 7 µW at SS (run 18's trial layout); on the workload at the
typical corner the spares draw 0.114 mW, 0.85 µW of it leakage (run 19).

``make spare-check`` reads the final database and fails when a spare has moved, changed cell or
lost its fixed status since placement, when a placed cell lies beyond the reach of a cluster that
holds each kind, or when a spare's pins differ from what the change table gives it. A spare that
the table lists must read and drive the table's nets with its other inputs on its own tie net and
a flop's clock on a leaf. Every other spare must have its inputs tied to its own cluster's tie
cell, its flop clock on the tree and its output open. The check prints the spares placed, used and
left by kind and by unit, and the reach of what is left, which no limit bounds.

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
registers. Beside these, ten change gates an engine and one in the input stage clock the register
groups that hold the same value in most cycles (the sets and their copies and the validity vectors).
A change gate takes the free-running clock beside its bank's gate, not below it, and is enabled by
its bank's enable and by a compare of the group's next value with its current one. Its group
therefore sits one gate deep in the tree like the rest of the bank, though its subtree is smaller.
The gates of the schedule's and the input's sets have no bank and sit one gate deep beside the
free-running registers. The clock report lists the mean arrival of every gated group beside its
bank's and the free-running registers', and sign-off's slack judges the paths between them. The
output pad and the sign delay of each engine are rings with one gate an entry, 24 an engine, also on
the free-running clock. These gates and the change gates are clocked while the macro is idle, while
the schedule's and input's sets no longer are, so the idle power changes by about −0.12 to +0.02 mW
against release 1.1 (estimate, not measured on an idle stretch). The tree uses LVT buffers, with the
clock wires estimated on M5. Its builder is held to 56 ps of skew, its own reserve for routing
included, and its leaves aim at 50 ps of slew on the register clock pins at SS. At a skew limit of
30 ps the reserve took up the whole limit and the trees varied from 758 to 1,051 buffers between
layouts of the same netlist; at 56 ps the builder makes a balanced tree (skew 20 to 26 ps), and the
slower leaves let each drive more registers, 636 buffers in ``sdm`` and 588 in the derivative
(``runs/17-release.rst``). The SRAM clock pins are taken off the tree builder's macro tree. Each
SRAM then gets a BUFx12 beside its clock pins, fed from a point on the free-running register tree
that is chosen so that the SRAM clock arrives about 20 ps ahead of its earliest launching register.
The SRAM inputs have 50 ps of hold, and a late SRAM clock would add to it
(``runs/04-first-route.rst``). Registers on port paths must lie within 30 ps of the mean arrival,
and ``scripts/clock_report.tcl`` checks it. The clock enters at the middle of the west edge, so the
east port registers hang on the longest branch, where the tree leaves them anywhere within its skew
limit (+28.6 ps in the derivative of release 1.1). After the tree is built, each free-running leaf
that drives port registers more than 10 ps from the mean arrival at the slow corner is fed from
another point of the free-running tree, chosen as for the SRAMs.

.. table:: Timing budgets at SS, 0.63 V, 100 C

   ============================= ========= ==========================================================
   budget                        value     derivation
   ============================= ========= ==========================================================
   period                        888 ps    1/1.125 GHz, rounded down
   ACS stage, logic and wire     672 ps    (888 − 27 uncertainty − 124 clock-to-Q of the slowest
                                           loop flop with its inverter − 30 setup) × 0.95 derate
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

Logic power
-----------

Release 1.1 drew 58.6 mW of logic power on the workload (sign-off's power less the SRAMs), of which
30.7 mW in registers, 18.5 mW in combinational cells and 9.4 mW in the clock tree. A register that
loads the same value costs about 1.4 µW at its clock pin and about 0.6 µW of clock tree, and one
that toggles about 2.2 µW. Release 1.2 lowers the logic power in six ways.

.. table:: Power measures of release 1.2

   =================================== ========= ====================================================
   measure                             registers reason
   =================================== ========= ====================================================
   one copy of each register           −1,086    the forward's memory copy of the metrics equals the
                                                 candidate's first operand, the backward's posterior
                                                 copy equals its metric, and the forward's validity
                                                 copy equals its reachability
   change gates                        about     the sets' copies (with their clones about 1,950
                                       3,000     registers), the validity vectors (about 930) and
                                       gated     the schedule's and input's sets (about 130) hold
                                                 their value in most cycles of a pair
   delay rings                         372 fewer the output pad and the sign delay shift every
                                       clocked   register of 231 an engine at every edge; as rings,
                                                 one entry of each and the pointers (45 registers
                                                 an engine) are clocked at an edge, and the 48 entry
                                                 gates on the free-running clock cost about as much
                                                 as 50 to 100 held registers
   switching priced in synthesis                 synthesis runs the design on the workload's port
                                                 activity and weighs each cell's switching and
                                                 leakage against its area (1% of power worth 1% of
                                                 area), with its own clock gating off
   power recovery after routing        removed   the router's recovery kept only its finishing
                                                 pass, which sizes cells down until the worst slack
                                                 sits at its margin, and took the whole pass back
                                                 when the extra margin that it keeps for rerouted
                                                 wires failed; it still rerouted about 30 nets
   bounded clock tree                            a skew limit above the builder's reserve and a
                                                 leaf slew of 50 ps: 636 and 588 clock buffers,
                                                 7.03 and 6.69 mW of clock tree against 8.20 and
                                                 7.80 in run 16
   =================================== ========= ====================================================

The removed copies change no stage and no path in the loops. The memory write now loads the
candidate register, and the posterior's turn logic loads the backward metric register, each one
more load on a register that drives fewer than ten.

Compact derivative
------------------

The compact derivative (sign-off level ``sdm_compact``, ``make DESIGN=sdm_compact``) has the same
netlist, ports, clock, modes and constraints as release 1.0 in an outline 15% smaller. Its settings
(``flow/settings_sdm_compact.tcl``) are read after the common ones and change only the lines
below. This section is the plan that the derivative's first layout was built from.

Outline
~~~~~~~

The core is sized by the same formula at 64% in place of 54%, from the same synthesized netlist.

.. table:: Outline of the derivative from the synthesized netlist

   ============================== ===================================================
   quantity                       value
   ============================== ===================================================
   standard cells, scan flops in  12,223.4 µm²
   SRAM macros                    2,809.0 µm²
   core at 64%                    23,488 µm², 187.488 × 125.280 µm (464 rows, 3,472 sites)
   margins                        1.08 µm east and west, 1.62 µm north and south
   die                            189.648 × 128.520 µm = 24,373.6 µm²
   against release 1.0            −15.06% (28,693.8 µm²), limit 24,400 µm²
   ============================== ===================================================

The north and south margins grow from 1.35 to 1.62 µm because the bottom margin is chosen so that
the mirrored SRAM pins of the south row land on M4 tracks. The 1.5:1 ratio applies to the core, as
in release 1.0 (1.497); the die is 1.476:1, and a die of exactly 1.5:1 within the same area
target would need 24,775 µm².

The derivative is a sign-off level of its own. The requirements' 54% starting utilization and the
outline frozen at RTL freeze apply to release 1.0, whose outline stays as released. The
derivative's outline is its own target, a die of at most 24,400 µm² (85% of release 1.0's), which
``signoff/sdm_compact.toml`` adds as a goal to the locked limits.

SRAM rows and pin channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The rows keep their order and orientation: in each half the LLR SRAM, then the four α SRAMs, each
with an 8 µm pin channel on its west side, at the outer edge (north in R0 for engine 0, south in
MX for engine 1). A row with its channels is 5 × (8 + 8.36) = 81.8 µm long. The flow starts it
after the west strip and the forward recursion, sized at the target utilization over half the core
height. The north row stands on the multiple of 0.048 µm just below the core's top edge, and the
south row mirrors it about the core's centre line, so that the pins of both rows (0.060 µm above
an R0 macro's edge) lie on M4 tracks at 0.012 + k × 0.048 µm. Each SRAM has 210 signal pins on
M4 along its west edge. The 8 µm channel has 166 M5 and 125 M7 tracks for them, and its soft
placement blockage admits the repair and hold buffers of the SRAM inputs.

.. table:: Row positions in the derivative's core (x from the die's west edge)

   ============================== ==========================================
   quantity                       value
   ============================== ==========================================
   west strip                     2.9 µm (1.9% of the registers)
   forward recursion              42.4 µm (13.9% of the registers an engine)
   SRAM row                       46.4 to 128.2 µm, 81.8 µm of 187.5 µm
   east of the row                60.4 µm, 54.4 µm inside the 6 µm east port strip
   centre band between the rows   58.1 µm high, 27.9 µm a half inside the halos
   ============================== ==========================================

The flow sizes the east room by the posterior's share of the registers, which gives 45.4 µm.
The posterior's cells take more area than its registers' share, 2,474 µm² an engine in run 10, so
at 64% it would need 61.7 µm. It is therefore planned at 73% in the 54.4 µm that the row leaves
(unit regions below).

Pins
~~~~

The pin map is that of release 1.0 on the shorter edges. On the 125.28 µm west edge, lane 0's 21
``in_llr`` bits lie in the northern half above a 6 µm middle span and lane 1's in the southern
half, each in 59.6 µm, so about 2.8 µm apart against the 0.048 µm M4 pitch. ``clk``, ``rst_n``,
``scan_en``, ``in_valid``, ``in_first`` and ``in_cfg`` take the middle span. The east edge holds
``out_llr`` in the same way, with ``out_valid``, ``out_first``, ``out_err``, ``out_cfg_err`` and
``dec_frame_start`` at its middle. Each scan port sits beside its chain's band of 15.66 µm.
Every signal pin is on M4, and the north and south edges carry none.

.. table:: Pins of the derivative by edge

   ========= ======================================================== ====== ====================
   edge      ports                                                    pins   spacing
   ========= ======================================================== ====== ====================
   west      ``in_llr[41:0]`` (lane 0 bits 0 to 20 north, lane 1       56     2.4 to 2.8 µm a half
             south), ``in_valid``, ``in_first``, ``in_cfg``, ``clk``,
             ``rst_n``, ``scan_en``, ``scan_in[7:0]``
   east      ``out_llr[41:0]`` (lanes as on the west), ``out_valid``,  55     2.4 to 2.8 µm a half
             ``out_first``, ``out_err``, ``out_cfg_err``,
             ``dec_frame_start``, ``scan_out[7:0]``
   ========= ======================================================== ====== ====================

Macros keep a 1.08 µm halo, in which no row and no cell is placed.

Power grid
~~~~~~~~~~

Release 1.0 halved the M7 pitch over the whole core because half the SRAMs had no M7 strap of
one rail, which took M7 tracks from every signal. The derivative gives the SRAMs their M7 straps in
the SRAMs' own grid instead, two of each rail over each macro: 0.544 µm wide at a pitch of 4.18 µm
for each rail, VSS at 0.8 and 4.98 µm and VDD at 2.89 and 7.07 µm from the macro's west edge,
which leaves 1.546 µm between neighbours. An SRAM's supply pins are M4 bars, reached from its M5
straps, which the core's M6 straps cross, and the M7 straps join M6 below and M8 above. The core's
M7 straps return to a 10.8 µm pitch for each rail (0.544 µm wide, about 12% of the M7 tracks
against 24% at 5.4 µm) and are cut over the SRAMs and their halos. The other layers are those of release 1.0: M1
and M2 rails, M5 at 2.16 µm, M6 at 4.32 µm, and M8 and M9 straps of 2 µm at 6.4 µm.

The workload power of release 1.0 (150.7 mW) over the smaller die is 6.2 W/mm² against 5.3 W/mm²,
so the drop would grow by about a fifth, from 1.65% at the worst of 16 offsets to about 2%, if the
current per bump grew with the density. A smaller die can hold fewer bumps of a rail at some
offsets, and the wider M7 pitch halves the M7 crossings, so 1.9% to 2.5% is expected and the
analysis is repeated at all 16 offsets of the 50 µm bump grid, each SRAM at its Liberty power plus
3 mW. The M7 change is judged by the derivative's own worst-offset drop map with the core's M7 at
5.4 µm and at 10.8 µm with the SRAM straps, and the wider pitch is kept only if the worst offset
stays below 3%.

As built, the worst drop over the 16 offsets is 1.91% (VSS, offset (12.5, 25) µm), and 1.31% at
the block's own alignment. With release 1.0's grid the same layout dropped 1.88% at that offset,
and its slack stayed within the flow's spread, so the SRAM straps were kept (run 12).

Unit regions
~~~~~~~~~~~~

Data enter at the west edge, the forward recursion writes the α SRAMs and, with the input word,
the LLR SRAM. The backward recursion reads the LLR SRAM in reverse order, and the posterior reads
the α SRAMs and takes β from the backward recursion, then drives the output stage at the east
edge. The derivative holds each unit's registers in the box of its engine's half that follows this
flow, and the logic between the registers is placed freely.

.. table:: Planned unit regions for each engine's half (areas from run 10's placement)

   ==================== =========================================== ========== ========== =======
   unit                 box in its engine's half                    unit area  box area   density
   ==================== =========================================== ========== ========== =======
   forward recursion    west: from the west strip to the SRAM row   1,697 µm²  2,656 µm²  64%
   backward recursion   centre: under the SRAM row to the centre    1,658 µm²  2,287 µm²  73%
                        line, next to the LLR SRAM's channel
   posterior            east: from the row's east end to the        2,474 µm²  3,408 µm²  73%
                        6 µm east port strip
   ==================== =========================================== ========== ========== =======

The engine's control and SRAM port logic (about 340 µm² an engine) and the repair and clock
buffers are not held. Each region is judged against the same layout without regions, by the
placed timing and the congestion map, and kept only where it gains. The global placement density
rises from 0.62 to 0.74, above the 72% that the cells take of the core outside the SRAMs and their
channels after routing.

The east port registers stay in their 6 µm strip within 4 µm of their pins. The decoder takes 65%
of the period, and the port budgets count from the mean clock arrival at the registers, so a port
register has 283 ps for its offset from the mean arrival (at most 30 ps), its clock-to-output
(the scan flop's output is QN alone, so an inverter follows), the wire to the pin and the 10 fF
port load, all with 5% derate. Sign-off's slack check on ``out_*`` covers it.

Placement as built
~~~~~~~~~~~~~~~~~~

The layout tool's regions close their rows to every cell outside their group, so a region that
holds only a unit's registers leaves no room for the unit's logic (GPL-0301). The units were
therefore seeded instead: each cell took the unit of the nearest register that it feeds and was
scattered over its unit's box, and global placement started from there (run 11). The seeded
placement kept the planned arrangement, but it cost 31% more wire and 75 times the congested
gcells, and its slack stayed within the flow's spread of a few picoseconds, so the derivative is
placed freely like release 1.0. The free column is the layout that sign-off judged (run 13).

.. table:: Free and seeded placement of the derivative (run 11)

   ===================================== ================ ================
   figure                                free placement   seeded by unit
   ===================================== ================ ================
   worst SS setup slack after placement  +39.1 ps         +38.8 ps
   worst SS setup slack after global     +14.7 ps         +19.4 ps
   route
   congested gcells after global route   28               2,091
   routed wire                           506,424 µm       668,491 µm
   worst SS setup slack, final (flow)    +16.5 ps         +24.3 ps
   router violations after routing       0                2
   ===================================== ================ ================

The seeded units put the posterior of each engine east of its row, 40 to 80 µm from the α SRAM
pins that it reads 256 bits from, and filled the band under each row with the backward recursion
and the SRAM port logic. With free placement the placer puts each posterior next to the α row
that feeds it, one of them in the centre of the die.

.. figure:: floorplan_compact.png
   :alt: Placed cells of the derivative's final layout, coloured by unit

   Placed cells of the derivative's final layout of release 1.5 (run 23), with its 35 spare
   clusters, drawn as
   ``doc/floorplan.png`` is drawn (``make floorplan-picture DESIGN=sdm_compact``). The seeded trial
   is drawn in ``runs/11-seeded-placement.png``.

In the free placement engine 0's forward recursion fills the north-west and engine 1's the
south-west. Engine 0's posterior takes the centre of the die between the rows, with its backward
recursion to its east. Engine 1's backward recursion lies in the north-east corner, above its
posterior in the south-east.
