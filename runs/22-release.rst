Run 22: release 1.4 signed off
==============================

The locked clock-gate check now accepts a configuration packet only with a rising energy table.
This run took it into the project, emptied the open items, rebuilt both designs of release 1.4
from one fresh clone and passed sign-off and the release bars on both. It also counted survivor
19's validity patterns with a script and shared the register lookup of the change stage and the
change-paths check.

The lock
--------

``rsync -rl --exclude pending`` of the lock changed one file, ``tb/sdm_gate_check.sv``, in lines
111 to 113 (39edc66)::

   -               && in_llr[41:34] == 8'hC3 && in_llr[33:19] == 15'd0 && in_llr[18:14] != 5'd0;
   +               && in_llr[41:34] == 8'hC3 && in_llr[33:19] == 15'd0 && in_llr[18:14] != 5'd0
   +               && in_llr[2:0] != 3'd0 && in_llr[5:3] > in_llr[2:0] && in_llr[8:6] > in_llr[5:3];

Both rows of ``signoff/pending`` were dropped, and the file is empty. ``make sim-gates`` then
passed all 12 runs for each design (30 s each, eight threads, build folder of the main checkout).

.. table:: Sign-off's faults check alone, ``--only faults -j 4``, each with its own ``--out``

   ============== ============================================== ========= =========================
   design         build folder                                   time      verdict
   ============== ============================================== ========= =========================
   ``sdm``        main checkout, final DEF f610d552…             695 s     PASS, 20 of 20
   sdm_compact    main checkout, final DEF fd694033…             552 s     ERROR, 17 of 20
   sdm_compact    run 21's clone, tree at 5f59343, build of      548 s     PASS, 20 of 20
                  71a0cf9, final DEF fd694033…
   ============== ============================================== ========= =========================

The derivative's folder in the main checkout held a final DEF copied from the release build but
a routed netlist and hand-off views of an earlier build (written at 00:36 and 23:29, the DEF at
04:18). The clean halves of ``clone_input_moved``, ``dropped_hold_arc`` and
``shortened_output_arc`` therefore failed there: the layout proof found ``spare_15_mux_0/A2`` on
another reset copy than the change table, and the view comparison found the ``out_cfg_err`` early
arcs up to 4.40 ps more optimistic than the layout. In run 21's clone, whose folder is one build,
all 20 items passed, and so did every fault in both designs' whole runs below.

Survivor 19
-----------

``model/survivor_19.py`` lists every alpha validity pattern that the forward recursion gives with a
rising table (35 tables, bounds 0 to 31, steps 0 to 31) and follows, for each valid state, the
state whose metric its turn is compared with through the posterior's fill, with and without the
mutant (state 7's validity held at 1 in one OR input of the first fill step)::

   survivor_19: 641 distinct validity patterns
   survivor_19: 0 patterns where the fill misses the nearest valid state below
   survivor_19: 0 patterns where the mutant changes a turn's source
   survivor_19: PASS, no validity pattern exposes the mutant

With every table of three 3-bit energies let in (``--let-in-non-rising``), 35 of 997 patterns
change a source, a draw of metrics changes the chosen metric on each, and the script ends with
exit 1, for example::

   mutant seen: table (0, 0, 4), bound 8, step 2; valid states 0 4 8
     state 8 compares with state 6 instead of 4

So the claim of run 20 holds, and the enumeration is seen to fail. ``--pins`` holds each of the
fill's 210 pins at 0 and at 1, one hold at a time. 151 of the 420 holds (on 112 pins) change no
compared state on rising tables, 71 of them (on 67 pins) only because tables must rise
(``doc/integration.rst``, section "Logic for the next re-spin"). ``runs/survivor_19.rpt`` and ``runs/survivor_19_non_rising.rpt`` hold both outputs, and
``make ci-model`` writes them again, compares them and expects exit 1 from the second.

Register lookup
---------------

``flow/change.tcl`` and ``scripts/change_paths.tcl`` now find registers by name through one proc,
``named_registers`` in ``flow/cells.tcl`` (c83773d). Both forms returned the same registers for
every pattern that the change uses on the release database of ``sdm``, and ``make change-paths``
wrote the same paths and slacks as run 21 but one, 0.01 ps apart, because it extracted its own
wires (the main checkout's hand-off parasitics were older than its database). The rebuilds below
give the final DEFs of run 21.

Release build
-------------

.. table:: ``make signoff`` in one fresh clone of 5f59343, eight threads

   ============== ======== ====================================== ==================================
   design         time     verdict                                final DEF
   ============== ======== ====================================== ==================================
   sdm_compact    3,931 s  SIGNOFF PASS, 30 passed, exit 0        fd694033a48d7d4ea8e45c181fce2042
   ``sdm``        4,535 s  SIGNOFF PASS, 30 passed, exit 0        f610d5527871cad1984562bc9bec986e
   ============== ======== ====================================== ==================================

Both ``make signoff`` commands ran with ``SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in one fresh
clone of 5f59343 with ``build/`` linked to an empty folder, the derivative first. Each rebuilt
release 1.3 from b0af846 and matched its checksum (``sdm`` 20dc8990…, derivative 80750b1d…),
applied the change, ran sign-off and ``make -k checks``. The second build began when the first
had ended, because the machine takes one whole sign-off run at a time (48 GB, about 22 GB in use
during one run here), so the two designs did not run side by side. Both final DEFs equal those of
runs 20 and 21. Every sign-off check passed, ``lock`` (the locked files compared), ``frozen`` (16
of 16), ``equiv``, ``rtl`` and ``faults`` (20 of 20) among them, and ``antenna``, ``rebuilt``,
``levels`` and ``record`` (rows written, not compared) were not applicable. The recorded rows equal the committed ones, so
``runs/signoff.csv`` did not change. Every project check of ``make -k checks`` passed on both
designs, ``make sim-gates`` with all 12 runs among them. ``runs/signoff_22_excerpt.txt`` holds
the check lines and verdicts.

The documents of the findings were committed as 1f85517 (the recorded rows needed no commit),
the clone was brought to it with its tree clean, and the release bars ran there, one design after
the other, each with its own ``--out``:

.. table:: ``signoff run signoff/NAME.toml -j 8 --release`` at 1f85517

   ============== ======== =====================================================================
   design         time     verdict
   ============== ======== =====================================================================
   sdm_compact    2,855 s  SIGNOFF PASS, 31 passed (lock compared, record 23 of 23)
   ``sdm``        2,870 s  SIGNOFF PASS, 31 passed (lock compared, record 23 of 23)
   ============== ======== =====================================================================

Between 5f59343 and 1f85517 only ``README.rst``, ``doc/integration.rst`` and
``doc/verification.rst`` changed, none of them an input of the layouts, so the layouts built at
5f59343 are those of the release commit. ``antenna``, ``rebuilt`` and ``levels`` were not
applicable.

Figures
-------

.. table:: Figures of the release layouts (sign-off unless said)

   ================================ ============================== ==============================
   figure                           ``sdm``                        ``sdm_compact``
   ================================ ============================== ==============================
   setup slack, functional mode     +0.028 ns SS, +0.147 TT,       +0.024 ns SS, +0.148 TT,
                                    +0.181 FF                      +0.180 FF
   hold slack                       +0.024 ns SS, +0.007 FF        +0.023 ns SS, +0.007 FF
   scan shift setup                 +2.58 ns SS                    +2.56 ns SS
   logic power on the workload      49.15 mW (goal 49.8)           48.65 mW (goal 49.5)
   power on the workload            141.25 mW, 92.10 in SRAMs      140.83 mW, 92.18 in SRAMs
   cells                            80,115 synthesized, 88,468     80,115 synthesized, 88,018
                                    placed                         placed
   cell area                        13,049.7 µm²                   12,989.2 µm²
   change (``frozen``)              0 added, removed, resized or   0 added, removed, resized or
                                    moved, 49 nets rerouted        moved, 49 nets rerouted
   static drop, own alignment       1.28% VDD, 1.08% VSS           1.26% VDD, 1.11% VSS
   clock-pin slew at typical        38.4 ps (limit 60)             38.2 ps (limit 60)
   port registers, project's clock  10.4 ps late, SS               11.3 ps late, SS
   report
   registers over 32 loads          129 cloned                     129 cloned
   worst stage over its median      57.3 ps                        54.9 ps
   timing views against the layout  least margin −0.10 ps          least margin −0.09 ps
   coverage, mutants                lines 99.5%, branches 97.5%,   lines 99.5%, branches 97.5%,
                                    27 of 30 and 20 of 20          27 of 30 and 20 of 20
   DRC, router                      0, 0                           0, 0
   ================================ ============================== ==============================

Every figure equals run 21's, as the final DEFs do. The stage reports and the change-path reports
of this build equal the committed ``runs/stage_report*.rpt`` and ``runs/change_paths*.rpt`` line
for line, apart from the stage reports' header.

CI
--

``.ci/run`` on a clean clone of 25ba891 with an empty HOME passed in 569 s ("ci: every check
passed"): the function checks in 516 s, the model checks with survivor 19's enumeration in 54 s,
and the flows of both outlines through placement in 528 s and 508 s. An earlier start with the
whole environment cleared (``env -i``) failed in synthesis, which reads the kit's place from
``FLOW_HOME`` as the README asks, and was stopped. A second run on a clean clone of c91ad78, which
adds the pin counts to survivor 19's report, passed in 561 s (model checks 45 s, function checks
467 s, flows 528 s and 511 s). The commits after it change documents only.

Unchecked or open
-----------------

* Antenna rules are not checked: sign-off has none for the kit (``antenna`` not applicable).
* Sign-off's mutant check counts three survivors (10, 11 and 19). Survivors 10 and 11 are caught
  by project checks that run beside the bench, and survivor 19 cannot be killed by any input
  (above).
* The static drop at the 16 bump offsets was not run again: run 21 measured it on layouts with the
  same final DEFs.
* Releases 1.0 to 1.2 were rebuilt through the layout only in run 21; their sign-off was not run
  again.
* Each fill pin of the enumeration was held alone. Removing several at a re-spin needs the
  enumeration with all of them held.
