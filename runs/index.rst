Runs
====

Each run that decided something has a record beside this table. Setup is at SS and hold at the
worse of SS and FF. Figures up to run 3 use estimated wires; later ones use extracted parasitics,
and runs 5 and 7 are the sign-off command's own figures.

.. table:: Runs

   ==== ======== =================== ========== ======== ================== ========= ========= ============ =====================================
   run  commit   stage reached       WNS (ps)   TNS (ps) hold (ps)          overflow  DRC       cell area    record
   ==== ======== =================== ========== ======== ================== ========= ========= ============ =====================================
   1    1171a00  synthesis           +1 (est.)  0        not timed          none      none      11,148 µm²   ``01-trial-synthesis.rst``
   2    006f11a  model search        none       none     none               none      none      none         ``02-saturation-bound.rst``
   3    358947e  placement           +38.5      0        −11.6 (before      none      none      55.4% util.  ``03-first-placement.rst``
                                                         hold repair)
   4    deef401  routing             +61.1 to   0        −19.1 to +7.3      0         759 to 0  13,056 µm²   ``04-first-route.rst``
                                     +35.6
   5    08bcc0e  sign-off            +44.0      0        +7.0               0         0         12,906 µm²   ``05-first-signoff.rst``
   6    2ce761a  IR at 16 offsets    none       none     none               none      none      none         ``06-ir-offsets.rst``
   7    208293f  sign-off            +44.0      0        +7.0               0         0         12,906 µm²   ``07-signoff.rst``
   8    aaba137  IR at 16 offsets    +21.6      0        +7.1               0         0         none         ``08-power-grid.rst``
                     (new grid)          (flow)
   9    aaba137  sign-off            +28.7      0        +6.9               0         0         12,935 µm²   ``09-signoff-grid.rst``
   10   630a855  release 1.0         +28.7      0        +6.9               0         0         12,935 µm²   ``10-release.rst``
   11   b878afb  compact: routing,   +16.5      0        +7.3               28 gcells 0         12,977 µm²   ``11-compact-layout.rst``
                 free and seeded     (flow)                                 (global)
   12   b878afb  compact: IR at 16   none       none     none               none      none      none         ``12-compact-grid.rst``
                 offsets, two grids
   13   b878afb  compact: sign-off   +24.0      0        +6.8               0         0         12,838 µm²   ``13-compact-signoff.rst``
   14   b913e30  release 1.1, both   +28.7 and  0        +6.9 and +6.8      0         0         12,935 and   ``14-release.rst``
                 designs             +24.0                                                      12,838 µm²
   15   various  power trials        +5.6 to    0        +6.2 to +7.6       0         0         none         ``15-power.rst``
                                         +22.6
                                         (flow)
   16   7d7c111  release build 1.2,  +20 and    0        +10 and +10        0         0         13,136 and   ``16-release.rst``
                 both designs        +20                                                        13,089 µm²
   17   5655e36  release 1.2, both   +31 and    0        +5 and +8          0         0         12,995 and   ``17-release.rst``
                 designs signed off  +41                                                        12,940 µm²
   18   4a1d53f  spares, four-state  +24 and    0        +7 and +7 (flow)   0         0         13,238 and   ``18-spares.rst``
                 run, trial layouts  +22 (flow)                                                 13,197 µm²
   19   d12ecfd  release 1.3, both   +28 and    0        +7 and +7          0         0         13,050 and   ``19-release.rst``
                 designs, spares     +24                                                        12,989 µm²
   20   b772493  release 1.4, change +28 and    0        +7 and +7          0         0         13,050 and   ``20-change.rst``
                 in metal on 1.3     +24                                                        12,989 µm²
   21   71a0cf9  release 1.4 again,  +28 and    0        +7 and +7          0         0         13,050 and   ``21-offsets-rebuilds.rst``
                 16 offsets, 1.0 to  +24                                                        12,989 µm²
                 1.2 rebuilt
   22   5f59343  release 1.4 signed  +28 and    0        +7 and +7          0         0         13,050 and   ``22-release.rst``
                 off, both designs   +24                                                        12,989 µm²
   23   bf86ad3  release 1.5 from    +43 and    0        +7 and +8          0         0         13,072 and   ``23-release.rst``
                 the RTL, reset      +35                                                        13,046 µm²
                 flops single
   ==== ======== =================== ========== ======== ================== ========= ========= ============ =====================================

Runs 11 to 13 concern the compact derivative ``sdm_compact``. ``signoff.csv`` holds the main
figures of the last recorded whole run of each design (run 23), which the sign-off command's record
check compares every later run with. ``stage_report*.rpt``, ``clones*.rpt``,
``power_report.rpt``, ``power_report_compact.rpt``, ``layout*.png`` and the placement pictures in
``doc/`` are written by ``make runs-reports``, ``make runs-power-report``, ``make runs-picture``
and ``make floorplan-picture`` (with ``DESIGN=sdm_compact`` for the derivative's) from the layouts
of run 23, each report naming its database and commit. ``signoff_23_excerpt.txt`` holds the check
lines and verdicts of run 23's sign-off runs, and ``ir_offsets_23.rpt`` and
``ir_offsets_compact_23.rpt`` the static drop at the bump offsets that run 23 ran
(``scripts/ir_offsets.py``).

Files of earlier releases: ``power_report_1.2.rpt`` and ``power_report_compact_1.2.rpt`` are the
workload power report on release 1.2's layouts (run 17), ``power_report_1.1.rpt`` and
``power_report_compact_1.1.rpt`` on release 1.1's (run 15). ``signoff_19_excerpt.txt`` to
``signoff_22_excerpt.txt`` and ``xprop_19_excerpt.txt`` are excerpts of runs 19 to 22.
``ir_offsets.rpt`` and ``ir_offsets_compact.rpt`` give the static drop of release 1.4's layouts at
all 16 bump offsets (runs 20 and 21). ``change_table*.tsv``, ``change_layers*.rpt`` and
``change_paths*.rpt`` belong to release 1.4's metal-only change, written by its scripts in run 20.
``survivor_19.rpt`` and ``survivor_19_non_rising.rpt`` are written by ``model/survivor_19.py``
(run 22), which ``make ci-model`` runs again.
