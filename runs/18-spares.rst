Run 18: spare cells, four-state netlist run and mutant tests (toward release 1.3)
=================================================================================

This run adds spare cell clusters to both layouts, runs the routed netlists four-state with
traffic, gives the three surviving mutants of run 17 a test each and takes the power recovery out
of the routed-design stage. It is a trial, not a release: the layouts were built from the working
tree of 4a1d53f with the spare step and the stage change that 52d5152 and 5519554 commit, in
``/var/cache`` folders seeded with release 1.2's synthesized netlists and floorplans (same
netlist and outline), ``sdm`` at eight threads and the derivative at four. cd3ad8d later tidied
``flow/spares.tcl``, and the placement stage rerun with it from the same floorplan wrote a
byte-identical ``4_place.def``. Sign-off ran on parts
of its checks only, and no ``--release`` run was made.

Spare cells
-----------

``flow/spares.tcl`` places one cluster on the free row pair nearest to each point of a 25 µm grid,
after the first repairs of the placement stage. The first attempt took every blockage as taken and
left the cells in the SRAM pin channels up to 42 µm from a cluster. With the soft channel
blockages open to spares, grid points on an SRAM move into its channel, and the worst cell lies
29.7 µm from a cluster (``make spare-check``, reach 32 µm).

.. table:: Spares and their cost (trial layouts, final database)

   ================================= ========================= =========================
   figure                            ``sdm``                   ``sdm_compact``
   ================================= ========================= =========================
   clusters                          40 (8 × 5 grid)           35 (7 × 5 grid)
   spare cells                       840                       735
   spare area                        104.4 µm²                 91.3 µm²
   worst reach                       29.7 µm                   28.3 µm
   standard cells, final             89,468 (88,651 in 1.2)    88,853 (87,760 in 1.2)
   cell area with taps               13,237.7 µm² (13,148.2)   13,197.1 µm² (13,074.8)
   utilization with macros           57.6% (57.3%)             68.1% (67.6%)
   flops on the tree                 14,272 (80 spare)         14,262 (70 spare)
   SLVT share                        4.7%                      0.9%
   setup / hold, flow's last report  +23.9 ps SS / +7.0 ps FF  +21.9 ps SS / +7.1 ps FF
   ================================= ========================= =========================

The spares' power on sign-off's workload (typical corner, ``power/instances.tsv`` of the ``sdm``
run below) is 0.114 mW, nearly all of it the clock pins of the 80 spare flops, and 0.85 µW of it
leakage. At SS with default activity their leakage is 7.0 µW.

``make spare-check`` passes on both final databases and fails on the planted gap
(``tests/faults/spare_gap.tcl``, five clusters around the core's middle removed with their record
lines)::

   spare_gap: removed 105 cells of clusters 11 18 19 20 27
   FAIL _099724_ at (84.5, 68.7) um is 40.4 um from the nearest inverter/buffer/nand/nor/...
   SPARES FAIL

The floorplan check counts the spare flops apart (``14190 of 14190 scan flops on a chain, 0 of 80
spare flops``), and ``make sim-scan`` shifts the eight chains of the ``sdm`` trial with no failure
(3,613 cycles). The layout proof sets the spares aside and stays equivalent::

   equiv: 840 spare cells left out of 4_place.v, none of whose outputs reaches a functional cell
   EQUIV PASS: ... 4_place.v equals ... synth/sdm.v with scan_en held at 0, where each copy starts equal to its source

Sign-off's structure check passes on both trial layouts without any ``[[allow]]`` entry for the
spares.

Sign-off on the trial layouts
-----------------------------

``signoff run signoff/sdm.toml -D build=<trial> --only structure,equiv,clocks,constrained,slack,electrical,power,goals``
and, for the derivative, ``--only structure,clocks,power,goals``:

.. table:: Sign-off checks run on the trial layouts

   ============ ======================= =======================
   check        ``sdm``                 ``sdm_compact``
   ============ ======================= =======================
   structure    PASS                    PASS
   equiv        PASS                    not run
   slack        PASS                    not run
   electrical   PASS                    not run
   power        PASS                    PASS
   clocks       PASS                    PASS
   constrained  PASS                    not run
   goals        logic power met         logic power met
   ============ ======================= =======================

The goals check of a partial run fails on every goal whose figure comes from a check that was
left out (die area, latency spread and so on), so only its logic power goal counts here. The
logic power on the workload (sign-off's power less the SRAMs) meets both goals with the spares in:

.. table:: Logic power on the workload with the spares (sign-off's power check, typical corner)

   ================================= ======================== ========================
   figure                            ``sdm``                  ``sdm_compact``
   ================================= ======================== ========================
   logic power, with spares          48.96 mW (goal 49.8)     48.90 mW (goal 49.5)
   spares' share                     0.114 mW                 0.100 mW
   logic power less the spares       48.85 mW                 48.80 mW
   release 1.2 (run 17)              49.17 mW                 48.59 mW
   power with SRAMs                  141.07 mW                141.08 mW
   setup slack, SS / hold slack, FF  +0.031 ns / +0.007 ns    not run
   ================================= ======================== ========================

The figure less the spares subtracts their own power from the run's total, and does not rebuild
the layout without them, so the clock tree's share of the spare flops is left in it. The
derivative's logic power rose by 0.31 mW against release 1.2 and ``sdm``'s fell by 0.21 mW, with
the same netlist and tree settings, so layout variation is of the same size as the spares' cost.

Port registers
--------------

With the spare flops on the tree, the leaves changed, and ``sdm``'s port registers now lie within
15.5 ps of the mean arrival (project's clock report, SS late; 26.7 ps in run 17), the derivative's
within 16.1 ps. The project row ``port-registers-sdm`` is dropped. The cause found for run 17's
miss stays in the flow: the port-leaf step picks a tap by a fixed delay per micron, which misses on
long branches, because the branch also loads the net that it taps and slows the edge at the leaf
input (leaf 85 was moved to a net 80 µm away, estimated at 296.6 ps and measured at 302.4 ps, with
78 ps of slew at its input). A step that gives the port registers of a mixed leaf a buffer of their
own and chooses its tap by timed trials was written but not run, and is not in the flow.

Four-state run
--------------

``make sim-xprop`` on the trial netlists (spares included, zero-delay):

.. table:: Four-state runs of the routed netlists

   ========== ================ ================ ================ =================================
   design     workload         reset            errors           result
   ========== ================ ================ ================ =================================
   ``sdm``    pass, 22 s       pass, 22 s       pass, 13 s       all cases passed
   compact    fail, 23 s       fail, 17 s       fail, 11 s       ``scan_out[0]`` and ``scan_out[2]``
                                                                 unknown from edge 7 to 94 and 83
   ========== ================ ================ ================ =================================

The derivative's chains 0 and 2 end on delay-ring entries, which no reset loads, so those two scan
outputs are unknown until traffic writes the entries. No functional output, clock-gate enable or
SRAM control pin is unknown after the reset in either design. This fails the check as written and
is open (``signoff/pending``, row ``sdm_compact:faults:xprop_unloaded_copy``). The planted fault
``xprop_unloaded_copy`` (one set gate's reset term tied off in the netlist) fails every case with
``clock gate u_engine_0.u_forward.u_set_gate.u_gate.u_cell has an unknown enable at edge 15``.

Power recovery after routing
----------------------------

On release 1.2's routed ``sdm`` the recovery's sizing and buffering passes changed nothing and its
finishing pass was taken back, at margins of 10 and 15 ps. At 2 ps it kept 3,509 smaller cells,
1.92 mW less at SS with default activity, but rerouting the 9,043 changed nets cost about 3 ps, and
setup slack ended at 1.3 ps after one repair round (24.4 ps without recovery). No margin kept a
saving at held timing, so the step is gone (5519554), and with it the reroute of about 30 nets that
each call made for nothing.

Sign-off's fault check ran on the ``sdm`` trial layout
(``signoff run signoff/sdm.toml --only faults``, with ``build/sdm`` linked to the trial folder):
``PASS faults 18 of 18 items passed, 779 s``. Every clean half passed, the four-state run, the
spare check and the view comparison among them, and each fault was caught, the new ones
(``spare_gap``, ``set_gate_reset_lost``, ``valid_gate_scan_inverted``, ``forward_branch_dropped``
and ``xprop_unloaded_copy``) included. It was not run on the derivative, where the clean
four-state run fails.

Not run
-------

No whole sign-off run, no ``--release`` run and no record were made on these layouts, and the
derivative's equivalence, timing, electrical and constraint checks were not run. The static drop
was not rerun on either design. The derivative's views, view comparison, stage and clone reports
were not rerun, and ``sdm``'s ran only as the clean halves of the fault check. The mutant check ran
on ``sdm`` only (28 of 30 and 20 of 20), and ``make runs-power-report`` was not run.

``.ci/run`` on a clean clone of 991e2a8 with an empty ``HOME`` passed in 846 s, and on b9b16aa in
799 s (``ci: every check passed``), with the layout flows of both designs through placement, the spare
step included, the layout proof with the spares set aside and sign-off's early checks.
