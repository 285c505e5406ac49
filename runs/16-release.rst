Run 16: release build of 1.2
============================

Both designs were built in fresh clones with ``build/`` linked to empty folders, at eight threads.
The sequence did not run as planned, and this record says what ran.

.. table:: Commands

   ====================================================== ========= ======== ===========================
   command                                                commit    time     verdict
   ====================================================== ========= ======== ===========================
   ``make signoff SIGNOFF_FLAGS=--record`` (sdm)          4aee6e7   stopped  layout and views built; the
                                                                             sign-off run was stopped
                                                                             when the faults' settings
                                                                             changed
   ``make -k checks`` (sdm)                               4aee6e7   162 s    every project check passed
   ``signoff run signoff/sdm.toml -j 4 --record``         8576823   4,242 s  SIGNOFF FAIL, 28 passed,
                                                                             failed: goals
   ``make signoff DESIGN=sdm_compact ...``                4aee6e7   stopped  floorplan check failed
                                                                             (east registers 11 µm from
                                                                             their pins)
   ``make layout handoff DESIGN=sdm_compact``             7d7c111   817 s    built
   ``signoff run signoff/sdm_compact.toml -j 4 --record`` 7d7c111   4,650 s  SIGNOFF FAIL, 28 passed,
                                                                             failed: goals
   ``make -k checks DESIGN=sdm_compact``                  7d7c111            every project check passed
   ====================================================== ========= ======== ===========================

Between 4aee6e7 and 8576823 only the fault settings and their notes changed, which are no input of
the layout, and between 8576823 and 7d7c111 only the derivative's settings. The layout of ``sdm``
therefore stands for every commit from 5ac9373 on, and that of ``sdm_compact`` for 7d7c111 on.

The only failed item of both runs is the logic power goal:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail logic_power_mw: 49.958 (at most 49.8)
   PASS  faults       13 of 13 items passed, 394 s

   FAIL  goals        5 of 6 items passed, 0 s
           fail logic_power_mw: 49.514 (at most 49.5)
   PASS  faults       13 of 13 items passed, 310 s

.. table:: Power on the workload (mW, sign-off's power check)

   ================== ========= ========= ========= =========
   figure             sdm 1.1   sdm 1.2   compact   compact
                                          1.1       1.2
   ================== ========= ========= ========= =========
   total              150.67    142.06    150.3     141.69
   SRAMs              92.08     92.10     92.1      92.17
   logic              58.59     49.96     58.2      49.51
   registers          30.66     23.43     30.6      23.37
   combinational      18.54     18.33     18.3      18.34
   clock tree         9.39      8.20      9.2       7.80
   ================== ========= ========= ========= =========

The release layouts' clock trees drew 0.75 and 0.5 mW more than the trial layouts p5 and p5c of
run 15, which met both goals: the tree builder made 1,051 clock buffers in ten levels where p5 had
758 in nine, at the skew limit of 30 ps, whose reserve (46 ps) it reports as taking up the limit.
That is why the goals are listed in ``signoff/pending`` and ``--release`` was not run.
``runs/power_report.rpt`` and ``runs/power_report_compact.rpt`` give the release layouts' power by
group and unit (50.70 and 50.25 mW of logic by the project's report, about 1.5% above sign-off's).

Other figures are in the README's table. The project's clock report gives the port registers at
8.2 ps (``sdm``) and 22.2 ps (``sdm_compact``, a ring entry at the end of a scan chain) from the
mean arrival, and sign-off's port skew 20 and 50 ps. Both designs' proofs of the placed netlist
against the synthesized one ended equivalent, and the view comparison found no arc more than
0.01 ps more optimistic than the layout.

CI (``.ci/run`` on a clean clone of 4dad5cd, empty home folder) passed in 536 s, all four parts
side by side. A CI run on 8576823 was spoilt by leftover processes of an earlier, stopped CI run
in the same folder, which wrote into the new clone's build folder; the function and derivative
parts passed there (608 and 715 s).

Not run: ``--release`` for either design, the IR check at the 15 shifted bump offsets, and the
stage and clone reports of ``runs/`` for the new layouts (``make runs-reports``), which still show
release 1.1.
