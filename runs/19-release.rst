Run 19: release 1.3, both designs with spare cells signed off
==============================================================

Run 18 tried the spare cells, the four-state run of the routed netlist and the mutant tests on
trial layouts, and left the derivative's four-state run failing on two scan outputs. This run
mends that, rebuilds both designs from one fresh clone with ``build/`` linked to an empty folder at
eight threads, records both designs' rows and runs the release bars.

Scan chain ends
---------------

The derivative's chains 0 and 2 ended on delay-ring entries that no reset loads, so the four-state
run saw ``scan_out[0]`` and ``scan_out[2]`` unknown to edges 94 and 83 (run 18). The stitch step
now moves the internal reset register or the copy of it nearest the end of each chain's walk to
the chain's end (9616162, ``scan(end_registers)`` in ``flow/settings.tcl``). Every chain found one
in its own band; the last link is 2.7 to 82.2 µm long, against about 3 µm for the others, which
the shift mode's 5 ns clock allows. The floorplan check failed on the trial layout with the moved
end registers (six chains stepped west once), so it now exempts the last link and fails instead
on a chain whose end register is none of ``scan(end_registers)`` (d12ecfd). It passes on this
run's layouts and fails on run 18's derivative, where all eight chains end elsewhere::

   FAIL scan_chains: chain 0 ends on 'g_lane_1.u_engine_1.u_sign_delay.g_entry\[12\].value\[4\]$_DFF_P_',
   which is none of scan(end_registers); ...

Trial layouts of 9616162, the derivative at eight threads and ``sdm`` at seven, passed
``make -k checks`` with the four-state run before the release build began. ``sdm`` was then built
again at eight threads for the drop runs below. Both eight-thread trials wrote the same
``9_final.def`` as the release build (md5 80750b1d and 20dc8990).

Commands
--------

.. table:: Commands of the release build

   ======================================================== ======== ========= ================================
   command                                                  commit   time      verdict
   ======================================================== ======== ========= ================================
   ``make signoff DESIGN=sdm_compact`` (fresh clone, empty  d12ecfd  3,628 s   SIGNOFF PASS, 28 passed; every
   build)                                                                      project check passed
   ``make signoff`` (same clone)                            d12ecfd  3,611 s   SIGNOFF PASS, 29 passed; every
                                                                               project check passed
   ``signoff run signoff/sdm.toml -j 8 --release``          b0af846  2,373 s   SIGNOFF PASS, 30 passed
   ``signoff run signoff/sdm_compact.toml -j 8 --release``  b0af846  2,556 s   SIGNOFF PASS, 30 passed
   ======================================================== ======== ========= ================================

Both ``make signoff`` commands ran with ``SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``.
Each ``make signoff`` emptied the design's build folder, built the layout and the hand-off views
(about eight minutes each at eight threads), ran the sign-off command and then ``make -k checks``. The
derivative went first, so that its four-state run, which failed in run 18, was judged before the
second build; an earlier start of the same command at 9616162 was stopped in its first minutes,
before sign-off began, when the floorplan check failed on the trial layout (see above). Between d12ecfd and b0af846 only
``Makefile`` (the ``spare-figures`` target), ``scripts/spare_figures.py``, the recorded rows, the
reports and the docs changed, none of them an input of the layouts, so the layouts built at
d12ecfd are those of b0af846, the release commit. Both release runs passed every check, the lock
and the record check among them (23 of 23 figures within 2% of ``runs/signoff.csv``), with
frozen, antenna, rebuilt and levels not applicable. In the derivative's recorded run the lock
check had no locked files to compare, as in CI; ``sdm``'s recorded run and both release runs compared them.

Figures
-------

.. table:: Sign-off and project figures of the release layouts

   ================================ ============================== ==============================
   figure                           ``sdm``                        ``sdm_compact``
   ================================ ============================== ==============================
   setup slack, functional mode     +0.028 ns SS, +0.147 TT,       +0.024 ns SS, +0.148 TT,
                                    +0.182 FF                      +0.180 FF
   hold slack                       +0.024 ns SS, +0.013 TT,       +0.023 ns SS, +0.015 TT,
                                    +0.007 FF                      +0.007 FF
   scan shift setup                 +2.58 ns SS                    +2.56 ns SS
   clock-pin slew at typical        38.4 ps (limit 60)             38.2 ps (limit 60)
   port skew, sign-off (func, SS)   9.8 ps (limit 44.4)            16.7 ps (limit 44.4)
   port registers, project's        +6.0 ps early, 10.4 late, at   7.1 ps early, 11.1 late, at
   clock report (SS)                reset copies that end chains   ``u_sync.rst$_DFF_P__clone_31``
   static drop, own alignment       1.29% VDD, 1.08% VSS           1.26% VDD, 1.11% VSS
   static drop, worst 1.1 offset    1.64% VDD, 1.26% VSS at        1.90% VDD, 1.91% VSS at
                                    (0, 25)                        (12.5, 25)
   cells                            79,833 synthesized, 88,468     79,833 synthesized, 88,018
                                    placed                         placed
   SLVT share                       2.00%                          1.96%
   cell area                        13,049.7 µm²                   12,989.2 µm²
   worst stage over its median      57.3 ps (engine 0 backward)    54.9 ps (engine 0 backward)
   registers cloned                 129, at most 32 loads          129, at most 32 loads
   timing views against the layout  least margin −0.09 ps          least margin −0.09 ps
   mutants                          28 of 30, 20 of 20             28 of 30, 20 of 20
   ================================ ============================== ==============================

The worst port registers of the project's clock report are now reset copies that end scan chains,
since they drive ``scan_out``: every chain end is a port register in the report's sense. Both
designs meet the 25 ps aim (26.7 ps in ``sdm``'s release 1.2, 15.5 ps in run 18's trial), so the
port-leaf step's estimate error (``runs/18-spares.rst``) is left in the flow, documented and not
fixed. The worst-offset drops come from two ``--only power,ir`` runs
(``-D bumps=dx0_dy25`` on ``sdm``, ``-D bumps=dx12p5_dy25`` on the derivative, 1,789 and 1,516 s
at ``-j 2``), on trial layouts of 9616162 at eight threads whose ``9_final.def`` equals the release
build's (md5 20dc8990 and 80750b1d). The other 14 offsets were not run again.

Spares and power
----------------

``make spare-figures`` on the recorded runs (the spares' own area and power; the layouts were not
rebuilt without them, so the tree's share of the spare flops stays in the figures less the
spares):

.. table:: Spares and their cost (run 19, sign-off's power on the workload at the typical corner)

   ================================= ========================= =========================
   figure                            ``sdm``                   ``sdm_compact``
   ================================= ========================= =========================
   clusters, worst reach             40, 29.7 µm (limit 32)    35, 28.3 µm (limit 32)
   spare cells                       840 (0.95% of 88,468)     735 (0.84% of 88,018)
   spare area                        104.4 µm² (0.80%)         91.3 µm² (0.70%)
   spares' power                     0.114 mW                  0.100 mW
   spares' leakage                   0.85 µW                   0.74 µW
   logic power, with spares          49.13 mW (goal 49.8)      48.62 mW (goal 49.5)
   logic power less the spares       49.01 mW                  48.52 mW
   cell area less the spares         12,945.3 µm²              12,897.8 µm²
   utilization, with and less        57.51% and 57.13%         67.83% and 67.44%
   ================================= ========================= =========================

.. table:: Power on the workload (mW, sign-off's power check)

   ================== ========= ========= ========= =========
   figure             sdm 1.2   sdm 1.3   compact   compact
                                          1.2       1.3
   ================== ========= ========= ========= =========
   total              141.28    141.23    140.77    140.80
   SRAMs              92.11     92.10     92.18     92.18
   logic              49.17     49.13     48.59     48.62
   registers          23.73     23.81     23.57     23.66
   combinational      18.42     18.32     18.32     18.28
   clock tree         7.03      7.00      6.69      6.67
   ================== ========= ========= ========= =========

The spares' 0.1 mW is nearly all the clock pins of the spare flops; the layouts otherwise vary by
as much between builds of the same netlist, so ``sdm``'s logic power is 0.04 mW below release
1.2's and the derivative's 0.03 mW above it. ``runs/power_report.rpt`` and
``runs/power_report_compact.rpt`` give the power by group and unit (49.87 and 49.35 mW of logic by
the project's report, about 1.5% above sign-off's).

Four-state run
--------------

``make sim-xprop`` on both release netlists, within ``make -k checks`` of each ``make signoff``:
every case passed (workload 2,657 edges, reset 1,189, errors 1,435, each checked from edge 7),
16 to 21 s a case; no watch point and no register is unknown after the reset where the RTL has a
value (``runs/xprop_19_excerpt.txt``). The fault ``xprop_unloaded_copy`` was caught in both
designs' fault checks, as were ``spare_gap``, ``set_gate_reset_lost``, ``valid_gate_scan_inverted``
and ``forward_branch_dropped`` (18 of 18 fault items in each recorded run).

Open
----

The static drop at the other 14 bump offsets was not rerun. Survivors 10 and 11 stay in sign-off's
mutant count on both designs. The spare cluster's size and reach are planning figures.

CI
--

``.ci/run`` on a clean clone of b0af846 with an empty home folder passed in 707 s (model 19 s,
function 563 s, the layout flows of ``sdm`` and the derivative through placement 658 and 683 s,
side by side), while the release run of ``sdm`` ran beside it.
