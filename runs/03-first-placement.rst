Run 3: first placement
======================

The first placed database of the full design met the placement target of the trial netlist
(setup WNS at SS no worse than −44 ps) with scan flops, clock gates, 5% derates and 27 ps of
uncertainty in. Clocks are ideal at this stage.

.. table:: Placed design (``make place check THREADS=4``, commit 358947e)

   ========================= ===================================
   figure                    value
   ========================= ===================================
   setup at SS               WNS +38.5 ps, TNS 0
   hold at SS / FF           +12.6 ps / −11.6 ps (before hold repair)
   standard cells            83,621, of them 14,753 flops
   utilization               53.99% at the floorplan, 55.4% placed
   core                      203.7 × 136.6 µm, 506 rows
   scan                      8 chains of 1,843 to 1,844 flops
   ========================= ===================================

Before placement repair the worst paths (−30 ps) ran into the flops' scan-enable pins, because the
flow leaves ``scan_en`` free so that shift paths are timed. Repair buffered the ``scan_en`` tree
and cleared them. The floorplan check passed 72 of 72 items, and sign-off's early run passed lock,
taps, sdc, constrained and exceptions.
