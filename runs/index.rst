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
   ==== ======== =================== ========== ======== ================== ========= ========= ============ =====================================

``signoff.csv`` holds the main figures of the last recorded whole run, which the sign-off command's
record check compares every later run with.
