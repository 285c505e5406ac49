Verification
============

The testbench (``tb/sdm_tb.sv``) checks the macro at its ports against the reference model
(``model/sdm_model.py``), which is bit-exact and cycle-exact to :doc:`specification`. The model
writes each test case as a file of per-cycle inputs and expected outputs (``model/gen_cases.py``,
into ``tests/cases/``). The bench drives the inputs cycle by cycle and compares every output in
every cycle, so a wrong LLR, a wrong cycle or a stray ``out_valid`` all fail the run. It never looks
inside the design. Each run prints ``FIGURE`` lines and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Bench runs
----------

.. table:: Runs of the testbench

   ============== ======================================================================
   run            contents
   ============== ======================================================================
   workload       back-to-back pairs of legal blocks on both lanes; gives
                  ``amplitudes_per_cycle`` and the activity for power
   config_sweep   a configuration committed at every word position of a pair, on
                  back-to-back pairs, with strobes 3 and 4 cycles before ``in_first`` (R3, C1)
   extremes       bound 0 and 31, tables (0 0 0), (7 7 7), equal and mixed entries, scales
                  1 and 31, LLRs of −64, +63 and 0, the R1 block and the Gray-label block (C4);
                  since release 1.4 its tables that do not rise are refused
   errors         every protocol error and packet check, packets and a strobe before the
                  first pair, a packet and a strobe in one cycle, two packets before a
                  strobe, a packet word with ``in_valid`` low inside a pair (R2, R8)
   reset          a reset in mid-traffic with a pair at r + 4, a reset of exactly three
                  edges, and a reset with the clock stopped (R2, R4, C2)
   random_1 to 3  random mixed traffic with gaps, errors, packets and strobes
   single_source  one pair under E = (1, 3, 7) and bound 31 whose best path passes state 28
                  at step 4, where only the E3 branch reaches that state, on both lanes
   config_check   each way a table can fail to rise on its own and with another failed
                  check, a held ``out_cfg_err`` over pairs, strobes and gaps, rejected and
                  accepted packets in adjacent cycles both ways, a strobe in the cycle of
                  each, a reset while the flag is high and a packet at r + 4
   ordered_1, 2   the configurations of ``config_sweep``, ``random_1`` (run 1) and of
                  ``extremes``, ``errors``, ``reset``, ``random_2``, ``random_3`` (run 2)
                  with each table put in order, so that the sets they loaded before release
                  1.4 are loaded again, and two pairs that decide at state 27 and fill the
                  invalid states 23 and 24
   ============== ======================================================================

Every run that carries pairs prints ``latency_min_cycles`` and ``latency_max_cycles``, measured
from ``in_first`` to ``out_first``.

Assertions in the RTL
---------------------

Because the bench does not reach inside the design, the checks of internal rules are assertions
in the RTL. They are enabled once ``rst_n`` is high and the internal reset has been released, so a
random start state does not trip them.

.. table:: Assertions

   ======================= =================================================================
   place                   rule
   ======================= =================================================================
   ``sdm_acs``             the selected metric is not below any valid operand in modulo order,
                           and exactly one operand is selected (R1)
   ``sdm_ram``             a read never addresses the word written in the same cycle (R6)
   ``sdm_schedule``        every read of a pair follows its write and comes before the next
                           pair's write of that address; the framing is intact (R6)
   ``sdm``                 the two engines run in lockstep
   ``sdm_posterior``       the engine's posterior depth matches the unit's
   ======================= =================================================================

Other simulations
-----------------

``make sim-reset`` runs ``tb/sdm_reset_tb.sv`` in the four-state simulator, from X, from a late
reset and from a random start, and checks that no control output is unknown from the cycle the
reset acts. The change-gate reset check is bound into these runs. ``make sim-scan`` writes the
netlist of the routed layout, traces the eight scan chains and shifts a pattern through every
chain, then captures once and shifts the result out. ``make sim-gates`` runs every bench run with
the clock-gate window check and the clock-gate enable check bound in. The model checks itself with
``python3 model/check_model.py`` (hand-worked blocks and an exhaustive max-log on short blocks).

The change gates of release 1.2 clock a register group only when its next value differs from
the one that it holds, so the bench runs see the same values as with the bank gates alone. The
forward, backward and posterior units assert at every bank edge after the reset that each copy of
the set equals the unit's own (``make sim`` and sign-off's bench). With one per-state copy left
unloaded, in the forward unit at state 12 and in the backward unit at state 7, the workload run
failed with 194 and 62 assertion errors. The delay rings give a shift register's output from one
ring length after the reset, which covers every word with ``out_valid`` high.

The clock-gate window check (``tb/sdm_gate_check.sv``) probes only the bank and configuration
gates. Two more checks are bound to modules of the design, so they attach to every instance. The
clock-gate enable check (``tb/sdm_gate_enable_check.sv``) watches all 76 instances of
``sdm_clock_gate`` in the runs of ``make sim-gates``, the change gates' and delay rings' gates
among them. It fails when a gate's output

* pulses at an edge where its enable and test enable were both low,
* stays still at an edge where either was high,
* is unknown in the high phase of an edge whose enable is known.

It also fails when a gate's test enable differs from the bench's ``scan_en``, and when an enable
is unknown after it was first known or still unknown at edge 100.

The change-gate reset check (``tb/sdm_change_gate_reset_check.sv``) watches all 21 instances of
``sdm_change_gate`` in the runs of ``make sim-reset``. It fails when a gate passes no clean pulse
at an edge of the internal reset, when its group is unknown at the first edge after a reset, and
when its enable is unknown at any edge after the first reset. It takes the internal reset from the
macro by name (``dut.rst``), not from the gate's port, so a gate cut off from the reset fails as
well. Note that in the four-state simulator an unknown gated clock counts as a rising edge and
loads the group, so a gate whose enable has lost the reset still leaves its group known after the
reset. Only the missing pulse shows such a fault.

Equivalence
-----------

``make equiv-layout`` proves the layout's netlist equal to the RTL in two steps: the synthesized
netlist against the RTL, then the layout's netlist against the synthesized one, with every copy
paired with its source by name, both with ``scan_en`` held at 0. The layout's netlist is the placed
one, with its scan chains and register copies, in ``make signoff`` and in CI alike; the spares, all
unused, are set aside after a check that none feeds a kept cell. Both netlists must come from the
same RTL: ``make equiv-clones`` synthesizes its folder again when the RTL has changed since the
layout, and a placed netlist of older RTL then ends undecided. Sign-off's own equiv and rtl checks
judge the routed netlist.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and runs
the bench on each. Run 17 of release 1.2 counted 27 of the 30 and 20 of the 20 on both designs.
Each of its three survivors now has a test, and a fault in ``tests/faults/`` that plants exactly
that mutant in a copy of the RTL.

.. table:: Survivors of run 17

   ======== ====================================== ========================= ========================
   survivor mutant                                 test                      fault
   ======== ====================================== ========================= ========================
   10       the internal reset left out of the     change-gate reset check   set_gate_reset_lost
            enable of engine 1's backward set gate (``make sim-reset``)
            (``reset | changed``)
   11       the test enable inverted at pin SE of  clock-gate enable check   valid_gate_scan_inverted
            engine 0's forward validity gate,      (``make sim-gates``)
            which then passes every edge
   21       candidate 3 left out of the            bench run                 forward_branch_dropped
            reachability of state 28 in engine     ``single_source``
            1's forward unit
   ======== ====================================== ========================= ========================

Without its new test each fault passes: ``make sim-reset`` passes its three runs with
``set_gate_reset_lost``, the nine bench runs with the window check alone pass with
``valid_gate_scan_inverted``, and the eight older bench runs pass with ``forward_branch_dropped``.
With the new tests all three fail, as the table below shows, and the clean RTL passes.

.. table:: Faults against the new tests

   ============================ ================================================================
   fault                        first failure
   ============================ ================================================================
   set_gate_reset_lost          run ``x_start``: gated clock unknown while the reset acts at edges
                                2 and 3, then no load while the reset acts from edge 4. The
                                two-state run ``random_start`` fails too, with no load at edge 2.
   valid_gate_scan_inverted     run ``workload``: gated clock ran with its enable low at edge 7
   forward_branch_dropped       run ``single_source``: over 12 mismatches on lane 1 from cycle
                                100, lane 0 unchanged
   ============================ ================================================================

Lane 1 of each input word (bits 41 to 21) feeds engine 1, which runs the lane's blocks A and B
interleaved. Under E = (1, 3, 7) and bound 31, state 28 can be reached in four steps only as
7 + 7 + 7 + 7, so at step 4 its sole source is state 21 through the E3 branch. Every block of the
``single_source`` pair starts with four amplitudes of index 3 and then sends index 0, so the best
path passes state 28 at step 4. ``model/gen_cases.py`` checks the trellis property when it writes
the case and stops if it does not hold. The reference model with that branch left out of state 28's
validity changes 56 of the 64 output words on each lane. The older cases reach such a state too
(the table (5, 6, 7) of ``extremes`` does at step 4), but in none of them does the path through it
decide an LLR. The run adds 168 cycles.

With the new run, ``signoff run signoff/sdm.toml --only mutants`` catches 28 of the 30 mutants
over all modules (one more proved equivalent and one set aside) and 20 of the 20 in control
logic, and so did the mutant checks of both designs' recorded runs of release 1.3 (run 19).
Survivors 10 and 11 stay in its count, because the checks that catch them probe inside the design
and run beside its bench, which must not reach inside the design. The enable check about
doubles the time of ``make sim-gates`` (26 s against 13 s on three threads).

Release 1.4 keeps every test of 1.3 and its cases' packets, so the refused tables of the older
runs now test the refusal. In ``signoff run signoff/sdm.toml --only lock,design,bench,coverage,mutants``
on the changed RTL (12 runs) coverage reached 99.53% of lines and 97.53% of branches, and the
mutant check caught 27 of 30 and 20 of 20. Survivors 10 and 11 are those of release 1.3. Survivor
19 holds state 7's alpha validity at 1 in one input of the posterior's first fill step, the OR
that forms ``present[7]`` of ``g_fill[1]``. The draw names the bit ``present[24]``, its place in
the flattened array, and the mutated netlist reads bit 7 of the validity word there. The same
fault at state 24 is killed by the last pair of ``ordered_2``.

``model/survivor_19.py`` shows that no input can kill survivor 19 now that tables must rise. It
lists every validity pattern that the forward recursion gives with a rising table (35 tables,
bounds 0 to 31, steps 0 to 31), 641 patterns, and follows the state whose metric each valid
state's turn is compared with through the fill, with and without the mutant. No pattern changes
that state, so every turn and every chosen metric stay as they are (run 22,
``runs/survivor_19.rpt``). With every table of three 3-bit energies let in, as release 1.3 did,
35 of 997 patterns change it (state 8 compares with state 6 instead of 4 for the table (0, 0, 4)
at bound 8, step 2), and a draw of metrics changes the chosen metric on each of them, so the
enumeration fails with exit 1 (``runs/survivor_19_non_rising.rpt``). ``make ci-model`` runs both
and compares them with the committed reports. The mutant and the draw are unchanged. The
enumeration follows the fill as the RTL writes it, not the netlist, and holds the metrics of
invalid states free, so it does not rest on what the memory holds for them.

The draw held no mutant of the new logic, and 31 mutants of it made by hand (each table bit stuck,
``<=`` turned into ``<``, the zero test dropped, the accept stuck, inverted or late, the one-cycle
flag, the table check or the reset dropped) were all caught by ``config_check``.

Reset synchronizer in the layout
--------------------------------

``make clone-check`` finds the reset synchronizer's asynchronous-clear flops and the two stages
of registers behind them by their D inputs (``u_sync.reset_retimed`` and ``u_sync.rst``), and
fails when one of them has more than one instance, counting every register named after it with
``_clone_N``, or when the clone list does not name it as kept single. Sign-off's faults check
plants ``sync_stage_copied`` (a copy of the first stage, with the second stage's D moved onto it)
and sees it caught. On the layouts of release 1.4, rebuilt at f5637e2 with the released final
DEFs, the check fails on both designs with 2 instances of ``reset_retimed`` and 40 of ``rst``;
on those of release 1.5 it passes (run 23, ``runs/23-release.rst``). Simulation cannot show such
copies, since they compute the same function; only a fall of ``rst_n`` within a setup time of an
edge, which no zero-delay simulation makes, separates them.

Checks of release 1.4's metal-only change
-----------------------------------------

The changed layouts of release 1.4 were judged against the synthesis of the changed RTL and
against the rebuilt layout of release 1.3 (``[frozen]``), and by ``make change-paths`` and by
``make spare-check`` and ``make equiv-layout`` with the change table, at commit 1f85517
(``doc/change.rst``). The layouts of release 1.5 are built from the RTL, so these checks of the
change do not run; ``make spare-check`` checks that every spare is unused.

Known gaps
----------

* In the mutant of the sign-off draw in which the backward bank's clock-gate enable in engine 1
  is stuck at 1, the extra clock edges load only values that no output reads before they are
  overwritten. No input is known to make it change an output, which rests on reasoning and
  simulation, not on a proof. The clock-gate check (``tb/sdm_gate_check.sv``) kills it. The
  check is bound into the testbench, probes the seven gated clocks and fails when a gate runs or
  stays still against the windows in the specification's section on clock gates. Run it with
  ``make sim-gates``, which ``make signoff`` runs too. It passes every run on the RTL, and on
  the mutant every run fails at edge 7, the first idle edge after the reset. Sign-off's faults
  check plants the mutant (``tests/faults/backward_gate_stuck.patch``) and sees it caught. The
  draw of release 1.2 no longer holds this mutant.
* The case in which ``rst_n`` falls within a setup time of an edge is not simulated, because all
  simulations here are zero-delay.
* The scan capture check compares the shifted-out state with the captured one, not with the RTL's
  next state, which is left to equivalence checking.
* The proof of the placed netlist takes each register copy to power up equal to its source, and
  says so in its pass line. A copy shares its source's clock net, which the proof script checks,
  and computes the same function of its inputs, so it holds its source's value once the registers
  that feed it have been loaded, and the specification states that no output depends on an
  unreset register before it is written. This rests on that argument, not on a proof: proofs that
  start from any power-up state and apply the reset did not decide.

Four-state run of the routed netlist
------------------------------------

``make sim-xprop`` runs the bench's ``workload``, ``reset`` and ``errors`` cases, and since release
1.4 ``config_check``, ``ordered_1`` and ``ordered_2``, on the routed
netlist (``$(BUILD_DIR)/sdm.v``, written by the finish stage) in the four-state simulator. The
run is zero-delay (``-nospecify``, no SDF), because timing is signed off by static timing
analysis and the spread of unknown values is a property of the logic. The cells are the kit's
models, with the clock gate and the synchronizer flop from ``models/asap7_cells.sv`` and a 10 ps
clock-to-Q on the flops, as in ``make sim-scan``. Every register and every register-file word is
unknown at power-up, and the run checks that before the first edge. Each case holds ``rst_n`` low
for three edges, the minimum, so the internal reset acts from edge 2 to edge 6.

``scripts/xprop_points.py`` reads the netlist and writes the watch points as hierarchical
references, found by cell type. Fill, tap and ``spare_*`` cells are left out. The watch
(``tb/sdm_xprop_check.sv``) is bound into the bench, whose own comparison with the model still
decides ``BENCH PASS``, and fails the run on any of these unknown values:

.. table:: Watched pins

   ========================================== ======== =========================================
   pins                                       count    checked
   ========================================== ======== =========================================
   ``out_valid``, ``out_first``, ``out_err``, 46 bits  every edge from the third after ``rst_n``
   ``out_cfg_err`` and ``out_llr``                     is seen low
   ``scan_out``                               8 bits   every edge after the internal reset
   ``ENA`` and ``SE`` of every clock gate     76 gates the gate's rising clock after the reset
   ``ren_in`` and ``wen_in``, ``raddr_in``    10 files the file's rising clock after the reset
   when reading, ``waddr_in`` and
   ``wmask_in`` when writing
   ========================================== ======== =========================================

Each case then runs on the RTL with the same watch, and ``scripts/xprop_compare.py`` lists every
watch point, register-file input and register (14,192 bits) that the netlist has unknown where
the RTL has a value, from power-up to 16 edges after the reset. The run fails if one of them is
still unknown after the reset.

.. table:: Runs on release 1.2's layouts

   ============ ========== ============== ===========================================================
   design       case       netlist run    result
   ============ ========== ============== ===========================================================
   sdm          workload   22 s           passes, 2,657 edges checked from edge 7
   sdm          reset      18 s           passes, 1,189 edges, through five more resets
   sdm          errors     14 s           passes, 1,435 edges
   sdm_compact  workload   28 s           fails: ``scan_out[0]`` unknown to edge 94, ``scan_out[2]``
                                          to edge 83
   sdm_compact  reset      22 s           fails the same way
   sdm_compact  errors     24 s           fails the same way
   ============ ========== ============== ===========================================================

A whole run, with the RTL runs and the comparisons, takes 75 to 100 s a design on three threads.
Before the reset ends, the netlist is unknown where the RTL has a value only in the input stage's
sign registers, the posterior's delay lines, the engines' LLR words and the LLR register files'
write data (at edges 4 and 5, with ``wen_in`` low), all within the reset, and in ``scan_out``. The
register-file enables and addresses are unknown in both up to edge 2 and known from edge 3. No
clock-gate enable, register-file control pin or functional output is unknown after the reset in
either design.

In release 1.2's ``sdm_compact`` and in run 18's trial layout of it, scan chains 0 and 2 end in
delay-ring entries of engine 1, which no reset loads, so ``scan_out`` stays unknown until the first
pair has written them. No functional output depends on them, but the check fails there. Since
run 19 the stitch step ends each chain on the internal reset register or one of its copies
(``flow/scan.tcl``, ``scan(end_registers)`` in ``flow/settings.tcl``), and the layouts of both
designs pass all three cases: on trial layouts built before the release build and on both
release layouts of 1.3 (run 19, 16 to 21 s a case; ``runs/xprop_19_excerpt.txt``). The run
covers six cases of the bench since release 1.4 (three before), watches no write data, and does not simulate a fall of
``rst_n`` within a setup time of an edge. Its fault (``tests/faults/xprop_unloaded_copy.py``) ties
the reset input of engine 0's forward set gate to its inactive value in the netlist, and every
case then fails at the first forward window.

On the trial layouts of run 18, which hold the spare cells, the results were those of release 1.2:
``sdm`` passed all three cases, and ``sdm_compact`` failed on ``scan_out[0]`` and ``scan_out[2]``
alone (``runs/18-spares.rst``). The spare cells are simulated with the rest of the netlist but are
not watched.

The synthesis warning FLOW-064 names one place where the cells give an unknown value that the RTL
does not have (``g_lane_1.u_engine_1.u_alpha_ram_0.u_macro``) and one source (``u_input.in_pair``),
and its log does not list the other 11 places and 5 sources. The run watches every register-file
control pin and every register instead. The named SRAM's enables and addresses are unknown in both
the RTL and the netlist up to edge 2 and known from edge 3, and no register file's control pin is
unknown from edge 7 in any case of either design, so the warning is harmless for the runs made.
