Run 1: trial synthesis
======================

The first synthesis of the full RTL with two engines, at the 888 ps clock, gave 79,187 cells
against the plan's 55,000. The netlist holds 14,753 flops, and the SLVT share is 5.30%. Synthesis's
own layout estimate met the clock by 1 ps.

.. table:: Cells per engine (trial synthesis with the hierarchy kept)

   =============== ======== =========
   unit            cells    planned
   =============== ======== =========
   posterior       17,600   7,500
   forward         11,400   9,000
   backward        11,400   9,000
   =============== ======== =========

The posterior is the cause. Its maximum trees, the shift of β by each energy and the modulo
crossing marks take about 10,000 cells, and its registers with their inverters (the kit's plain
flop has only an inverted output) take about 3,700. Synthesizing it for area gave 17,196 cells,
so this is close to its floor for the chosen structure. About 19,000 inverters across the design
come from keeping every register's RTL polarity.

One engine would give one amplitude per cycle, half the required throughput, so ``ENGINES`` stays
at 2. The total becomes the corrected planned size, and the outline is derived from its area
(core 203.8 × 136.6 µm at 54%).

Made by ``make synth`` at 4 threads on the RTL of commit 1171a00.
