Run 20: release 1.4, the metal-only change on release 1.3's layouts
===================================================================

Release 1.4 adds the energy table check and holds ``out_cfg_err``. The specification, model and
cases changed first (f689154), then the RTL (0aaad7a, and 7e2194c for the final form of the held
flag). The layouts of release 1.3 were rebuilt from b0af846 and changed in metal alone on their
spare cells by a new stage (``doc/change.rst``). This run records the trials that shaped the
stage and the release build of both designs.

Rebuilt start
-------------

``make base`` extracts b0af846 into ``build/base-1.3/DESIGN`` and runs its own ``make finish`` at
eight threads. Every rebuild of this run, in the working tree and in three fresh clones, gave the
release's final DEF exactly: md5 20dc8990c8ac9275c33fc5855d2d1027 for ``sdm`` and
80750b1df693be7150d6c45506288cf3 for the derivative, as ``flow/release_1.3.md5`` holds, in about
eight minutes each.

Trials
------

Each trial below changed the layout of both designs from the rebuilt start and was judged by the
sign-off command with ``--only`` on the changed layout, or by a whole run.

.. table:: Trials of the change

   ===== ================================================ ==================================================
   trial what changed                                     result
   ===== ================================================ ==================================================
   A     spares mapped, every changed net routed again    equiv and structure PASS on sdm; frozen fails on
         whole on M2 to M5, every other wire held         V5 and M6, because the old D net of out_cfg_err
                                                          ran on M6 and was routed again
   B     nets that only gain a pin keep their wires; the  frozen PASS, 16 of 16, on sdm, but cells_added 1
         change goes in ahead of a lone buffer whose net
         reaches M6
   C     whole sign-off of B on sdm from a fresh clone at 28 checks passed; electrical failed on the new
         77a3bf1                                          register's D, 105 um from its NOR2, with 326.6 ps
                                                          of slew at SS against 320 ps; faults failed on
                                                          reset_x_output (its patch did not fit that RTL),
                                                          on the two faults that run sim-gates and on
                                                          spare_gap's message
   D     the OR of packet_reject's D without a tie-high   cells_added 0: a tie-high spare that starts to
         cell                                             drive a net counts as an added cell
   E     a spare buffer on the new register's D net       slew met on sdm, but the derivative's line to
                                                          out_cfg_err reaches M6 and M7 at every net, so the
                                                          change would alter 13 masks there
   F     the flag held in transport_cfg_err beside the    23 spares in four west clusters, 49 nets, no held
         parser (7e2194c), no new register                layer touched in either design; change-paths,
                                                          spare-check and equiv-layout PASS on sdm; the
                                                          release build below
   ===== ================================================ ==================================================

Trial B's nets keep their old wires exactly: the router only added a branch to each, which a
comparison of the routed entries against the start shows line for line. Trial C's other checks
passed, frozen, equiv, rtl, gatesim, power, IR drop and goals among them. The flag held in
``transport_cfg_err`` gives the same ``out_cfg_err`` at every cycle as the new register did, so the
model and the cases did not change.

Release build
-------------

Both designs were built in fresh clones with ``build/`` linked to an empty folder, at eight
threads, each ``make signoff`` rebuilding release 1.3 from b0af846 and matching its checksum
before the change.

.. table:: Commands of the release build

   ========================================================= ======== ========= ==========================================
   command                                                   commit   time      verdict
   ========================================================= ======== ========= ==========================================
   ``make signoff`` (fresh clone)                            8acfc5e  3,339 s   SIGNOFF OPEN, 29 passed, open: faults
                                                                                (the two sim-gates items); every project
                                                                                check passed but ``make sim-gates``
   ``make signoff DESIGN=sdm_compact`` (same clone)          8acfc5e  3,535 s   SIGNOFF FAIL, 28 passed: frozen failed on
                                                                                V5 to M7 (see below) and the same faults
   ``make signoff DESIGN=sdm_compact`` (fresh clone)         b772493  3,592 s   SIGNOFF OPEN, 29 passed, open: faults
                                                                                (the two sim-gates items); every project
                                                                                check passed but ``make sim-gates``
   ========================================================= ======== ========= ==========================================

Both ``make signoff`` commands ran with ``SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. Commits after
8acfc5e change no input of ``sdm``'s layout: b772493 changes the choice of the reset net, which
leaves ``sdm``'s patched DEF equal byte for byte, and cfbaa14 changes a floorplan setting that only
a respin reads. The release bars (``--release``) were not run: they fail by definition while the
two faults items stay open, and the time left in the session went to the derivative's second
build.

The derivative's first build failed frozen: the reset copy net that the change had taken for the
held flag's reset ran on M7, and when the router added the new branch it moved that net's via
stack on V5 to M7 (``VIA56 gone from 23.916 42.32``). The change now passes over a reset net that
reaches the held layers, and the splice fails when a net that kept its wires loses any shape above
M5, which it does on that build's routes::

   SPLICE FAIL: the router moved wires above M5 on 1 nets, first
   ['u_sync.rst$_DFF_P__clone_9_out (M7 ( 24016 42320 ) ( * 44816 ))']

``.ci/run`` on a clean clone of b772493 with an empty HOME passed in 927 s ("ci: every check
passed"), the flow from the RTL of both outlines through placement included. The run before it, on
8acfc5e, failed the floorplan check of ``sdm``'s respin (two east port registers 10.4 and 10.6 µm
from their pins), which cfbaa14 mended; a run between them stopped when the disk filled.

Figures
-------

.. table:: Sign-off and project figures of the release build (release 1.3's, run 19, in brackets)

   =================================== ============================= =============================
   figure                              ``sdm``                       ``sdm_compact``
   =================================== ============================= =============================
   verdict                             OPEN, 29 passed (PASS, 29)    OPEN, 29 passed (PASS, 28)
   frozen: cells added, removed,       0, 0, 0, 0, 49                0, 0, 0, 0, 49
   resized, moved; nets rerouted
   setup SS, TT, FF (ns)               +0.028, +0.147, +0.181        +0.024, +0.148, +0.180
                                       (+0.028, +0.147, +0.182)      (+0.024, +0.148, +0.180)
   hold SS, FF (ns)                    +0.024, +0.007 (same)         +0.023, +0.007 (same)
   logic power (mW, goal)              49.15 (49.8) (49.13)          48.65 (49.5) (48.62)
   power (mW)                          141.25 (141.23)               140.83 (140.80)
   synthesized cells                   80,115 (79,833)               80,115 (79,833)
   static drop own alignment VDD, VSS  1.28%, 1.08% (same)           1.26%, 1.11% (same)
   change's paths, worst setup, hold   +292.8 ps, +63.7 ps           +230.5 ps, +66.1 ps
   spares used, left                   23, 817                       23, 712
   changed nets, length of their wires 49, 1,035.6 µm                49, 1,135.9 µm
   timing views, least margin          −0.10 ps (−0.09)              −0.09 ps (−0.09)
   port registers from the mean        10.4 ps (10.4)                11.3 ps (11.1)
   =================================== ============================= =============================

Every project check of ``make -k checks`` passed on both designs but ``make sim-gates`` (below):
the floorplan and scan check (72 of 72), clone check, stage report, clock report, Vt mix (2.00% and
1.96% SLVT), spare check, the two-step proof of the routed netlist with the used spares, the view
comparison, the reset and scan simulations, the four-state run of six cases and ``make
change-paths``. ``runs/signoff_20_excerpt.txt`` holds the check lines of both recorded runs.

Static drop at other bump offsets
---------------------------------

``make ir-offsets`` runs sign-off's power and drop checks at each of the 16 bump offsets on a copy
of the build, one partial run an offset (about 26 minutes each, most of it the power check's
simulation). Within the session it covered these offsets of ``sdm``'s release layout (the copy's
``9_final.def`` has the release build's md5, f610d552); the drop at each design's own alignment is
in the sign-off runs above. Runs on the derivative's layout before b772493 were discarded.

.. table:: Static drop of ``sdm`` at the offsets run (``scripts/ir_offsets.py``)

   ================ ======== ========
   offset (µm)      VDD %    VSS %
   ================ ======== ========
   (0, 0), own      1.285    1.077
   (0, 12.5)        1.521    1.278
   (0, 25)          1.636    1.261
   (12.5, 25)       1.632    1.264
   ================ ======== ========

The worst VDD drop is 1.64% at (0, 25), as in release 1.3, and the worst VSS drop 1.28% at
(0, 12.5); the limit is 3%. The other 12 offsets of ``sdm`` and 15 of the derivative were not run.

Unchecked or failed
-------------------

* ``make sim-gates`` fails 8 of its 12 runs on both designs, and with it the clean half of the
  faults ``backward_gate_stuck`` and ``valid_gate_scan_inverted``: the locked clock-gate check holds
  the accept rule of release 1.3. Sign-off refuses a pending row on the lock (``the lock can't be
  left open``, seen when the locked file carried the two-line fix), so the file stays as locked and
  the two faults items are listed in ``signoff/pending``.
* ``--release`` was not run on either design.
* The plan review had one reader and covered the plan that held the flag in a new register; the
  final plan was not reviewed again.
* Releases 1.0 to 1.2 were not rebuilt in this run; release 1.3 was, several times, and matched.
