Releases
========

Release 1.4 of Childers-SDM is commit 1f85517 of the ``main`` branch, built at 5f59343 and signed
off on both designs (section Sign-off). It changes the function at the ports in two ways, at the
request of the DSP's owner (specification, section Configuration):

* a configuration packet whose energy table does not rise strictly from zero
  (0 < E_1 < E_2 < E_3) is rejected like every other bad packet;
* ``out_cfg_err`` holds from a rejected packet until the next accepted packet or a reset, in
  place of a one-cycle pulse for each rejected packet.

Ports, pin map, clock, modes, constraints, the defaults, the strobe rules, the latency and both
outlines are those of release 1.3. The RTL, the model and the bench cases change. Both layouts
are release 1.3's, changed in metal alone on its spare cells (``doc/change.rst``): every cell keeps
its master, place and orientation, and M1 to M5 with the vias V1 to V4 change, nine masks. The
layouts of release 1.3 are rebuilt from b0af846 by ``make`` and must match its final DEF exactly:

.. table:: Final DEF of release 1.3, rebuilt at eight threads

   ================ ==================================
   design           md5 of ``9_final.def``
   ================ ==================================
   ``sdm``          20dc8990c8ac9275c33fc5855d2d1027
   ``sdm_compact``  80750b1df693be7150d6c45506288cf3
   ================ ==================================

``flow/release_1.3.md5`` holds the same sums, and the build of the change stops on a difference.
The change itself gives these final DEFs at eight threads, in the release build of run 22 and
in the earlier builds of runs 20 and 21:

.. table:: Final DEF of release 1.4, built at eight threads

   ================ ==================================
   design           md5 of ``9_final.def``
   ================ ==================================
   ``sdm``          f610d5527871cad1984562bc9bec986e
   ``sdm_compact``  fd694033a48d7d4ea8e45c181fce2042
   ================ ==================================

.. table:: Releases

   ======== ======== ================================================================
   release  commit   designs
   ======== ======== ================================================================
   1.0      630a855  ``sdm``
   1.1      b913e30  ``sdm`` (the layout of 1.0) and ``sdm_compact``
   1.2      51da456  ``sdm`` and ``sdm_compact``, new RTL, same outlines
   1.3      b0af846  ``sdm`` and ``sdm_compact`` with spare cells, same RTL and outlines
   1.4      1f85517  ``sdm`` and ``sdm_compact``, new RTL, 1.3's layouts changed in metal
   ======== ======== ================================================================

Contents
--------

.. table:: Release contents

   ============================ ==============================================================
   item                         where
   ============================ ==============================================================
   RTL, changed for 1.4         ``rtl/``, with the SRAM and kit-cell models in ``models/``
   specification and interface  ``doc/specification.rst``, ``doc/interface.rst``
   reference model and cases    ``model/``, ``tests/cases/``
   testbench and checks         ``tb/``, ``tests/faults/``
   constraints                  ``constraints/`` (functional and scan shift modes)
   layout flow and settings     ``flow/``, ``scripts/``, ``Makefile``; the change in
                                ``flow/change*.tcl``, release 1.3's checksums in
                                ``flow/release_1.3.md5``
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

For each design of release 1.4, ``make signoff`` (with ``SIGNOFF_FLAGS=--record`` and
``SIGNOFF_JOBS=8``) rebuilt release 1.3 from b0af846 in one fresh clone of 5f59343 with an empty
build folder, applied the change, judged the layout by
``signoff run signoff/NAME.toml -j 8 --record`` and ran ``make -k checks``. Both designs ended
SIGNOFF PASS with 30 checks passed and every project check passed, and ``antenna``, ``rebuilt``,
``levels`` and ``record`` were not applicable. ``signoff run signoff/NAME.toml -j 8 --release``
then passed on both at 1f85517 with 31 checks passed, the lock and the record check among them
(``runs/22-release.rst``). The commits between 5f59343 and 1f85517 change documents only, so the
layouts built at 5f59343 are those of the release commit. The ``frozen`` check passed with no cell added, removed, resized or moved and 49
nets routed again on each design, and the equivalence checks proved both changed layouts against
the synthesis of the changed RTL. The figures are in the README's targets table and in
``runs/signoff.csv``.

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

Each ``make signoff`` of release 1.4 first rebuilds release 1.3's layout of the design from
b0af846 (``make base``, about ten minutes at eight threads), stops unless its final DEF matches
the checksum above, and then applies the change. The run times are in ``runs/22-release.rst``, and
together the commands rebuild every result from the committed files. To rebuild an earlier
release, check out its commit (630a855 for 1.0, b913e30 for 1.1, 51da456 for 1.2, b0af846 for 1.3)
in a clone of its own, link its ``build/`` to an empty folder and run the same commands there;
release 1.0 has no ``DESIGN=sdm_compact``. Use the default of eight threads: the layout repeats
exactly at a fixed thread count, and another count gives a slightly different layout. Run 21
rebuilt the layouts of releases 1.0, 1.1 and 1.2 this way (``make finish``), and those of 1.0 and
1.1 matched their recorded sums; no sum of 1.2 had been recorded, and run 21 gives them.

Open items
----------

The open items are those of the README's release section.
