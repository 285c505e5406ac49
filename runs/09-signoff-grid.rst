Run 9: whole sign-off with the new grid
=======================================

Before the release run, the layout with the grid of run 8 went through the whole sign-off once.
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on commit aaba137 in a second work tree with
its own empty build folder, which took 38.6 minutes while the IR sweep of run 8 ran beside it:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1109 s
   PASS  ir           2 of 2 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 1714 s
   PASS  mutants      2 of 2 items passed, 1847 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 59 s
   SIGNOFF PASS sdm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check was not applicable in that work tree, because it lies outside the project's usual
place; the release run repeats it. The goals include the locked die area, 28,693.8 µm² against
28,694.

.. table:: Main figures, run 7 against run 9

   ============================== ================ ================
   figure                         run 7            run 9
   ============================== ================ ================
   setup slack, SS                +44.0 ps         +28.7 ps
   hold slack, SS and FF          +22.4, +7.0 ps   +22.5, +6.9 ps
   shift setup slack, SS          +2.59 ns         +2.58 ns
   placed cells                   85,047           85,539
   SLVT share, placed             5.31%            5.76%
   cell area                      12,906 µm²       12,935 µm²
   power on the workload          150.6 mW         150.7 mW
   static drop at (0, 0)          2.31%            1.29%
   port skew                      19.5 ps          18.9 ps
   clock slew                     29.1 ps          30.2 ps
   ============================== ================ ================

Every project check passed except ``make equiv-layout``, which in that commit still ended
undecided: the floorplan and scan check (72 items), the clone check, the stage report (worst
stage 54.7 ps over its median, engine 1 forward stage 1), the clock report (port registers within
15.1 ps of the mean at SS), the Vt mix, the four-state reset simulation, the scan shift through
all eight chains and the bench runs with the clock-gate check.
