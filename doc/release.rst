Release 1.0
===========

Release 1.0 of Childers-SDM is commit 630a855 of the ``main`` branch. It is the flat hard macro
``sdm`` on ASAP7 at 1.125 GHz, with two engines and ten fakeregfile_128x64 SRAMs, and the views
that the DSP's top level needs to place it. It was built from a fresh clone with an empty build
folder and signed off in that build (``runs/10-release.rst``).

Contents
--------

.. table:: Release contents

   ============================ ==============================================================
   item                         where
   ============================ ==============================================================
   RTL, frozen at 80d9e07       ``rtl/``, with the SRAM and kit-cell models in ``models/``
   specification and interface  ``doc/specification.rst``, ``doc/interface.rst``
   reference model and cases    ``model/``, ``tests/cases/``
   testbench and checks         ``tb/``, ``tests/faults/``
   constraints                  ``constraints/`` (functional and scan shift modes)
   layout flow and settings     ``flow/``, ``scripts/``, ``Makefile``
   hand-off views               ``build/sdm/handoff/`` after ``make handoff``: GDS, LEF,
                                netlist, SDC for each mode, Liberty and SPEF at SS, TT and FF
   integration notes            ``doc/integration.rst``
   sign-off configuration       ``signoff/``, with the locked limits and the open items
   run records                  ``runs/``
   ============================ ==============================================================

The views are built, not committed. ``make handoff`` writes them from the routed database and
checks them, and they are equal from build to build at the same thread count.

Sign-off
--------

``make signoff`` ran sign-off and every project check, and ended SIGNOFF PASS with 29 checks
passed. ``signoff run signoff/sdm.toml --release`` then ended SIGNOFF PASS with 30 checks passed
and nothing open (frozen, antenna, rebuilt and levels are not applicable). The main figures
are in the README's targets table and in ``runs/signoff.csv``.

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
    signoff run signoff/sdm.toml --release

The first command took 41 minutes on 15 cores and the second 17, and together they rebuild every
result from the committed files. Use the default of eight threads: the layout repeats exactly at a fixed thread
count, and another count gives a slightly different layout.

Open items
----------

``signoff/pending`` is empty. These points stay open, none of them a failed check:

* The proof of the placed netlist takes each register copy to power up equal to its source.
  That rests on an argument in ``doc/verification.rst``, because proofs from any power-up state
  through the reset did not decide.
* Sign-off's mutant check still counts one survivor, engine 1's backward clock-gate enable stuck
  at 1 (29 of 30 caught). The clock-gate check of ``make sim-gates`` kills it, but it probes the
  gated clocks inside the design, which sign-off's bench may not do.
* The timing views turn the asynchronous bound on ``rst_n`` into a setup arc that is about one
  clock tree delay too loose (285 ps at SS), and their output arcs leave out the 5% derate that
  their input checks include. ``doc/integration.rst`` tells the integrator how to handle both.
* The macro has 79,177 synthesized cells against the requirements' estimate of about 50,000,
  mostly in the posterior (run 1).
* Sign-off's DRC ran on 59 of the die's 294 windows, as it draws them, and took the SRAMs as
  their LEF pins.
* Abutment of copies, the top's DRC and antenna checks, flat timing across copies and the drop in
  the top's own grid were not checked, because the macro has not been placed in a DSP top here.
