Releases
========

Release 1.5 of Childers-SDM is commit 28fef31 of the ``main`` branch, built at debeca3 and signed
off on both designs at bf86ad3 and under the release bars at 28fef31 (section Sign-off). It builds
both layouts from the RTL of release 1.4 with the reset synchronizer's flops and the two flops
behind them kept single (specification, section Reset): in release 1.4's layouts, register cloning
had copied ``u_sync.reset_retimed`` twice and ``u_sync.rst`` 40 times. Function, ports, pin map,
clock, modes, constraints, the defaults, the strobe rules, the latency and both outlines are those
of release 1.4. The RTL, the model and the bench cases are unchanged; every mask and every hand-off
view is new.

The layouts are built from the RTL by ``make`` and give these final DEFs at eight threads:

.. table:: Final DEF of release 1.5, built at eight threads

   ================ ==================================
   design           md5 of ``9_final.def``
   ================ ==================================
   ``sdm``          0a138ea5f684d8a818a45c36a7c3755c
   ``sdm_compact``  eefff69d58c0c7693939065edaae901a
   ================ ==================================

Release 1.4 changed release 1.3's layouts in metal alone. Its scripts and release 1.3's checksums
(``flow/release_1.3.md5``) stay in the tree and run at 1f85517, where ``make`` rebuilds release
1.3 from b0af846, checks it against the checksums and applies the change (``doc/change.rst``).
Its final DEFs were f610d5527871cad1984562bc9bec986e (``sdm``) and
fd694033a48d7d4ea8e45c181fce2042 (``sdm_compact``).

.. table:: Releases

   ======== ======== ================================================================
   release  commit   designs
   ======== ======== ================================================================
   1.0      630a855  ``sdm``
   1.1      b913e30  ``sdm`` (the layout of 1.0) and ``sdm_compact``
   1.2      51da456  ``sdm`` and ``sdm_compact``, new RTL, same outlines
   1.3      b0af846  ``sdm`` and ``sdm_compact`` with spare cells, same RTL and outlines
   1.4      1f85517  ``sdm`` and ``sdm_compact``, new RTL, 1.3's layouts changed in metal
   1.5      28fef31  ``sdm`` and ``sdm_compact``, 1.4's RTL laid out again, reset flops
                     kept single
   ======== ======== ================================================================

Contents
--------

.. table:: Release contents

   ============================ ==============================================================
   item                         where
   ============================ ==============================================================
   RTL, that of 1.4             ``rtl/``, with the SRAM and kit-cell models in ``models/``
   specification and interface  ``doc/specification.rst``, ``doc/interface.rst``
   reference model and cases    ``model/``, ``tests/cases/``
   testbench and checks         ``tb/``, ``tests/faults/``
   constraints                  ``constraints/`` (functional and scan shift modes)
   layout flow and settings     ``flow/``, ``scripts/``, ``Makefile``; release 1.4's change
                                in ``flow/change*.tcl``, run at 1f85517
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

For each design of release 1.5, ``make signoff`` (with ``SIGNOFF_FLAGS=--record`` and
``SIGNOFF_JOBS=8``) built the layout and the hand-off views in one fresh clone of debeca3 with an
empty build folder (the derivative's by ``make synth layout handoff DESIGN=sdm_compact`` in the
same clone), and ``signoff run signoff/NAME.toml -j 8 --record`` at bf86ad3 ended SIGNOFF PASS on
both designs with 29 checks passed, ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``record``
not applicable. ``make -k checks`` passed every project check on both. Between debeca3 and bf86ad3
only a fault entry in ``signoff/sdm_common.toml`` changed, which is no input of the layouts
(``runs/23-release.rst`` tells the first sign-off run, which failed on that entry). The figures are
in the README's targets table, in ``runs/23-release.rst`` and in ``runs/signoff.csv``.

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

The run times are in ``runs/23-release.rst``, and together the commands rebuild every result from
the committed files. To rebuild an earlier release, check out its commit (630a855 for 1.0, b913e30
for 1.1, 51da456 for 1.2, b0af846 for 1.3, 1f85517 for 1.4) in a clone of its own, link its
``build/`` to an empty folder and run the same commands there; release 1.0 has no
``DESIGN=sdm_compact``. Use the default of eight threads: the layout repeats exactly at a fixed
thread count, and another count gives a slightly different layout. Run 21 rebuilt the layouts of
releases 1.0, 1.1 and 1.2 this way (``make finish``), and those of 1.0 and 1.1 matched their
recorded sums; no sum of 1.2 had been recorded, and run 21 gives them. Run 23 rebuilt release 1.4's
layouts of both designs at f5637e2 (``make``), and both matched the final DEFs given above.

Open items
----------

The open items are those of the README's release section.
