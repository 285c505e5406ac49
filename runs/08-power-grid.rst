Run 8: power grid over the SRAM rows
====================================

Run 6 left the worst static drop over the sixteen bump offsets at 2.98%, at (0, 25 µm), only 0.02
points under the 3% limit. The sign-off command's power and ir checks were repeated on the layout
of run 7 at that offset, and the drop of every pin was read from ``ir/VDD.voltage.csv``:

.. code-block:: text

   signoff run signoff/sdm.toml --only power,ir -D bumps=dx0_dy25 --out build/signoff-ir/base_dx0_dy25 -j 4
   PASS  ir           2 of 2 items passed, 762 s
   ir_drop_pct 2.977, ir_drop_mv 20.839 (VDD at g_lane_1.u_engine_1.u_alpha_ram_0.u_macro)

At that offset the bump rows lie at y = 44.7 and 94.7 µm, so the south SRAM row (y = 1.4 to
35.0 µm) is 10 to 43 µm from the nearest row, and the drop builds up across it. Two causes were
found:

* The M7 straps had a 10.8 µm pitch for each rail, wider than an SRAM (8.36 µm). A listing of the
  straps over each SRAM showed that ``u_alpha_ram_0`` of engine 1 had no ``VDD`` M7 strap above it
  and ``u_alpha_ram_1`` none of ``VSS``. Such an SRAM drew that rail sideways through the 0.288 µm
  M6 straps, which is why the worst SRAM pins alternate between the rails along the row (VDD
  20.8, 16.1, 19.8, 16.6 mV from west to east) and sit about 3 mV above the cells beside them.
* The cells next to the row already dropped 17 to 18 mV. The sheet resistance of M7 to M9 is
  0.401 Ω per square in the sign-off extraction, the same as M7, so the 1.6 µm M8 and M9 straps
  (20% of each layer for each rail) carried the bump current 35 µm to the die edge with little
  help.

The fix changes only the grid, in ``flow/settings.tcl``. M7 has a 5.4 µm pitch, so every SRAM has
a strap of each rail above it. M8 and M9, which carry no signals, have straps of 2 µm, the kit's
largest width (M8.W.5 and M9.W.5), at a 6.4 µm pitch for each rail, which leaves 1.2 µm between
the rails (the deck wants 1 µm beside edges over 1 µm long). The outline, the pins and the
placement settings stay as they were. The bump sources were written again for the new M9 straps
(``make bumps``).

.. table:: Worst static drop at the offset (0, 25 µm), % of 0.7 V

   ====== ========== =========
   rail   before     after
   ====== ========== =========
   VDD    2.98       1.65
   VSS    2.64       1.32
   ====== ========== =========

.. list-table::

   * - .. figure:: ir_offset_before.png

          VDD drop before, red at 21 mV

     - .. figure:: ir_offset_after.png

          VDD drop after, same scale

All sixteen offsets were then run again on the new layout (build/sdm of commit aaba137, 8
threads), three at a time:

.. code-block:: text

   signoff run signoff/sdm.toml --only power,ir -D bumps=dxDX_dyDY --out build/signoff-ir/grid_dxDX_dyDY -j 2

.. table:: Worst static drop of either rail after the change, % of 0.7 V (limit 3%)

   ========= ======= ======= ======= =======
   dy \\ dx   0       12.5    25      37.5
   ========= ======= ======= ======= =======
   0         1.29    1.24    1.24    1.29
   12.5      1.53    1.50    1.51    1.53
   25        1.65    1.63    1.64    1.65
   37.5      1.38    1.35    1.35    1.39
   ========= ======= ======= ======= =======

The worst offsets are (0, 25 µm) and (37.5, 25 µm), both at 1.65%, against 2.98% before, so
every offset has at least 1.35 points of margin. Power is 150.7 mW at every offset. With twice as
many M7 tracks given to power, the flow's own setup slack at SS fell from +35.6 to +21.6 ps, and
routing stayed clean (0 violations after detailed routing). Sign-off's own setup slack on the same
layout is +28.7 ps (run 9). The drop rests on the SRAM's typical-only Liberty, to which each SRAM
adds the specification's 3 mW, so the figures are estimates.
