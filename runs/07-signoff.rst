Run 7: SIGNOFF PASS
===================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit 208293f rebuilt the design from an
empty build folder, wrote the hand-off views and ran the whole sign-off, which ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 626 s
   PASS  ir           2 of 2 items passed, 1074 s
   PASS  gatesim      16 of 16 items passed, 1110 s
   PASS  drc          3 of 3 items passed, 1465 s
   PASS  mutants      2 of 2 items passed, 1549 s
   SIGNOFF PASS sdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal run 5's: setup slack +44.0 ps at SS, hold +7.0 ps at FF, 79,177 synthesized
cells, 12,906 µm² of cell area, 150.6 mW on the workload, 2.31% static drop, latency 88 on every
pair and 2.0 amplitudes per cycle. They were written to ``runs/signoff.csv``. The antenna check is
not applicable because the kit has no antenna rules.

The project's own checks passed: floorplan and scan (72 items), clones, stage report, clock
report, Vt mix (5.31% SLVT of 85,047 cells), hand-off views (``HANDOFF PASS``),
the four-state reset simulation and the scan shift through all eight chains. One failed:
``make equiv-layout``, the proof of the placed netlist with its register clones against the RTL,
which ends undecided (exit 2) because 444 cloned registers find no partner. It stays open in
``signoff/pending``. The sign-off command's own equiv and rtl checks passed on the routed netlist,
clones included.
