Releases
========

Release 1.2 of Childers-SDM is commit 51da456 of the ``main`` branch, on which both designs passed
the release bars; later commits add only notes. Both layouts were built at 5655e36, 2c01240
recorded both designs' rows and 51da456 committed them, and the commits after 5655e36 change no
input of the layouts. It holds the same two designs of the flat hard macro ``sdm`` on ASAP7 at
1.125 GHz as release 1.1, each with two engines and ten fakeregfile_128x64 SRAMs, in the same
outlines, with the same ports, pin map, clock, modes and constraints, and with less logic power:

* ``sdm``, in release 1.0's frozen outline of 205.956 × 139.320 µm, 49.17 mW of logic power on the
  workload against 58.6 mW in release 1.1;
* ``sdm_compact``, the compact derivative in a die of 189.648 × 128.520 µm, 48.59 mW against
  58.2 mW.

The RTL changed for power (change gates, delay rings, one copy of each register) and the clock
tree is bounded anew, so both layouts and their timing views are new and replace those of release
1.1. Both were built from a fresh clone with an empty build folder, and both designs end SIGNOFF
PASS and pass the release bars (``runs/17-release.rst``). A first build of 1.2 at 7d7c111 missed
the logic power goals by 0.16 and 0.01 mW and was not released (``runs/16-release.rst``).

.. table:: Releases

   ======== ======== ================================================================
   release  commit   designs
   ======== ======== ================================================================
   1.0      630a855  ``sdm``
   1.1      b913e30  ``sdm`` (the layout of 1.0) and ``sdm_compact``
   1.2      51da456  ``sdm`` and ``sdm_compact``, new RTL, same outlines
   ======== ======== ================================================================

Contents
--------

.. table:: Release contents

   ============================ ==============================================================
   item                         where
   ============================ ==============================================================
   RTL, changed for power in    ``rtl/``, with the SRAM and kit-cell models in ``models/``
   00d88f7
   specification and interface  ``doc/specification.rst``, ``doc/interface.rst``
   reference model and cases    ``model/``, ``tests/cases/``
   testbench and checks         ``tb/``, ``tests/faults/``
   constraints                  ``constraints/`` (functional and scan shift modes)
   layout flow and settings     ``flow/``, ``scripts/``, ``Makefile``
   derivative's settings        ``flow/settings_sdm_compact.tcl``, ``signoff/sdm_compact.toml``,
                                ``signoff/bumps/sdm_compact/``
   hand-off views               ``build/sdm/handoff/`` after ``make handoff`` and
                                ``build/sdm_compact/handoff/`` after
                                ``make handoff DESIGN=sdm_compact``: GDS, LEF, netlist, SDC for
                                each mode, Liberty and SPEF at SS, TT and FF
   integration notes            ``doc/integration.rst``
   sign-off configuration       ``signoff/``, with the locked limits and the open items
   run records                  ``runs/``
   ============================ ==============================================================

The views are built, not committed. ``make handoff`` writes them from the routed database and
checks them, and they are equal from build to build at the same thread count.

Sign-off
--------

For each design of release 1.2 the layout was built by ``make layout handoff`` in a fresh clone
(the layout steps of ``make signoff``) and judged by ``signoff run signoff/NAME.toml -j 8 --record``
and ``make -k checks``, then by ``signoff run signoff/NAME.toml -j 8 --release``. The recorded runs
ended SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, levels and record not
applicable), the release runs with 30 (the record check compared 23 figures with the recorded
rows), and every project check passed. The
figures are in the README's targets table and in ``runs/signoff.csv``, one set of rows for each
design. Release 1.1 was signed off with 29 and 30 checks passed (``runs/14-release.rst``).

Tools
-----

The sign-off command ``signoff`` judged the design (version 1.6d). The team's synthesis,
layout, simulation and equivalence tools, with their versions and the step that each one runs, are
listed in ``tools/README.rst``. OpenROAD 26Q2 draws the pictures, KLayout
0.30.8 merges the GDS and draws the placement picture, and Verilator
5.046 runs the sign-off bench.

Rebuilding
----------

Clone the repository, make ``build/`` a link to an empty folder if you want the results outside the
checkout, and run::

    make signoff
    make signoff DESIGN=sdm_compact
    signoff run signoff/sdm.toml --release
    signoff run signoff/sdm_compact.toml --release

The run times are in ``runs/17-release.rst``, and together the commands rebuild every result from
the committed files. To rebuild an earlier release, check out its commit (630a855 for 1.0,
b913e30 for 1.1) in a clone of its own, link its ``build/`` to an empty folder and run the same
commands there; release 1.0 has no ``DESIGN=sdm_compact``. Use the default of eight threads: the layout repeats exactly at a fixed
thread count, and another count gives a slightly different layout.

Open items
----------

The open items are those of the README's release section.
