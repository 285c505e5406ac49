Run 15: power recovery
======================

Release 1.1 drew 58.6 mW of logic power on the workload (sign-off's ``power_mw`` less
``macro_power_mw``, 150.67 − 92.08 mW, on release 1.1 rebuilt at eight threads), against a goal of
49.8 mW for ``sdm`` and 49.5 mW for ``sdm_compact``. ``make power-report`` on that layout
(``runs/power_report_1.1.rpt``) showed where it went: 30.9 mW in 15,226 registers, 9.6 mW in the
clock tree and 18.9 mW in combinational cells. Registers that load the same value still cost about
1.4 µW each at their clock pin, and the energy copies of every unit (1,631 registers with their
clones) toggled in 0.0% of cycles, the validity vectors in under 5%. The output pad and the sign
delay shifted 462 registers at every edge, and three register groups repeated another bit for bit.

Each idea was judged on a routed layout of its own build folder with sign-off's power check
(``signoff run signoff/sdm.toml --only power -D build=build/pN``), at six or eight threads, from
work trees that were committed afterwards in the commits named.

.. table:: Logic power of the trial layouts on the workload (mW)

   ======= ============================================================ ======= ========== ======= ====== =========
   build   change                                                       logic   registers  comb.   clock  setup SS
   ======= ============================================================ ======= ========== ======= ====== =========
   1.1     release 1.1, rebuilt                                         58.59   30.66      18.54   9.39   +28.7
   p1      one copy of each register, change gates on the sets' copies  51.33   24.74      18.87   7.72   +5.6
           and the recursions' validity, power recovery after routing
   p3      delay rings, BUFx8 at the register clusters, the reset of    50.45   23.86      18.95   7.64   +7.6
           the read validity (review P2)
   p4      change gates on the schedule's and input's sets and the      50.33   23.47      19.25   7.61   +22.6
           trees' validity
   p5      synthesis prices switching on the workload's port activity,  49.20   23.41      18.34   7.45   +19.5
           port leaves fed from the mean arrival
   p5c     the same for the derivative                                  48.85   23.37      18.20   7.28   +7.6
   ======= ============================================================ ======= ========== ======= ====== =========

The change gates and the removed copies gave most of the saving (7.3 mW in p1), in the registers'
clock pins and in the clock tree below them. The delay rings saved about 0.9 mW. The gates of p4
took 0.4 mW off the registers, but synthesis drew the logic anew and the combinational power rose
by 0.3 mW, which is about the spread between two syntheses of nearly the same text. Pricing
switching in synthesis took 0.9 mW off the combinational cells, mostly by leaving out SLVT cells
(245 SLVT AO32 cells fell to 12), and brought both designs under their goals. Power recovery on
the routed layout downsized 1,547 cells and moved 1,562 to a slower threshold in p1, for about
0.3% of the cell area, down to 10 ps of setup slack.

The gated registers still appear in the clock tree as sinks of their gates, and the 69 new gates
themselves sit on the free-running clock. The polarity inverters stay, 19,279 INVx1 and 1,453 INVx2
in p3 (about 6 mW with their switching), because the layout proof needs every register in its RTL
polarity on a QN-only flop.

Port registers
--------------

The derivative of release 1.1 placed ``u_output.out_llr[20]`` +28.6 ps from the mean arrival
(project's clock report, SS, early; +27.5 ps late) against the specification's 30 ps. Its clock
runs from the root buffer at the middle of the west edge through nine buffers to a leaf at the east
edge, four of them single-fanout repeaters on the longest branch, and the tree balances only to its
skew limit, so the east leaves ended at the late end of it. The flow now feeds each leaf (or gate)
that drives port registers more than 10 ps off the mean from another point of the free-running
tree, and keeps a move only where it helps. On release 1.1's derivative placement with the new
tree, the east leaves sat +26 to +46 ps off and ended within −10.5 ps. A gate that drives a port
register at the end of a scan chain (a ring entry) stayed at +27.8 ps in the trial of p5c's
placement, where no point of the tree fitted; the release figures are in run 16.

What failed or went unchecked
-----------------------------

Proofs of the placed netlists of p3 and p5 against their synthesized netlists ended undecided
(exit 2), because ``make equiv-clones`` had synthesized those folders again from the changed RTL,
so the two sides were not the same design; the release build (run 16) proves its own pair. The
idle power was not measured. No four-state simulation of the netlist with traffic was run.
