Childers-SDM integration
========================

The DSP takes Childers-SDM as one flat hard macro, ``sdm``, placed 128 times. Each copy is a
rectangle of standard cells and ten register-file SRAMs with signal pins on its west and east
edges and its supply on M9 straps, where the DSP's bumps land. What the macro does is given in
:doc:`specification`, its ports and their timing in :doc:`interface`, and its floorplan, clock
tree and power grid in :doc:`floorplan`. Figures below come from the release build of
``runs/10-release.rst`` unless another run is named.

Views
-----

``make handoff`` writes the views from the final database to ``build/sdm/handoff/`` and then
checks them with ``scripts/check_handoff.py``. A view is written again only when the database,
its scripts, the constraints or the kit settings change. The views are taken from whatever layout
``build/sdm`` holds, so check that this build passed sign-off before you hand them on.

.. table:: Hand-off views

   ===================== ====================================================================
   file                  content
   ===================== ====================================================================
   ``sdm.gds``           merged layout; the SRAMs are drawn from their LEF, because the kit
                         has no layout for them
   ``sdm.lef``           abstract: size, signal pins on M4, ``VDD`` and ``VSS`` on M9, and
                         the layout's shapes, merged, as obstructions
   ``sdm_SS.lib``        timing model at SS, 0.63 V, 100 C
   ``sdm_TT.lib``        timing model at TT, 0.70 V, 25 C
   ``sdm_FF.lib``        timing model at FF, 0.77 V, 0 C
   ``sdm.v``             final netlist with the scan chains, without fill and tap cells
   ``sdm_<corner>.spef`` extracted parasitics, one file a corner
   ``sdm.sdc``           functional-mode constraints
   ``sdm_shift.sdc``     scan shift and capture constraints
   ===================== ====================================================================

Each timing model is written in a session that loads its corner alone. With several corners
loaded, the fast model would take the slow corner's clock-to-output and hide hold misses at the
top. The models are written from the functional constraints without the port driving cell, so that
your own drivers are not counted twice. They hold the macro's clock tree delay, and ``scan_en`` is
left free, so each model covers the functional and the shift paths. The kit has one set of
extraction rules, so the three SPEF files carry the same parasitics. They are written per corner so
that your flow can read them by corner name.

Every setup, hold and clock-to-output arc of the models includes the macro's derate of 5% on cells
and wires, early and late. The model writer keeps it in the input checks but leaves it out of the
clock-to-output arcs, so ``scripts/amend_view.py`` scales their late tables by 1.05 and their early
tables by 0.95 before the view is handed off. Give the ``sdm`` instances a cell derate of 1.0 at
the top (``set_timing_derate -early 1.0 -cell_delay`` and ``-late 1.0`` on the instances), or the
macro is derated twice. The insertion delays (``min_clock_tree_path`` and ``max_clock_tree_path``)
are left as written, without the derate.

``rst_n`` is bounded in the macro by a maximum delay of 888 ps that ignores clock latency. The
writer turns that bound into a setup arc against ``clk`` with the clock tree subtracted, which would
allow 285 ps more at SS than the macro needs (−260.9 ps against the layout's 24.3 ps). The flow
therefore times ``rst_n`` against its bound at every slew of the arc's table, in the writer's
session, and puts that table into the model. The arc then gives the macro's own share of the
bound, 24.3 ps at SS, 13.7 ps at TT and 12.1 ps at FF with both slews at zero. Constrain ``rst_n``
at the top with ``set_max_delay -ignore_clock_latency``, which leaves exactly that share to the
macro. Timed as an ordinary setup against ``clk``, the arc is pessimistic by the macro's tree.

The views of release 1.0 were written before these two amendments. Their clock-to-output arcs lack
the derate, 20 to 25 ps at SS, and their ``rst_n`` arc allows the 285 ps above, so replace them
with views written by the current flow.

The constraints are self-contained. The project's own files compute the port delays against the
mean clock arrival with a helper that you do not have. In ``sdm.sdc`` and ``sdm_shift.sdc`` each
port delay is given against the clock pin of the register nearest that mean
(``-reference_pin``), and a comment gives the mean arrival at each corner.

Checks of the views
~~~~~~~~~~~~~~~~~~~

The hand-off check compares the views with ``rtl/sdm.sv`` and ``build/sdm/9_final.def``. It fails
on a missing or empty view, or when any of the following does not hold:

* The LEF's size equals the DEF's die, and every RTL port has a pin with its direction, on the
  layer and at the place that the DEF gives. ``VDD`` and ``VSS`` are present with their use.
* Each timing model has the cell ``sdm``, every RTL port with its direction and a ``clk`` pin that
  is a clock with its tree delay. Every output has a clock-to-output arc from ``clk``, and every
  input has a setup arc to ``clk`` and a hold arc, except ``rst_n``, whose hold the constraints
  declare false. The latest clock-to-output falls from SS to TT to FF.
* The netlist has the RTL's ports, exactly ten ``fakeregfile_128x64`` instances and no fill, tap
  or decap cells.
* Each SPEF lists every port and has a net entry for every net of the netlist with two or more
  pins. The 1,254 nets with one pin (unused adder carry outputs and the 32 SRAM read bits that
  nothing reads) have no wire and no entry.
* The constraints source no file and use no variable, define ``clk``, and hold ``scan_en`` at 0
  in functional mode.
* The GDS has the single top cell ``sdm`` within the die.

``make handoff-compare`` times every port of the flat routed layout and of each timing model in
the same way, one corner a session, from the functional constraints with the clock uncertainty
set to zero (the models leave it out), once with ideal ports and once with a BUFx2 driving every
input. The model's instance gets a cell derate of 1.0, as it must at your top, and ``rst_n`` is
timed on both sides against its maximum delay, as the constraint checks it.

The margin of an arc is how much more pessimistic the model is than the layout. For input setup
and hold and for the late output delay it is the model's figure minus the layout's, and for the
early output delay the layout's minus the model's. The comparison fails when any arc of any model
has a margin below −0.5 ps, with a line that names the port, arc, corner and both figures. It also
fails when a table is missing or unreadable, or when a port is timed on one side only.

The limit of 0.5 ps allows for the rounding and interpolation of the Liberty tables. The tables
are written to 0.01 ps and are interpolated between their slew and load points. With ideal ports,
whose slews fall on the tables' first points, the least margin is −0.01 ps, and with driven ports
it is −0.09 ps (``in_cfg`` setup at FF), where the driver's slew falls between points. The limit
is five times that, so that a new layout does not fail on noise, and far below the smallest slack
of the release (6.9 ps of hold at FF), so that no real shortfall fits under it.

The table gives the least and the largest margin of each column. It comes from
``make handoff-compare AS_BUILT=1 THREADS=4`` on the release database of ``runs/10-release.rst``,
with the timing views written again by the current flow, and that run passed. The largest margins
are what the models cost you, at most 0.81 ps on the late output delay at SS.

.. table:: Least and largest margin of each timing model over the flat layout (ps)

   ====== ====== ============== ============== ============== ==============
   corner ports  input setup    input hold     output, late   output, early
   ====== ====== ============== ============== ============== ==============
   SS     ideal  −0.01 / +0.01  0.00 / 0.00    +0.42 / +0.81  +0.01 / +0.30
   TT     ideal  −0.01 / +0.01  −0.01 / 0.00   +0.08 / +0.36  +0.02 / +0.27
   FF     ideal  −0.01 / 0.00   0.00 / 0.00    +0.22 / +0.45  +0.02 / +0.22
   SS     driven −0.06 / +0.07  0.00 / +0.10   +0.22 / +0.62  +0.25 / +0.54
   TT     driven −0.06 / +0.06  +0.04 / +0.13  +0.19 / +0.46  −0.04 / +0.22
   FF     driven −0.09 / +0.05  +0.07 / +0.15  +0.20 / +0.42  +0.10 / +0.29
   ====== ====== ============== ============== ============== ==============

No port path starts or ends at an SRAM, so the SRAM's typical-only view and its 10% derate do not
enter the port timing. The amendment scales by the 5% alone, and a port path through an SRAM would
show in the comparison as a margin below the limit.

The comparison times the models against the timing that they were made from, with the same timing
engine. It covers functional mode only, and it does not time the insertion delays.

Outline and placement
---------------------

The die measures 205.956 µm by 139.320 µm (the LEF's size, 28,694 µm²). The outline was frozen at
the RTL freeze and is a locked goal of sign-off. Place every copy in R0. The bump rows, the pin
sides and the IR analysis assume it, and no other orientation has been checked.

The macro needs no halo, because its rows stop 1.08 µm inside its west and east edges and 1.35 µm
inside its north and south edges. Copies can abut north and south. Abutment has not been checked
by DRC at the top, and the LEF's pins carry no antenna data, so run both checks on the DSP's
layout.

Put the macro's origin on a multiple of 0.048 µm, so that the M4 pins stay on your tracks, and
leave routing room in front of both edges.

Pin map
~~~~~~~

Every signal pin is on M4, on the track grid 0.012 + 0.048k µm. Lane 0 uses bits 20 to 0 of
``in_llr`` and ``out_llr`` and lies in the northern half, lane 1 uses bits 41 to 21 and lies in
the southern half. The north and south edges have no pins.

.. table:: Signal pins, y from the macro's south edge

   ========== ================================== ======= ====================
   edge       pins                               count   y (µm)
   ========== ================================== ======= ====================
   west       ``in_llr[20:0]``, lane 0           21      77.196 to 79.116
   west       ``in_valid``, ``in_first``,        3       72.396 to 72.588
              ``in_cfg``
   west       ``clk``, ``rst_n``, ``scan_en``    3       68.556 to 68.748
   west       ``in_llr[41:21]``, lane 1          21      59.724 to 61.644
   west       ``scan_in[7:0]``                   8       1.356 to 120.972
   east       ``out_llr[20:0]``, lane 0          21      119.916 to 121.836
   east       ``out_valid``, ``out_first``,      5       72.204 to 72.588
              ``out_err``, ``out_cfg_err``,
              ``dec_frame_start``
   east       ``out_llr[41:21]``, lane 1         21      19.788 to 21.708
   east       ``scan_out[7:0]``                  8       16.812 to 121.932
   ========== ================================== ======= ====================

The exact place of each pin is in ``sdm.lef``.

Supply layers over the macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro uses M1 to M7 for its signals and its grid, and M8 and M9 for its grid alone. The LEF's
obstructions cover nearly all of M1 to M6, but only the macro's own shapes on M7 to M9, which
leaves gaps that a router would use.

.. table:: Layers over the macro

   ======== ===========================================================================
   layer    use by the top
   ======== ===========================================================================
   M1 to M7 none: put a routing blockage over the macro on M7
   M8       none: the macro's horizontal straps, 2 µm wide, alternating ``VDD`` and
            ``VSS`` with centres 3.2 µm apart
   M9       bumps only: the macro's vertical supply pins, 2 µm wide, alternating ``VDD``
            and ``VSS`` with centres 3.2 µm apart, so each rail has a strap every 6.4 µm
   above M9 the bump pads
   ======== ===========================================================================

Clock
-----

``clk`` is the only clock. It runs at 888 ps in functional mode and at 5 ns in scan shift and
capture, and it is constrained with a 50% duty cycle. The timing models give the macro's insertion
delay (``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``).

.. table:: Insertion delay from the ``clk`` pin of ``sdm`` in release 1.5 (run 23), 20 ps clock slew, rising edge

   ======== ================ ================ ==========================
   corner   earliest (ps)    latest (ps)      mean register arrival (ps)
   ======== ================ ================ ==========================
   SS       171.3            287.1            273.2
   TT       129.9            212.7            not written
   FF       105.8            171.0            163.1
   ======== ================ ================ ==========================

The earliest path is an SRAM clock pin, which the flow clocks ahead of the registers that launch
into it. The derivative's views give 191.3 and 308.7 ps at SS, 146.7 and 225.1 ps at TT and 120.9
and 179.6 ps at FF, with mean register arrivals of 276.1 ps (SS) and 164.5 ps (FF). The delays are
read from the views' ``min_clock_tree_path`` and ``max_clock_tree_path`` tables at 20 ps, and the
mean arrivals from the handoff's log (``build/*/logs/abstract.log``).

Balance your tree so that your registers that exchange data with the macro are clocked close to
the mean register arrival, which the flow prints during ``make handoff`` and notes in ``sdm.sdc``.

Port timing
-----------

The outside delay of each port is measured from the clock edge at the macro's mean register
clock arrival, not from the edge at the ``clk`` pin. The registers on port paths inside the macro
are held to within 30 ps of that mean. If one of your registers is clocked d later than the
macro's mean arrival, a path from it into the macro has d less of its budget, and a path from the
macro to it has d more. When you time the top with the timing models this is already accounted
for, because their arcs hold the macro's tree.

.. table:: Port budgets in functional mode, 888 ps, at SS

   ============================= ============== ===========================================
   ports                         outside delay  inside the macro
   ============================= ============== ===========================================
   ``in_*``                      400 ps         461 ps to the first register
   ``dec_frame_start``           578 ps         283 ps to the first register
   ``out_*``                     578 ps         283 ps from the clock to the pin
   ``rst_n``                     400 ps         bounded to 888 ps, no hold requirement
   ``scan_en``, ``scan_in``      400 ps         static in functional mode
   ============================= ============== ===========================================

The budgets include 27 ps of setup uncertainty. Every port is driven by a BUFx2_ASAP7_75t_R and
loaded with 10 fF. In scan shift and capture, at 5 ns, every port has 2.0 ns outside.

Reset
-----

``rst_n`` is asserted asynchronously and released through the macro's own two-flop synchronizer,
so it can come from any clock domain. The cycles are those of the specification's reset timing
table (:doc:`specification`, Reset): hold ``rst_n`` low for at least three rising edges of ``clk``,
or for any time while the clock is stopped; if it falls between edges a − 1 and a, the outputs are
low from cycle a + 3, one cycle later if the fall is within a setup time of edge a; if it is first
sampled high at edge r, the first word is accepted in cycle r + 4. A reset with the clock stopped
takes effect at the third edge after the clock restarts, also when ``rst_n`` rises again before
the restart (a and r are then both the first edge after it). A reset discards every pair in
flight, and the decoder sees a truncated pair, which it must drop. The two synchronizer flops and
the two flops behind them are one flop each in the layout, and the last drives every synchronous
reset and clock-gate enable through a buffer tree, so the whole macro takes the reset at the same
edge. Keep ``rst_n`` high through scan shift and capture.

Stream timing
-------------

A pair is 64 consecutive words with ``in_valid`` high and ``in_first`` on the first. Pairs may
follow each other with no gap. The macro returns each pair as 64 consecutive words beginning
exactly 88 cycles after the pair's first word, with ``out_first`` on the first. The latency is the
same for every pair, whatever the gaps between pairs.

Within each block the amplitudes leave in reverse step order (A31 B31 A30 B30 … A0 B0). Your
decoder input must write each pair into its interleaver from the last step down, or the LLRs are
applied to the wrong amplitudes. The sign LLRs travel with their amplitudes, so they are reversed
too.

Frame strobe
~~~~~~~~~~~~

A configuration packet is loaded into a shadow set, and ``dec_frame_start`` commits it. Assert
the strobe against the macro's input stream, at least four cycles before the first word of the
new frame at ``in_*`` and after the last first word of the old frame. A strobe three cycles before
a first word, or in the same cycle, leaves that pair on the old configuration. A strobe timed to
the decoder's own frame start arrives 88 cycles too late, and the first pairs of the new frame are
then processed with the old configuration (:doc:`specification`, Configuration).

Scan
----

The macro has eight scan chains of 1,773 or 1,774 flops each, from ``scan_in[i]`` on the west
edge to ``scan_out[i]`` on the east edge. Every flop except the two reset synchronizer flops and
the spare flops is on a chain. The scan flop has an inverted output, so a chain may invert. The
netlist gives the order of each chain. Each chain ends on a register that the reset clears, the
internal reset register ``u_sync.rst$_DFF_P_`` or a candidate-valid bit of a forward or backward
unit (``*.candidate_valid*``), so every ``scan_out`` bit has a known value once the reset has
ended, in a four-state run too.

.. table:: Modes

   ========== ============ ================ ===========================================
   mode       ``scan_en``  ``rst_n``        constraints
   ========== ============ ================ ===========================================
   functional 0            free             ``sdm.sdc``, 888 ps
   shift      1            1                ``sdm_shift.sdc``, 5 ns, 2.0 ns outside
   capture    0            1                ``sdm_shift.sdc``, 5 ns, 2.0 ns outside
   ========== ============ ================ ===========================================

Tie ``scan_en`` low in the DSP's functional mode. The macro's clock gates take ``scan_en`` as their
test enable, so a high ``scan_en`` opens every gate.

Power and bumps
---------------

``VDD`` (0.7 V nominal) and ``VSS`` are the macro's M9 straps. The macro has no other supply pins,
and you connect it from the DSP's bumps alone. On the workload the macro of release 1.5 draws
141.23 mW, of which 92.1 mW are in the SRAMs (each SRAM's Liberty power plus the
specification's 3 mW), against 141.25 mW in release 1.4, 141.2 mW in release 1.3, 141.3 mW in
release 1.2 and 150.7 mW in release 1.1 (run 23; release 1.4 in run 22, 1.3 in run 19, 1.2 in
run 17, 1.1 in run 14). The power
rests on the SRAM's typical-only Liberty, so it is an estimate.

The DSP's bumps for each rail are on a 50 µm pitch, with pads 16 µm square. In the alignment that
the macro was signed off at (offset (0, 0)), the ``VDD`` bumps are centred at x = 50i µm and the
``VSS`` bumps at x = 25 + 50i µm from the macro's west edge, on rows at y = 19.66 + 50j µm from its
south edge. A row then lies over each of the two α SRAM rows. The die is not a multiple of the
pitch, so most copies see the pattern shifted. ``make bumps`` writes the bump sources for shifts
of 0, 12.5, 25 and 37.5 µm in x and y, a full pitch in each direction (``signoff/bumps/``), and
sign-off's IR check was run at each.

.. table:: Worst static drop of either rail at each bump offset, % of 0.7 V (limit 3%), release 1.4 (runs 20 and 21, ``runs/ir_offsets.rpt``); release 1.1 gave at most 1.65% at (0, 25) (run 8)

   ========= ======= ======= ======= =======
   dy \\ dx   0       12.5    25      37.5
   ========= ======= ======= ======= =======
   0         1.28    1.25    1.22    1.22
   12.5      1.52    1.50    1.47    1.46
   25        1.64    1.63    1.60    1.57
   37.5      1.36    1.34    1.31    1.30
   ========= ======= ======= ======= =======

For release 1.5 (run 23, ``runs/ir_offsets_23.rpt``) the row dy = 25 µm and the offset (25, 37.5)
were run: the worst drop is 1.63% on ``VDD`` at (12.5, 25) and 1.31% on ``VSS`` at (25, 37.5),
within 0.08 points of release 1.4 at each offset run. The other offsets were not run again.

The drops rest on the same SRAM power, so they are estimates too. The drop in your bumps, package
and top-level grid comes on top of these figures. The current in
each via and strap was written by the IR check but not judged, because the kit gives no current
limits.

Spare cells and metal-only changes
----------------------------------

The placed layout holds clusters of spare cells for a late change of function that keeps the base
layers. Each cluster contains the cells below, all in LVT, and sits on a 25 µm grid over the core.
A grid point that falls on an SRAM moves to the nearest free pair of rows, which is most often the
pin channel beside the macro, so every SRAM row has spares in its channels. No placed standard cell
lies further than 32 µm (Manhattan distance to the cluster's box) from a cluster, which
``make spare-check`` confirms on the final database.

.. table:: Cells of one spare cluster

   ========== ==================== ===== ===========================================
   kind       cell                 count use
   ========== ==================== ===== ===========================================
   inverter   ``INVx2``            2     inversion, select of a multiplexer
   buffer     ``BUFx2``            2     delay, fan-out
   nand       ``NAND2x1``          2
   nor        ``NOR2x1``           2
   aoi21      ``AOI21x1``          1
   oai21      ``OAI21x1``          1
   aoi22      ``AOI22x1``          1
   oai22      ``OAI22x1``          1
   xor        ``XOR2x1``           1     compare, parity
   xnor       ``XNOR2x1``          1
   mux        ``AO22x1``           2     two-input multiplexer with an inverter on the select,
                                         because the kit has no multiplexer cell
   tiehi      ``TIEHIx1``          1     constant one, output open
   flop       ``SDFHx1``           2     the scan flop of every functional register
   tielo      ``TIELOx1``          2     ties the inputs of the cluster, one a row
   ========== ==================== ===== ===========================================

A cluster serves a change of about a dozen gates and two registers in the unit around it. Spare
instances are named ``spare_NN_KIND_I`` (cluster, kind, index), their tie nets ``spare_NN_low_R``,
so one pattern (``spare_*``) names them all in a ``[frozen]`` check's ``except`` list or in a
structure waiver.

Every spare input is tied low through the cluster's own ``TIELOx1``, and every output is open, so no
functional net carries a spare load. A spare flop has ``D``, ``SE`` and ``SI`` tied low and its
``CLK`` on a leaf of the clock tree, balanced with the functional registers. A change that uses one
therefore only rewires its data pins, and its clock arrival is already known. Spare flops are not
on a scan chain. A change that needs the new register under scan must splice it into a chain in
metal, which moves the chain's length and the scan patterns.

A metal-only change must keep every instance where it stands: cells, spares, fill, taps and the
SRAMs. It may lift a spare's input off its tie net, connect it to functional nets and connect its
output, on any routing layer and via (M1 to M7 for signals). It must not add, remove, move or
resize a cell, and it must not touch the power grid, the pins or the outline. The spares are
fixed and are never moved or resized by the flow after placement, which ``make spare-check``
compares against the record written when they were placed (``spares.tsv`` in the build folder).

Release 1.4 was such a change on release 1.3's layouts (``doc/change.rst``); the layouts of
release 1.5 are built from the RTL and use no spare, so every cluster is whole. The change of
release 1.4 used 23 spares in each layout, the same
kinds in both: 5 inverters, 7 NOR2, 4 NAND2, 2 AOI22, 2 OAI22 and 3 AO22, and no flop, because
the held flag lives in ``transport_cfg_err``. They come from four clusters beside the port
registers and the parser at the west edge. An AO22 serves as an OR gate with both inputs of one
pair on the same net rather than on a tie-high cell, because a tie cell that starts to drive a net
counts as an added cell in a ``[frozen]`` comparison. The change routes 49 nets on M2 to M5 and
leaves V5 and every layer above as in release 1.3, so nine masks change (M1 to M5 and V1 to V4).
``make spare-check`` checks each used spare against a change table
(``build/DESIGN/change_table.tsv``, written by the change's scripts at commit 1f85517) and reports
what is left; with no table, as now, it checks that every spare is unused.

.. table:: Spares used and left by release 1.4 (run 20)

   ================================= ========================== ==========================
   figure                            ``sdm``                    ``sdm_compact``
   ================================= ========================== ==========================
   spares placed, used, left         840, 23, 817               735, 23, 712
   reach of what is left: inverter,  48.4 µm                    52.9 µm
   NOR2, AOI22, OAI22
   reach of what is left: AO22,      36.4 µm                    40.7 µm
   NAND2
   reach of what is left: every      29.7 µm, as placed         28.3 µm, as placed
   other kind
   ================================= ========================== ==========================

The reach of what is left is the distance from the farthest standard cell to the nearest cluster
that still holds a free spare of the kind, which no limit bounds. The plan of about a dozen gates
and two registers a cluster held only in part: the change needed no register, but the table check
needed 20 gates within about 30 µm of the port registers, and the two clusters there hold only two
inverters, two NOR2 and two NAND2 each, so the change took gates from two more clusters 25 µm
further east. A change of this size in the west unit would be served better by clusters with more
of the simple gates there.

Logic for the next re-spin
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 refuses every energy table that does not rise (0 < E1 < E2 < E3), but the posterior's
validity fill (``g_fill`` in ``rtl/sdm_posterior.sv``) was sized for any table of three 3-bit
energies. It finds, for each valid alpha state, the nearest valid state below it, whose metric
the state's turn is compared with. ``model/survivor_19.py --pins`` holds each of the 210 pins of
the fill's OR gates and multiplexer selects at 0 and at 1, one hold at a time, over every pattern
that a rising table gives (run 22, ``runs/survivor_19.rpt``).

.. table:: Fill pins that no rising table exposes (run 22)

   ===================================== =========== ===========
   holds                                 holds       pins
   ===================================== =========== ===========
   checked                               420         210
   change no compared state              151         112
   of those, exposed by a table that is  71          67
   not rising
   ===================================== =========== ===========

The 71 holds, on 67 pins, are idle only because tables must rise, and sign-off's survivor 19 is
one of them. These pins are candidates to remove or tie at the next change of the RTL. Release 1.5
is laid out from the RTL of release 1.4 unchanged, so the logic stays in this release. The other 80
holds were idle before release 1.4, for example those at state 1, next to state 0, which is always
valid. Each pin was held alone, so a re-spin that removes several must run the enumeration again
with all of them held.
The synthesis reports give area by cell type, not by RTL line, so the cells behind these pins are
not counted. Before optimization the fill of each of the two posteriors holds 61 two-input OR
gates and 88 eight-bit multiplexers.

Compact derivative
------------------

The compact derivative ``sdm_compact`` is the same macro, with the same netlist, ports, clock,
modes and constraints, in a die 15% smaller. Its views are written and checked as above
(``make handoff DESIGN=sdm_compact``, in ``build/sdm_compact/handoff/``), and the top cell keeps
the name ``sdm``, so rename one of the two macros if one top uses both. Everything in
the sections above holds for it but the figures below. Its layout of release 1.5 was signed off
in run 23.

Outline and pins
~~~~~~~~~~~~~~~~

The die measures 189.648 µm by 128.520 µm (24,373.6 µm²). Its rows stop 1.08 µm inside the west
and east edges and 1.62 µm inside the north and south edges, so it needs no halo either. Place it
in R0, with its origin on a multiple of 0.048 µm.

.. table:: Signal pins of the derivative, y from the macro's south edge

   ========== ================================== ======= ====================
   edge       pins                               count   y (µm)
   ========== ================================== ======= ====================
   west       ``in_llr[20:0]``, lane 0           21      67.308 to 69.228
   west       ``in_valid``, ``in_first``,        3       61.932 to 62.124
              ``in_cfg``
   west       ``clk``, ``rst_n``, ``scan_en``    3       61.356 to 61.548
   west       ``in_llr[41:21]``, lane 1          21      52.236 to 54.156
   west       ``scan_in[7:0]``                   8       1.644 to 111.276
   east       ``out_llr[20:0]``, lane 0          21      119.436 to 121.356
   east       ``out_valid``, ``out_first``,      5       66.828 to 67.212
              ``out_err``, ``out_cfg_err``,
              ``dec_frame_start``
   east       ``out_llr[41:21]``, lane 1         21      8.844 to 10.764
   east       ``scan_out[7:0]``                  8       17.196 to 111.276
   ========== ================================== ======= ====================

The supply layers are those of release 1.0, with one change below the top's reach: every SRAM has
M7 straps of its own, and the core's M7 straps are 10.8 µm apart for each rail.

Timing
~~~~~~

At SS the clock reaches the derivative's registers 239.0 to 291.0 ps (early) and 279.1 to 339.4 ps
(late) after the ``clk`` pin in release 1.5 (project's clock report, run 23), against 213.1 to
271.8 ps and 249.6 to 318.7 ps in release 1.3. The port registers lie within 12.0 ps of the mean
arrival (limit 30 ps), and the comparison of the views found every arc at most 0.16 ps more
optimistic than the flat layout (limit 0.5 ps, run 23).

Power and bumps
~~~~~~~~~~~~~~~

On the workload the derivative of release 1.5 draws 141.2 mW, of which 92.2 mW are in the SRAMs (an
estimate, as above), against 140.8 mW in releases 1.4, 1.3 and 1.2 and 150.3 mW in release 1.1 (run
23; release 1.4 in run 22, 1.3 in run 19, 1.2 in run 17, 1.1 in run 14). In its own alignment the
``VDD`` bumps are centred at x = 50i µm and the ``VSS`` bumps at x = 25 + 50i µm from its west
edge, on rows at y = 14.26 + 50j µm from its south edge, which puts a row over each α SRAM row.
``make bumps DESIGN=sdm_compact`` writes the shifted patterns to ``signoff/bumps/sdm_compact/``.

.. table:: Worst static drop of either rail at each bump offset for the derivative, % of 0.7 V (limit 3%), release 1.4 (run 21, ``runs/ir_offsets_compact.rpt``); release 1.1 gave at most 1.91% at (12.5, 25) (run 12)

   ========= ======= ======= ======= =======
   dy \\ dx   0       12.5    25      37.5
   ========= ======= ======= ======= =======
   0         1.26    1.31    1.32    1.28
   12.5      1.40    1.47    1.47    1.45
   25        1.92    1.91    1.88    1.91
   37.5      1.46    1.52    1.52    1.45
   ========= ======= ======= ======= =======

For release 1.5 (run 23, ``runs/ir_offsets_compact_23.rpt``) the row dy = 25 µm was run: the
worst drop is 1.91% on ``VDD`` and 1.92% on ``VSS``, both at (0, 25), within 0.04 points of
release 1.4 at each offset run. The other offsets were not run again.

What was checked
----------------

The views passed the hand-off check and the comparison above, and the layout that they come from
passed sign-off (``runs/23-release.rst`` for both designs of release 1.5). The macro has not been
placed in a DSP top here, so the abutment of copies, the top's DRC and antenna checks, flat timing
across copies and the drop in the top's own grid were not checked.
