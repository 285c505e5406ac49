Metal-only change of release 1.4
================================

Release 1.4 adds the energy table check and holds ``out_cfg_err`` (see the specification, section
Configuration). The function is changed in the RTL, and both layouts of release 1.3 are changed in
metal alone: every cell keeps its master, place and orientation, and the change uses spare cells
that 1.3 placed. The synthesis of the changed RTL is the reference that the changed layouts are
proved against.

This document describes the layouts of release 1.4. Since release 1.5 both layouts are built from
the RTL, which holds the change's logic, and the build and CI no longer run the change. Its
scripts stay in the tree and run at commit 1f85517, where ``make`` rebuilds release 1.3 from
b0af846 and applies the change: ``flow/change.tcl``, ``flow/change_cfg_err.tcl``,
``flow/change_route.tcl``, ``flow/change_finish.tcl``, ``scripts/splice_routes.py``,
``scripts/change_paths.tcl``, ``flow/release_1.3.md5`` and the faults
``tests/faults/spare_input_tied.tcl`` and ``tests/faults/change_spare_swapped.py``. The make
targets and ``[frozen]`` tables named below are those of that commit.

Logic of the change
-------------------

The RTL rejects a packet whose table is not strictly increasing, and holds the configuration error
in ``u_output.transport_cfg_err``, which now loads
``packet_reject | (transport_cfg_err & ~packet_accept)`` and clears with the reset.
``packet_accept`` is the output of the parser's register ``accept_1``, so it stands at the same
stage as ``packet_reject``, and at most one of the two is high in a cycle.
``out_cfg_err`` loads ``transport_cfg_err`` as before, one cycle later, so the flag rises in cycle
t + 4 of a rejected packet and falls in cycle t' + 4 of the next accepted one. The change needs no
new register, and ``transport_cfg_err`` stands beside the parser at the west edge in both layouts.

In the layout the change is spliced in at four D pins: those of ``accept_1``, of its copy, of
``packet_reject`` and of ``transport_cfg_err``. The old D nets stay as they are and feed the new
gates, so the logic that 1.3 computes for a packet is kept whole.

.. table:: Registers whose D pin moves

   ================================== ==================================================
   register                           new D
   ================================== ==================================================
   ``u_parser.accept_1`` and its copy old D AND table good
   ``u_parser.packet_reject``         old D OR (old D of ``accept_1`` AND table bad)
   ``u_output.transport_cfg_err``     old D OR (Q AND NOT ``accept_1`` AND NOT reset)
   ================================== ==================================================

The old D of ``accept_1`` is high only for a packet that passes every other check, and the old D
of ``packet_reject`` only for one that fails one, so the two new D pins give exactly the RTL's
accept and reject with the table added to the checks. The old D of ``transport_cfg_err`` is
``packet_reject`` AND NOT reset.

The table check compares 0 < E_1 < E_2 < E_3 on the port register (``in_llr`` bits 8 to 0). The
port registers have only an inverted output, so each comparison is built as the carry of
E_high + ~E_low: a NOR for the lowest bit, then a majority of the two bits and the carry below for
each higher bit, an OAI22 for the middle bit and an AOI22 for the top bit, with the operand
polarities alternating. Bits whose true value the netlist already makes with an inverter take that
inverter's output (bits 0, 1, 3, 7 and 8 in both layouts), and spare inverters make bits 2, 4 and
5. Bit 6 is needed only inverted.

.. table:: Gates of the change, the same in both layouts

   =========== ===== =============================================================
   kind        count function
   =========== ===== =============================================================
   inverter    5     true value of bits 2, 4 and 5, E_2 ≥ E_3, table bad
   nor         7     carry and both-high terms, E_1 zero, table good, the held term
                     of ``transport_cfg_err``
   nand        4     either-high terms, E_1 not zero, first comparison good
   oai22       2     carry into the top bit of each comparison, inverted
   aoi22       2     E_1 < E_2 and E_2 < E_3
   mux (AO22)  3     new D of ``accept_1`` (AND, second pair on the low tie), of
                     ``packet_reject`` and of ``transport_cfg_err`` (OR, both inputs of
                     the second pair on the old D)
   =========== ===== =============================================================

Every spare input that the change does not use stays on its cluster's tie-low net. The change
table (below) gives each gate with its input and output nets. ``make equiv-layout`` and sign-off's
equivalence check prove the routed layout, used spares included, against the changed RTL, and so
cover every one of the 512 tables (run 20).

Mapping onto spares
-------------------

``flow/change.tcl`` finds every point of the change by query: registers by name (a copy of a
register follows its source), the inverted output of each port register, an existing inverter on
it, and the internal reset from the reset copy nearest to the gate that needs it. It then takes
the gates of ``flow/change_cfg_err.tcl`` in order and gives each the free spare of its kind nearest
to the drivers of its inputs and to the registers that it feeds. The spare's inputs leave the tie
net, its output gets a new net named ``eco_FUNCTION``, and the D pins above move to the new nets.
No cell is added, removed, moved or resized. The stage stops if a spare flop, or a register whose D
pin the change moves, is clocked through a clock gate rather than from the clock port alone, since
a closed gate would make the register miss its new D. It also stops if a net that loses a pin has wires on a held layer, since routing it again would change that
layer. Where a register's D pin ends a line of lone buffers over nets that reach the held layers,
the change goes in ahead of the first buffer whose input net stays below them.

The change table (``build/DESIGN/change_table.tsv``, committed as ``runs/change_table.tsv`` and
``runs/change_table_compact.tsv``) lists each used spare with its cluster, function, input and
output nets, place and route length. The change uses 23 spares in four clusters of
each layout, all beside the port registers and the parser at the west edge.

.. table:: Clusters used

   ============= ============================================================
   layout        clusters (spares used)
   ============= ============================================================
   ``sdm``       spare_16 (10) and spare_24 (7) at x 14 µm, spare_17 (4) and
                 spare_25 (2) at x 40 µm
   sdm_compact   spare_14 (10) and spare_21 (7) at x 18 µm, spare_15 (4) and
                 spare_22 (2) at x 44 µm
   ============= ============================================================

Routing
-------

Only the nets whose pins changed are routed (49 nets in each layout): the new nets, the nets that
lose a pin (the old D nets and the tie nets of the spares used), which are routed again whole, and
the nets that only gain a spare input, which keep their wires and get a branch.
``flow/change_route.tcl`` reads the patched layout, turns every other net into fixed special wiring
shape by shape and routes the changed nets on M2 to M5, so the router cannot move a wire that the
change does not own. ``scripts/splice_routes.py`` puts the new routes into the patched DEF, and
``flow/change_finish.tcl`` writes the final database, netlists and parasitics, and stops when the
flow's own timing of the layout shows a negative slack or a slew or capacitance miss. The
parasitics are extracted for the whole layout again, because the new wires add coupling to their
neighbours.

The change therefore alters M2, M3, M4 and M5, the vias V1 to V4, and M1 only at the pads of the
new V1 vias. Nine masks (M1 to M5 and V1 to V4) change against release 1.3. The base layers, V5,
M6 and everything above stay as they are, which sign-off's ``frozen`` check confirms layer by layer
against the rebuilt 1.3 layout (its ``layers`` list names the layers held unchanged).

Scan and reset
--------------

The change adds no register, so the scan chains, their lengths and the shift timing are those of
release 1.3, and every register of the changed RTL is on a chain. The capture values of
``accept_1``, ``packet_reject`` and ``transport_cfg_err`` differ from 1.3's for a packet with a
bad table or a held flag, so test patterns of 1.3, if any were made, do not carry over.

``transport_cfg_err`` clears with the internal reset as before, and its held term is gated by the
reset, so ``out_cfg_err`` is low from the same cycle of a reset as in 1.3.

Timing
------

The table check adds about eight gates between the port registers and ``packet_reject`` and
``accept_1``, a one-cycle path. The accept and the held term reach ``transport_cfg_err`` through
two gates beside it, and the line from there to ``out_cfg_err`` at the east edge is release 1.3's.
``make change-paths`` times these paths at SS, TT and FF in both modes, and sign-off's slack and
electrical checks judge the whole layout, the paths from the reset copy and the lane-0 input
stage, whose nets gain a load, included. Hold is fixed only with spare buffers or by routing, and
no path needed it.

.. table:: Least slack of the change's paths (``make change-paths``, run 20)

   ============================================== ================ ================
   path                                           ``sdm``          ``sdm_compact``
   ============================================== ================ ================
   port registers to ``packet_reject``, setup SS  +292.8 ps        +230.5 ps
   port registers to ``accept_1``, setup SS       +329.8 ps        +242.8 ps
   ``accept_1`` to ``transport_cfg_err``, SS      +485.9 ps        +552.4 ps
   ``transport_cfg_err`` loop, hold FF            +63.7 ps         +66.1 ps
   ``transport_cfg_err`` to ``out_cfg_err``, SS   +298.2 ps        +298.3 ps
   ============================================== ================ ================

The full tables are ``runs/change_paths.rpt`` and ``runs/change_paths_compact.rpt``. The router
of the change runs no antenna repair, and the antenna rules are not checked: sign-off's antenna
check has no rules for the kit and reports itself not applicable (runs 20 and 21), as for every
earlier release.

Hand-off and sign-off
---------------------

``make handoff`` writes every view again from the changed layout: GDS, netlist, SPEF and Liberty
carry the change, while the ports, pins, pin order and outline that the LEF abstract describes are
held by the ``frozen`` check. ``make handoff-compare`` holds each timing view within 0.5 ps of the
layout. Both designs are signed off with their own configuration (``signoff/sdm.toml`` and
``signoff/sdm_compact.toml``) with the locked limits and a ``[frozen]`` table.

The requirements ask for an ECO's RTL change as a patch in ``eco/`` that make applies to a copy,
with the frozen design's RTL left as it is. Release 1.4 changes the RTL in ``rtl/`` instead, as
the change request asks, because that RTL is also the source of the next full build. The frozen
design's RTL and scripts stay as they are in release 1.3's commit b0af846, from which ``make
base`` rebuilds its database, so the layout of 1.3 is still rebuilt from unchanged sources.
