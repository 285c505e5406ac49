Run 10: release 1.0
===================

Release 1.0 is commit 630a855. A fresh clone of ``main`` at that commit was made in a new folder,
with ``build/`` a link to an empty folder, and two commands ran one after the other:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record        2,435 s, exit 0
   signoff run signoff/sdm.toml --release     1,026 s, exit 0

``make signoff`` rebuilt the design from nothing at the default eight threads (synthesis, layout,
GDS, hand-off views), ran the whole sign-off and then every project check. It shared the machine
with a CI run for its first 11 minutes. The sign-off ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1169 s
   PASS  ir           2 of 2 items passed, 1200 s
   PASS  drc          3 of 3 items passed, 1784 s
   PASS  mutants      2 of 2 items passed, 1969 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 155 s
   SIGNOFF PASS sdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release run, which allows nothing open, ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 338 s
   PASS  slack        39 of 39 items passed, 358 s
   PASS  drc          3 of 3 items passed, 621 s
   PASS  ir           2 of 2 items passed, 871 s
   PASS  faults       12 of 12 items passed, 139 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sdm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four checks that are not applicable say why: the configuration freezes nothing, the kit has
no antenna rules, no committed view is listed for comparison, and no macro is a hardened block.
The record check compared this run with the ``runs/signoff.csv`` that the first command wrote.
The DRC deck ran on 59 of the die's 294 windows, as sign-off draws them; 104,745 markers of 13
rules that stock blocks break too were not judged, and the SRAMs were taken as their LEF pins.
Sign-off's mutant check still counts survivor 12, engine 1's backward clock-gate enable stuck at
1, which ``make sim-gates`` kills.

Every project check passed in the same build:

.. code-block:: text

   check_floorplan: 72 passed, 0 failed
   CHECK_CLONES PASS
   STAGE_REPORT PASS
   CLOCK_REPORT PASS
   VT_MIX PASS: SLVT 5.76% of 85539 cells, limit 25%
   HANDOFF PASS
   EQUIV PASS: .../synth/sdm.v equals the RTL with scan_en held at 0
   EQUIV PASS: .../4_place.v equals .../synth/sdm.v with scan_en held at 0, where each copy
   starts equal to its source
   COMPARE_VIEWS DONE: every port compared on both sides; no limit is set on the differences
   sim-reset: all runs passed
   sim-scan: passed
   sim: all runs passed                      (bench runs with the clock-gate check)

.. table:: Main figures

   ============================== ======================================
   figure                         value
   ============================== ======================================
   setup slack, SS / TT / FF      +28.7 / +146.6 / +178.1 ps
   hold slack, SS / TT / FF       +22.5 / +12.4 / +6.9 ps
   shift mode setup slack, SS     +2.58 ns
   synthesized / placed cells     79,177 / 85,539
   SLVT share of placed cells     5.76%
   cell area                      12,935 µm²
   die                            205.956 × 139.320 µm, 28,693.8 µm²
   power on the workload          150.7 mW, 92.1 mW in the SRAMs
   static drop at (0, 0)          1.29%
   clock slew / port skew         30.2 ps / 18.9 ps
   DRC / router violations        0 / 0
   bench                          2.0 amplitudes a cycle, latency 88
   coverage / mutants             100% lines and branches / 29 of 30,
                                  20 of 20 in control logic
   faults caught                  12 of 12
   ============================== ======================================

The figures equal those of run 9 on the same layout, since the layout repeats exactly at eight
threads. ``runs/stage_report.rpt`` and ``runs/clones.rpt`` were written from this build's final
database by ``make runs-reports`` (worst stage 54.7 ps over its median; 211 registers cloned into
473 copies, worst routed slack through a cloned register 24.0 ps), and ``runs/layout.png`` and
``doc/floorplan.png`` were drawn from it.
