Releases
========

Release 1.3 of Childers-SDM is commit b0af846 of the ``main`` branch, on which both designs passed
the release bars; later commits add only notes. Both layouts were built at d12ecfd in one fresh
clone, fc707a0 committed both designs' recorded rows, and the commits after d12ecfd change no input
of the layouts. It holds the same two designs of the flat hard macro ``sdm`` on ASAP7 at
1.125 GHz as release 1.2, each with two engines and ten fakeregfile_128x64 SRAMs, in the same
outlines, with the same RTL, ports, pin map, clock, modes and constraints, and adds what a late
change of function in metal alone needs:

* spare cell clusters on a 25 µm grid, 40 in ``sdm`` and 35 in ``sdm_compact``, with their check
  (``make spare-check``) and the integrator's rules for a metal-only change
  (``doc/integration.rst``);
* a four-state run of the routed netlist with traffic (``make sim-xprop``), which both designs
  pass, with every scan chain ending on a register that the reset loads;
* tests for the three mutants that survived release 1.2.

Both layouts and their timing views are new and replace those of release 1.2. Both designs end
SIGNOFF PASS and pass the release bars (``runs/19-release.rst``). Release 1.2 (51da456) lowered the
logic power; its build is described in ``runs/17-release.rst``.

.. table:: Releases

   ======== ======== ================================================================
   release  commit   designs
   ======== ======== ================================================================
   1.0      630a855  ``sdm``
   1.1      b913e30  ``sdm`` (the layout of 1.0) and ``sdm_compact``
   1.2      51da456  ``sdm`` and ``sdm_compact``, new RTL, same outlines
   1.3      b0af846  ``sdm`` and ``sdm_compact`` with spare cells, same RTL and outlines
   ======== ======== ================================================================

Contents
--------

.. table:: Release contents

   ============================ ==============================================================
   item                         where
   ============================ ==============================================================
   RTL, as in release 1.2       ``rtl/``, with the SRAM and kit-cell models in ``models/``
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

For each design of release 1.3, ``make signoff`` (with ``SIGNOFF_FLAGS=--record`` and
``SIGNOFF_JOBS=8``) built the layout in one fresh clone with an empty build folder, judged it by
``signoff run signoff/NAME.toml -j 8 --record`` and ran ``make -k checks``; then
``signoff run signoff/NAME.toml -j 8 --release`` judged it again on the release commit. The
recorded runs ended SIGNOFF PASS with 29 checks passed for ``sdm`` and 28 for the derivative
(frozen, antenna, rebuilt, levels and record not applicable; in the derivative's run the lock
check had no locked files to compare, as in CI), and every project check passed. The release runs
ended SIGNOFF PASS with 30 checks passed each, the lock compared and the record check comparing 23
figures with the recorded rows.
The figures are in the README's targets table and in ``runs/signoff.csv``, one set of rows for each
design. Release 1.2 was signed off with 29 and 30 checks passed (``runs/17-release.rst``).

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

The run times are in ``runs/19-release.rst``, and together the commands rebuild every result from
the committed files. To rebuild an earlier release, check out its commit (630a855 for 1.0,
b913e30 for 1.1, 51da456 for 1.2, b0af846 for 1.3) in a clone of its own, link its ``build/`` to an empty folder and run the same
commands there; release 1.0 has no ``DESIGN=sdm_compact``. Use the default of eight threads: the layout repeats exactly at a fixed
thread count, and another count gives a slightly different layout.

Open items
----------

The open items are those of the README's release section.
