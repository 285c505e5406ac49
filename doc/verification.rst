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
                  1 and 31, LLRs of −64, +63 and 0, the R1 block and the Gray-label block (C4)
   errors         every protocol error and packet check, packets and a strobe before the
                  first pair, a packet and a strobe in one cycle, two packets before a
                  strobe, a packet word with ``in_valid`` low inside a pair (R2, R8)
   reset          a reset in mid-traffic with a pair at r + 4, a reset of exactly three
                  edges, and a reset with the clock stopped (R2, R4, C2)
   random_1 to 3  random mixed traffic with gaps, errors, packets and strobes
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
reset acts. ``make sim-scan`` writes the netlist of the routed layout, traces the eight scan chains
and shifts a pattern through every chain, then captures once and shifts the result out.
``make sim-gates`` runs the eight bench runs with the clock-gate check bound in. The model
checks itself with ``python3 model/check_model.py`` (hand-worked blocks and an exhaustive max-log
on short blocks).

The change gates of release 1.2 clock a register group only when its next value differs from
the one that it holds, so the bench runs see the same values as with the bank gates alone. The
forward, backward and posterior units assert at every bank edge after the reset that each copy of
the set equals the unit's own (``make sim`` and sign-off's bench). With one per-state copy left
unloaded, in the forward unit at state 12 and in the backward unit at state 7, the workload run
failed with 194 and 62 assertion errors. The delay rings give a shift register's output from one
ring length after the reset, which covers every word with ``out_valid`` high. The clock-gate check
probes only the bank and configuration gates, not the change gates or the ring entries.

Equivalence
-----------

``make equiv-layout`` proves the placed netlist, with its scan chains and 473 register copies,
equal to the RTL in two steps: the synthesized netlist against the RTL, then the placed netlist
against the synthesized one, with every copy paired with its source by name. Both run in CI with
``scan_en`` held at 0. Both netlists must come from the same RTL: ``make equiv-clones``
synthesizes its folder again when the RTL has changed since the layout, and a placed netlist of
older RTL then ends undecided. Sign-off's own equiv and rtl checks judge
the routed netlist.

Known gaps
----------

* In the mutant of the sign-off draw in which the backward bank's clock-gate enable in engine 1
  is stuck at 1, the extra clock edges load only values that no output reads before they are
  overwritten. No input is known to make it change an output, which rests on reasoning and
  simulation, not on a proof. The clock-gate check (``tb/sdm_gate_check.sv``) kills it. The
  check is bound into the testbench, probes the seven gated clocks and fails when a gate runs or
  stays still against the windows in the specification's section on clock gates. Run it with
  ``make sim-gates``, which ``make signoff`` runs too. It passes all eight runs on the RTL, and on
  the mutant every run fails at edge 7, the first idle edge after the reset. Sign-off's faults
  check plants the mutant (``tests/faults/backward_gate_stuck.patch``) and sees it caught. Sign-off
  still counts the mutant as a survivor, because its bench must not reach inside the design and
  its mutant runs use a flattened netlist. ``signoff run signoff/sdm.toml --only bench,mutants``
  catches 29 of the 30 mutants over all modules (one more proved equivalent and one set aside)
  and 20 of the 20 in control logic.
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
