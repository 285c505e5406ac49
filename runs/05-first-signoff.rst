Run 5: first whole sign-off
===========================

``make signoff THREADS=8`` on commit 08bcc0e rebuilt the design from an empty build folder to GDS
in under three minutes and ran the sign-off command on the routed database, then every check of
the project's own. The run took 27 minutes, most of it in DRC and mutants.

Every check of the sign-off command passed its own items. The verdict was SIGNOFF FAIL only on
bookkeeping: each pending row written before the first layout had nothing under it any more, the
shift-mode entry for ``rst_n`` matched no crossing, and ``runs/signoff.csv`` did not exist yet.

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 764 s
           fail pending/*: nothing fails under the pending row sdm:slack: remove the row
   OPEN  crossings    5 of 6 items passed, 133 s
           fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   OPEN  record       0 of 1 items passed
   figures: synth_cells=79177 power_mw=150.61 setup_slack_ns=0.044015 hold_slack_ns=0.007009
            latency_spread_cycles=0

.. table:: Main figures

   ============================== ====================================
   figure                         value
   ============================== ====================================
   setup slack, SS / TT / FF      +44.0 / +146.1 / +176.3 ps
   hold slack, SS / TT / FF       +22.4 / +12.5 / +7.0 ps
   clock latency, skew            304 ps, 32 ps
   port registers from the mean   19.5 ps (limit 30 ps)
   clock slew                     29.1 ps (limit 60 ps)
   router violations, DRC         0, 0 beyond the stock markers
   cells, cell area, utilization  85,047, 12,906 µm², 57.0%
   wire length                    553 mm
   power at TT, workload          150.6 mW (92.1 mW in the SRAMs)
   static drop VDD / VSS          2.31% / 1.99% (bumps at offset 0, 0)
   mutants                        29 of 30, 20 of 20 in control logic
   ============================== ====================================

The project's own checks all passed: the floorplan and scan check (72 items), the clone check,
the stage report (worst stage 59 ps over its unit's median, limit 120 ps), the clock report
(port registers within 15 ps of the mean at SS), the Vt mix (5.31% SLVT), the reset simulation
and the scan shift through all eight chains of 1,903 flops.

The pending rows, the shift-mode crossing entry and the missing record were removed or added
for the next run. Power and IR drop rest on the SRAM's typical Liberty and the 3 mW a macro that
the specification gives, so both are estimates.

.. image:: ir_vdd.png
   :alt: worst VDD drop in each 2 um bin, blue at 0 and red at 21 mV

The VDD map above (``scripts/ir_map.py``) shows the worst drop at the SRAMs' supply pins, each
SRAM drawing its 3 mW through the M5 straps that cross it.
