Run 6: static drop at shifted bump offsets
==========================================

A copy of the macro abutted on the DSP sees the 50 µm bump pattern shifted against the one that the
block is signed off with, because the die (205.956 × 139.320 µm) is not a multiple of the pitch.
The sign-off command's power and ir checks were run on the routed layout of run 5 with the bumps
at sixteen offsets, 12.5 µm apart in x and y across a full pitch:

.. code-block:: text

   signoff run signoff/sdm.toml --only power,ir -D bumps=dxDX_dyDY --out build/signoff-ir/dxDX_dyDY -j 2

Each offset's sources come from ``signoff/bumps/``, written by ``make bumps``
(``scripts/bump_sources.py``), with 16 µm pads on the M9 straps. Power is 150.6 mW at every offset.

.. table:: Worst static drop of either rail, % of 0.7 V (limit 3%)

   ========= ======= ======= ======= =======
   dy \\ dx   0       12.5    25      37.5
   ========= ======= ======= ======= =======
   0         2.31    2.10    2.18    2.27
   12.5      2.51    2.39    2.56    2.48
   25        2.98    2.78    2.84    2.89
   37.5      2.57    2.39    2.52    2.53
   ========= ======= ======= ======= =======

Every offset stays within the 3% limit, so the mesh is kept. The margin is small: at dy = 25 µm
the bump rows fall between the SRAM rows, and the worst offset reads 2.98%, 0.02 points under the
limit. The worst pins are the SRAMs' supply pins, which draw their 3 mW through the M5 straps that
cross each macro. The drop rests on the SRAM's typical Liberty and on the specification's 3 mW a
macro, so it is an estimate. A later change that adds power or moves the SRAM rows must repeat
this sweep. (The first four runs ended FAIL only because they started before the stale pending
rows were removed; their ir items passed.)
