Run 4: first route, hold into the SRAMs
=======================================

The first pass through clock tree and routing left hold misses into the SRAMs, and the first
detailed route left 759 router violations at one SRAM's pin edge.

.. table:: Before and after

   ============================ ============================== ===============================
   figure                       first route                    after the fixes (commit deef401)
   ============================ ============================== ===============================
   router violations            759, then 0                    0
   hold at FF, extracted        −19.1 ps, TNS −1,113 ps        +7.3 ps
   hold at SS, extracted        −8.8 ps                        +22.7 ps
   setup at SS, extracted       +61.1 ps (no SPEF read)        +35.6 ps
   hold buffers after the tree  4,821                          2,751
   ============================ ============================== ===============================

The router violations sat where an SRAM's M4 pins met the M5 tracks off grid. Placing every
macro's west edge on an M5 track cleared them.

Part of the hold miss was a reporting fault: the final report timed with no wire parasitics,
because it did not read the SPEF back after extraction, which also made setup look 25 ps better.
The real cause was the SRAM clock. A small buffer at the end of a long wire into 50 fF of SRAM
clock pins made each SRAM clock arrive 25 to 65 ps after its launching flops, on top of the
SRAM's own 50 ps hold. Each SRAM now has a BUFx12 beside its clock pins, fed from a point on the
free-running register tree chosen so that the SRAM clock arrives 20 ps ahead of its earliest
launching register. With extracted parasitics at FF the SRAMs lead by 21 to 36 ps, and 2,070
buffers, most of them hold buffers, were no longer needed.
