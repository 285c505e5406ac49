Run 17: release 1.2, both designs signed off
=============================================

Run 16 left both designs of release 1.2 short of their logic power goals, 49.96 mW against 49.8
(``sdm``) and 49.51 mW against 49.5 (``sdm_compact``), with the clock tree as the part that varied
between layouts. This run bounds the tree, rebuilds both designs from fresh clones with ``build/``
linked to empty folders at eight threads, records both designs' rows and runs the release bars.

Clock tree
----------

The tree builder ran with a skew limit of 30 ps. It reports that it keeps 46 ps back for what
cells, legalizing and routing may add to a tree with skew on purpose, which took up the whole
limit (CTS-0911), and its trees varied between layouts of the same netlist (758 to 1,051 buffers,
7.45 to 8.20 mW in runs 15 and 16). Its leaves aimed at the libraries' own slew of 32.6 ps at SS.
Trial trees were built on the placed databases (``4_place.odb``) of ``sdm`` at 9983ff9 and of the
derivative at c001f9b (the tree settings are no input of placement), with the flow's tree options
and one change each, and timed at SS with estimated wires and default
activity (``report_power``, clock and register groups only; the figures are for ranking, not the
workload's power):

.. table:: Trial trees on the placed databases (SS, default activity)

   ============ ==================== ========= ======== ======== ========= ========= ============
   design       options              buffers   leaves   skew     slew at   clock     registers
                                                        (ps)     register  tree (mW) (mW)
   ============ ==================== ========= ======== ======== ========= ========= ============
   ``sdm``      skew 30 (as before)  943       794      19.5     32.8      8.57      46.3
   ``sdm``      skew 56 (or 80)      753       664      21.1     39.4      7.66      46.3
   compact      skew 56              871       783      22.0     33.9      7.97      46.1
   compact      skew 56, slew 45     675       606      15.7     44.4      7.21      46.2
   compact      skew 56, slew 55     508       467      23.4     54.7      6.53      46.4
   ============ ==================== ========= ======== ======== ========= ========= ============

At 56 ps the builder finds nothing to gain by skew on purpose and builds a balanced tree. That
alone took ``sdm``'s tree from 943 to 753 buffers, but the derivative's tree stayed at 871 buffers
and its layout came out as in run 16: rebuilt at c001f9b, sign-off's power check gave the same
49.514 mW (``signoff run signoff/sdm_compact.toml --only power,goals``). A slower leaf lets each
leaf drive more registers: the clock tree falls by 0.76 and 1.44 mW at 45 and 55 ps, and the
registers' clock pins draw 0.1 and 0.3 mW more. Sign-off's limit on clock-pin slew is 60 ps at
typical, where run 16's trees measured about three quarters of their aim at SS (24.4 ps for
32.6), so the flow aims at 50 ps (commit 5655e36).

Commands
--------

.. table:: Commands of the release build

   =============================================================== ======== ========= ================================
   command                                                         commit   time      verdict
   =============================================================== ======== ========= ================================
   ``make layout handoff`` (``sdm``, fresh clone, empty build)     5655e36  529 s     HANDOFF PASS
   ``make layout handoff DESIGN=sdm_compact`` (fresh clone)        5655e36  555 s     HANDOFF PASS
   ``signoff run signoff/sdm.toml --only power,goals -j 4``        5655e36  877 s     power 49.175 mW (goal 49.8)
   ``signoff run signoff/sdm_compact.toml --only power,goals``     5655e36  854 s     power 48.587 mW (goal 49.5)
   ``signoff run signoff/sdm.toml -j 8 --record``                  2c01240  2,635 s   SIGNOFF PASS, 29 passed
   ``make -k checks`` (``sdm``)                                    2c01240  188 s     every project check passed
   ``signoff run signoff/sdm_compact.toml -j 8 --record``          2c01240  2,431 s   SIGNOFF PASS, 29 passed
   ``make -k checks DESIGN=sdm_compact``                           2c01240  156 s     every project check passed
   ``signoff run signoff/sdm.toml -j 8 --release``                 51da456  2,921 s   SIGNOFF PASS, 30 passed
   ``signoff run signoff/sdm_compact.toml -j 8 --release``         51da456  2,561 s   SIGNOFF PASS, 30 passed
   =============================================================== ======== ========= ================================

Between 5655e36 and 2c01240 only ``signoff/pending`` changed, and 51da456 adds the recorded rows and
the reports under ``runs/``; none of these is an input of the layouts, so the layouts built at
5655e36 are those of 2c01240 and every later commit that leaves the flow, the RTL and the
constraints alone. Both release runs passed every check, their record check among them (23 of 23
figures within 2% of ``runs/signoff.csv``). The two ``--only`` runs were the first judgement of the
layouts and are not sign-off runs. ``make signoff`` runs the same layout and handoff targets after
emptying the build folder, then the sign-off run and ``make -k checks``; here those steps ran one by
one, so that the power could be judged before the whole runs. ``make power-report``, ``make
runs-reports``, ``make runs-picture`` and ``make floorplan-picture`` (each with
``DESIGN=sdm_compact`` too) wrote the reports and pictures under ``runs/`` and ``doc/`` from the
same layouts.

Power
-----

.. table:: Power on the workload (mW, sign-off's power check)

   ================== ========= ========= ========= =========
   figure             sdm 1.1   sdm 1.2   compact   compact
                                          1.1       1.2
   ================== ========= ========= ========= =========
   total              150.67    141.28    150.3     140.77
   SRAMs              92.08     92.11     92.1      92.18
   logic              58.59     49.17     58.2      48.59
   registers          30.66     23.73     30.6      23.57
   combinational      18.54     18.42     18.3      18.32
   clock tree         9.39      7.03      9.2       6.69
   ================== ========= ========= ========= =========

The logic power is 16.1% and 16.5% below release 1.1's, 9.41 and 9.61 mW less a copy, 1,205 and
1,230 mW for the DSP's 128 copies. Against run 16 the clock trees draw 1.17 and 1.11 mW less with
636 and 588 buffers (10 SRAM clock buffers beside them), and the registers 0.30 and 0.20 mW more
with the slower edges. ``runs/power_report.rpt`` and ``runs/power_report_compact.rpt`` give the
power by group and unit (49.92 and 49.31 mW of logic by the project's report, about 1.5% above
sign-off's).

The power recovery step after routing changed nothing in either layout: the repair took its
passes back, because each one cost slack at some endpoint. Recovery downsized 1,547 cells in
trial p1 of run 15; in the release layouts all the saving is the tree's and the RTL's.

Figures
-------

.. table:: Sign-off and project figures of the release layouts

   ================================ ============================== ==============================
   figure                           ``sdm``                        ``sdm_compact``
   ================================ ============================== ==============================
   setup slack, functional mode     +0.031 ns SS, +0.134 TT,       +0.041 ns SS, +0.146 TT,
                                    +0.169 FF                      +0.177 FF
   hold slack                       +0.022 ns SS, +0.013 TT,       +0.024 ns SS, +0.014 TT,
                                    +0.005 FF                      +0.008 FF
   scan shift setup                 +2.56 ns SS                    +2.59 ns SS
   clock-pin slew at typical        35.7 ps (limit 60)             38.2 ps (limit 60)
   port skew, sign-off (func, SS)   28.9 ps (limit 44.4)           14.8 ps (limit 44.4)
   port registers, project's        +26.7 ps early, +26.5 late, at +12.6 ps early, +15.8 late, at
   clock report (SS)                ``u_input.port_llr[12]``       an output pad entry of engine 1
   static drop, own alignment       1.28% VDD, 1.08% VSS           1.26% VDD, 1.11% VSS
   cells                            79,833 synthesized, 88,651     79,833 synthesized, 87,760
                                    placed (Vt mix count)          placed (Vt mix count)
   SLVT share                       5.89%                          3.09%
   cell area                        12,995 µm²                     12,940 µm²
   worst stage over its median      58.3 ps (engine 0 backward)    59.3 ps (engine 1 backward)
   registers cloned                 129, at most 32 loads          129, at most 32 loads
   timing views against the layout  least margin −0.08 ps          least margin −0.14 ps
   mutants                          27 of 30, 20 of 20             27 of 30, 20 of 20
   ================================ ============================== ==============================

Port registers
--------------

The derivative's port registers now lie within 12.6 ps of the mean arrival (22.2 ps in run 16).
``sdm``'s lie within 26.7 ps, inside the specification's 30 ps and sign-off's 44.4 ps but over the
25 ps that this release aims at (8.2 ps in run 16). The late ones hang on one leaf at the west edge,
``clkbuf_leaf_85_clk``, which clocks 17 registers, 14 of them bits of the input register
``u_input.port_llr``. The clock stage's port-leaf step found that leaf's port registers +20.6 ps off
the mean on average, fed it from the point of the tree that its estimate put nearest the target,
measured +24.1 ps there and took the move back (``build/sdm/logs/clock.log``); after repair and
routing the worst of them reads +26.7 ps. The step measures only whole leaves, so a fix is a leaf of
their own for these registers, or a tap chosen by measured rather than estimated arrival. Either
changes the layout, so it waits for the next layout change, and the 25 ps aim is listed as open for
``sdm``, in the README and as the project's own row ``port-registers-sdm`` of ``signoff/pending``.
That row was added after the release runs, which ran with an empty list.

Static drop at shifted bumps
----------------------------

Release 1.1's worst bump offset of each design was run again on the release layouts, beside the
record runs:

.. code-block:: text

   signoff run signoff/sdm.toml --only power,ir -D bumps=dx0_dy25 -j 2           1,571 s
      drop/VDD 1.63% (1.65% in release 1.1), drop/VSS 1.26%
   signoff run signoff/sdm_compact.toml --only power,ir -D bumps=dx12p5_dy25 -j 2  1,666 s
      drop/VDD 1.90%, drop/VSS 1.90% (1.91% in release 1.1)

The other 14 offsets of each design were not run again; the layouts draw less power than release
1.1's on the same grid and bumps, so they are expected lower than 1.1's figures, but that is an
expectation, not a check.

CI
--

``.ci/run`` on a clean clone of 51da456 with an empty home folder passed in 964 s (function part
742 s), while the release run of ``sdm`` ran beside it.
