Childers-SDM integration
========================

The DSP takes Childers-SDM as one flat hard macro, ``sdm``, placed 128 times. Each copy is a
rectangle of standard cells and ten register-file SRAMs with signal pins on its west and east
edges and its supply on M9 straps, where the DSP's bumps land. What the macro does is given in
:doc:`specification`, its ports and their timing in :doc:`interface`, and its floorplan, clock
tree and power grid in :doc:`floorplan`.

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
left free, so each model covers the functional and the shift paths. The SRAM has only a typical
view, which every corner uses with a 10% derate, so its paths in the SS and FF models are
estimates.

The kit has one set of extraction rules, so the three SPEF files carry the same parasitics. They
are written per corner so that your flow can read them by corner name.

The constraints are self-contained. The project's own files compute the port delays against the
mean clock arrival with a helper that you do not have. In ``sdm.sdc`` and ``sdm_shift.sdc`` each
port delay is given against the clock pin of the register nearest that mean
(``-reference_pin``), and a comment gives the mean arrival at each corner.

The check compares the views with ``rtl/sdm.sv`` and ``build/sdm/9_final.def``. It fails on
a missing or empty view, or when any of the following does not hold:

* The LEF's size equals the DEF's die, and every RTL port has a pin with its direction, on the
  layer and at the place that the DEF gives. ``VDD`` and ``VSS`` are present with their use.
* Each Liberty model has the cell ``sdm``, every RTL port with its direction, a ``clk`` pin that is
  a clock with its tree delay, and an arc to ``clk`` on every other port. The latest
  clock-to-output falls from SS to TT to FF.
* The netlist has the RTL's ports and no fill, tap or decap cells, and each SPEF lists every port.
* The constraints source no file and use no variable, define ``clk``, and hold ``scan_en`` at 0
  in functional mode.
* The GDS has the single top cell ``sdm`` within the die.

Clock and reset
---------------

``clk`` is the only clock. It runs at 888 ps in functional mode and at 5 ns in scan shift and
capture, and it is constrained with a 50% duty cycle. The timing models give the macro's insertion
delay (``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``). Balance your tree so that
your registers that exchange data with the macro are clocked close to its mean register arrival,
which is the arrival at the ``clk`` pin plus that delay. In the layout that the current views come
from, the mean arrival is 304.1 ps at SS and 179.7 ps at FF after the ``clk`` pin (printed by
``make handoff`` and noted in ``sdm.sdc``).

``rst_n`` is asserted asynchronously and released through the macro's own two-flop synchronizer,
so it can come from any clock domain. Hold it low for at least three rising edges of ``clk``, and
keep it high through scan shift and capture. Its wire to the synchronizer is bounded to 888 ps,
and it has no hold requirement. The reset timing is in :doc:`specification` (Reset).

Port timing
-----------

The outside delay of each port, given in :doc:`interface` (Timing budgets), is measured from the
clock edge at the macro's mean register clock arrival, not from the edge at the ``clk`` pin. The
registers on port paths inside the macro are held to within 30 ps of that mean. If one of your
registers is clocked d later than the macro's mean arrival, a path from it into the macro has d
less of its budget, and a path from the macro to it has d more. When you time the top with the
Liberty models this is already accounted for, because their arcs hold the macro's tree.

The frame strobe has a cycle rule as well. Assert ``dec_frame_start`` against the macro's input
stream, at least four cycles before the first word of the new frame at ``in_*`` and after the
last first word of the old frame. A strobe timed to the decoder's own frame start arrives 88
cycles too late, and the first pairs of the new frame are then processed with the old
configuration (see :doc:`specification`, Configuration).

Scan
----

The macro has eight scan chains, from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the
east edge. Every flop except the two reset synchronizer flops is on a chain, and the chains are
balanced to within one flop. The netlist gives the order of each chain.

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

``VDD`` (0.7 V nominal) and ``VSS`` are the macro's M9 straps, 1.6 µm wide. The two rails
alternate, 4 µm apart, so that each rail has a strap every 8 µm across the whole width. The macro
has no other supply pins, and you connect it from the DSP's bumps alone.

The DSP's bumps for each rail are on a 50 µm pitch, with pads 16 µm square. In the alignment
that the macro was signed off at (offset (0, 0)), the ``VDD`` bumps are centred at x = 50i µm and
the ``VSS`` bumps at x = 25 + 50i µm from the macro's west edge, on rows at y = 19.66 + 50j µm from
its south edge. A row then lies over each of the two α SRAM rows. ``scripts/bump_sources.py``
derives the rows from the SRAM placement, and ``make bumps`` writes the sources for offsets of 0,
12.5, 25 and 37.5 µm in x and y (``signoff/bumps/``), a full pitch in each direction. The IR check
at those offsets is what allows you to place the copies without aligning each one to the bumps.

The macro's own static drop is limited to 3% of the supply on each rail, with the bump pads as
sources. The drop in your bumps, package and top-level grid comes on top of it.

Placement
---------

The current layout measures 205.956 µm by 139.320 µm (the LEF's size). Place every copy in R0.
The bump rows, the pin sides and the IR check assume it, and no other orientation has been
checked.

Keep top-level wires off the macro. The LEF's obstructions cover nearly all of M1 to M6, but only
the macro's own shapes on M7 to M9, which leaves gaps that a router would use. Put a routing
blockage over the macro on M7, and treat M8 and M9 over it as the macro's grid.

The signal pins lie on M4 at the west and east edges, on the M4 track grid (0.012 + 0.048k µm).
Put the macro's origin on a multiple of 0.048 µm so that they stay on your tracks, and leave
routing room in front of both edges. The north and south edges have no pins.

The macro needs no halo, because its rows stop 1.08 µm inside its west and east edges and 1.35 µm
inside its north and south edges. Copies can abut north and south. Abutment has not been checked
by DRC at the top, and the LEF's pins carry no antenna data, so run both checks on the DSP's
layout.
