Run 23: reset flops kept single, release 1.5 built from the RTL and signed off
==============================================================================

Release 1.4's layouts held two copies of the reset's first assertion stage
(``u_sync.reset_retimed``) and forty of the second (``u_sync.rst``), because register cloning
exempted only the cell type of the asynchronous-clear flops. This run added a check that fails on
such copies, saw it fail on both layouts of release 1.4, kept the flops single in the flow, built
both layouts from the RTL and signed them off as release 1.5.

Release 1.4's layouts
---------------------

Both layouts of release 1.4 were rebuilt with ``make`` (which then rebuilt release 1.3 from
b0af846 and applied the change) in a clone of f5637e2, at eight threads, and both final DEFs
matched the release: ``sdm`` f610d5527871cad1984562bc9bec986e and ``sdm_compact``
fd694033a48d7d4ea8e45c181fce2042. ``make clone-check`` of 83121c9 (``BUILD_DIR`` pointed at that
build) failed on both with exit 2; ``sdm`` printed::

   check_clones: 1 of u_sync.u_sync_0 (asynchronous-clear synchronizer flop)
   check_clones: 1 of u_sync.u_sync_1 (asynchronous-clear synchronizer flop)
   check_clones: 2 of u_sync.reset_retimed$_DFF_P_ (first assertion stage, samples the asynchronous reset)
   check_clones: 40 of u_sync.rst$_DFF_P_ (second assertion stage, samples the first stage)
   FAIL the clone list does not name u_sync.u_sync_0 as kept single
   FAIL the clone list does not name u_sync.u_sync_1 as kept single
   FAIL u_sync.reset_retimed$_DFF_P_ has 2 instances, and a flop that can sample an unsettled level is never copied (first assertion stage, samples the asynchronous reset)
   FAIL the clone list does not name u_sync.reset_retimed$_DFF_P_ as kept single
   FAIL u_sync.rst$_DFF_P_ has 40 instances, and a flop that can sample an unsettled level is never copied (second assertion stage, samples the first stage)
   FAIL the clone list does not name u_sync.rst$_DFF_P_ as kept single
   check_clones: 14272 registers, 129 cloned, 4 synchronizer flops, at most 31 loads, limit 32
   CHECK_CLONES FAIL

The derivative printed the same lines with 14,262 registers. Each ``reset_retimed`` copy had its D
on ``reset_sync`` and about 20 ``rst`` copies behind it, one half of the die each, so a fall of
``rst_n`` within the copies' capture windows could put the two halves into reset one edge apart.
No simulation shows this: the copies compute the same function, and every simulation here is
zero-delay.

The mend
--------

Register cloning (``flow/clone.tcl``, 83121c9) now keeps single the asynchronous-clear flops of
``clone(async_cells)`` and the ``clone(sync_stages)`` = 2 stages of registers behind them, found
by the D inputs that the stage before drives through buffers and inverters. ``rst`` drives its
1,181 loads through the buffer tree that repair builds. The clone list names the four flops with
their loads and reason, and ``scripts/clone_slack.tcl`` adds the routed slack through each
(``runs/clones.rpt``): +87.0 ps through ``rst`` in ``sdm`` and +85.8 ps in the derivative, against
+79.7 and +57.1 ps through the 40 copies of release 1.4. Scan chains end on ``rst`` or on a
candidate-valid bit of a forward or backward unit. The layouts are built from the RTL;
release 1.4's change scripts stay in the tree for 1f85517.

The fault ``sync_stage_copied`` copies the first stage beside it and moves the second stage's D
onto the copy. Planted by hand on the new ``sdm`` layout (a folder of links, as
``tests/faults/README.rst`` shows), ``make clone-check`` failed with "has 2 instances"; the clean
layout passed.

Layout
------

At eight threads, the layout's own timer at ``9_final``:

.. table:: Layout figures at the end of the flow (flow's timer)

   ============== ============ ============ ============ ============
   design         setup SS     hold FF      cells        SLVT
   ============== ============ ============ ============ ============
   ``sdm``        +30.0 ps     +7.4 ps      89,517       5.4%
   sdm_compact    +27.3 ps     +8.1 ps      89,221       4.0%
   ============== ============ ============ ============ ============

Release build
-------------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of debeca3
with ``build/`` linked to an empty folder, and ``make synth layout handoff DESIGN=sdm_compact``
in the same clone beside it (385 s). The final DEFs:

.. table:: Final DEFs of release 1.5

   ============== ==================================
   design         md5 of ``9_final.def``
   ============== ==================================
   ``sdm``        0a138ea5f684d8a818a45c36a7c3755c
   sdm_compact    eefff69d58c0c7693939065edaae901a
   ============== ==================================

The main checkout's own builds and a third clone gave the same sums. The sign-off run of that
``make signoff`` ended SIGNOFF FAIL for ``sdm`` (28 passed, 2,979 s with the checks): the fault
``clone_input_moved`` still planted into ``9_final.v``, the netlist of the change flow, so its
clean half could not find ``4_place.v`` in sign-off's copy. bf86ad3 restored release 1.3's entry
(plant into ``4_place.v`` and copy it), and sign-off ran again on the same build in the same
clone, brought to bf86ad3 (only ``signoff/sdm_common.toml`` changed):

.. table:: ``signoff run signoff/NAME.toml -j 8 --record`` at bf86ad3 on the build of debeca3

   ============== ======== ===========================================================
   design         time     verdict
   ============== ======== ===========================================================
   ``sdm``        2,466 s  SIGNOFF PASS, 29 passed (faults 19 of 19)
   sdm_compact    2,616 s  SIGNOFF PASS, 29 passed (faults 19 of 19)
   ============== ======== ===========================================================

``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``record`` (rows written, not compared)
were not applicable. ``make -k checks`` passed every project check on ``sdm`` (in the
``make signoff`` run) and on the derivative (``make -k checks DESIGN=sdm_compact`` after its
sign-off run). ``runs/signoff_23_excerpt.txt`` holds the check lines.

The records and documents were committed as 28fef31, the clone was brought to it with its tree
clean, and the release bars ran there on the same builds, one design after the other, each with its
own ``--out``:

.. table:: ``signoff run signoff/NAME.toml -j 8 --release`` at 28fef31

   ============== ======== =====================================================================
   design         time     verdict
   ============== ======== =====================================================================
   ``sdm``        2,555 s  SIGNOFF PASS, 30 passed (lock 3 of 3, record 23 of 23, faults 19 of
                           19)
   sdm_compact    2,862 s  SIGNOFF PASS, 30 passed (lock 2 of 2, record 23 of 23, faults 19 of
                           19)
   ============== ======== =====================================================================

Between debeca3 and 28fef31 no input of the layouts changed, so the layouts built at debeca3 are
those of the release commit. ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` were not
applicable.

Figures
-------

.. table:: Figures of the release 1.5 layouts (sign-off unless said), release 1.4's (run 22) in brackets

   ================================ ============================== ==============================
   figure                           ``sdm``                        ``sdm_compact``
   ================================ ============================== ==============================
   setup slack, functional mode     +0.043 ns SS (+0.028), +0.157  +0.035 ns SS (+0.024), +0.153
                                    TT, +0.186 FF                  TT, +0.183 FF
   hold slack                       +0.022 ns SS, +0.007 FF        +0.021 ns SS, +0.008 FF
                                    (+0.024, +0.007)               (+0.023, +0.007)
   scan shift setup                 +2.60 ns SS (+2.58)            +2.58 ns SS (+2.56)
   logic power on the workload      49.09 mW (49.15), goal 49.8    48.98 mW (48.65), goal 49.5
   power on the workload            141.23 mW (141.25), 92.14 in   141.17 mW (140.83), 92.19 in
                                    SRAMs                          SRAMs
   cells                            80,115 synthesized, 89,517     80,115 synthesized, 89,221
                                    placed (88,468)                placed (88,018)
   cell area                        13,072.2 µm² (13,049.7)        13,046.1 µm² (12,989.2)
   timed endpoints                  72,608 (72,818)                72,608 (72,818)
   static drop, own alignment       1.28% VDD, 1.08% VSS (1.28%,   1.26% VDD, 1.12% VSS (1.26%,
                                    1.08%)                         1.11%)
   clock-pin slew at typical        34.7 ps (38.4)                 33.3 ps (38.2)
   port skew, sign-off (func, SS)   15.8 ps (9.8), limit 44.4      11.1 ps (16.7), limit 44.4
   port registers, project's clock  20.6 ps late, SS (10.4)        12.0 ps late, SS (11.3)
   report
   registers over 32 loads          128 cloned, 4 kept single (129 128 cloned, 4 kept single (129
                                    cloned)                        cloned)
   worst stage over its median      53.8 ps (57.3)                 67.2 ps (54.9)
   SLVT share, make vt-mix          5.42% (2.00%)                  4.04% (1.96%)
   timing views against the layout  least margin −0.13 ps (−0.10)  least margin −0.16 ps (−0.09)
   coverage, mutants                lines 99.5%, branches 97.5%,   lines 99.5%, branches 97.5%,
                                    27 of 30 and 20 of 20 (same)   27 of 30 and 20 of 20 (same)
   DRC, router                      0, 0                           0, 0
   ================================ ============================== ==============================

The SLVT share rose from 2.0% and 1.96% to 5.42% and 4.04% (limit 25%). In ``sdm`` the port
registers' late arrivals spread further than in release 1.4 (20.6 ps by the project's clock report,
within the 30 ps limit and the 25 ps aim, and 15.8 ps by sign-off's port skew).

Static drop at bump offsets
---------------------------

``signoff run signoff/NAME.toml --only power,ir -D bumps=OFFSET -j 2`` ran on the main checkout's
build of each design (same final DEFs) at the offsets below: the row dy = 25 µm, where both designs
had their worst drop in release 1.4, and ``sdm``'s worst VSS offset (25, 37.5) of release 1.4. The
other offsets were not run for release 1.5. The bump files are those of release 1.4: ``make bumps``
wrote them again unchanged.

.. table:: Worst static drop of each rail, % of 0.7 V (limit 3%), release 1.4's (runs 20 and 21) in brackets

   =============== ======================== ========================
   offset (dx, dy) ``sdm`` VDD, VSS         sdm_compact VDD, VSS
   =============== ======================== ========================
   (0, 25)         1.63, 1.27 (1.64, 1.26)  1.91, 1.92 (1.87, 1.92)
   (12.5, 25)      1.63, 1.27 (1.63, 1.26)  1.90, 1.91 (1.90, 1.91)
   (25, 25)        1.60, 1.27 (1.60, 1.27)  1.88, 1.87 (1.88, 1.87)
   (37.5, 25)      1.57, 1.27 (1.57, 1.27)  1.90, 1.86 (1.91, 1.87)
   (25, 37.5)      1.38, 1.31 (1.31, 1.31)  not run
   =============== ======================== ========================

Each run took 1,061 to 1,661 s at two jobs, three side by side. ``runs/ir_offsets_23.rpt`` and
``runs/ir_offsets_compact_23.rpt`` hold the output of ``scripts/ir_offsets.py``.

CI
--

``.ci/run`` on a clean clone of 28fef31 with an empty HOME passed in 941 s ("ci: every check
passed"): model checks 90 s, function checks 665 s, the flows of both outlines through placement
852 s and 844 s. It ran beside the release run of ``sdm``, which slowed it.

Unchecked or open
-----------------

* Antenna rules are not checked: sign-off has none for the kit.
* Sign-off's mutant check counts three survivors (10, 11 and 19), as in release 1.4.
* The static drop was run at 5 of the 16 bump offsets of ``sdm`` and 4 of the derivative's.
* The check finds the synchronizer's stages by structure from the settings' cell type and depth
  (two stages). It does not prove that no other flop of the design samples an asynchronous
  level; the only asynchronous input is ``rst_n``, which sign-off's crossings check traces.
