Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan,
a second set of cases was raised later against the plan, and the compact derivative's floorplan
plan was reviewed once it was written, while the derivative's first layout was built from it. Each finding below names the case
that fails, what was changed, and the test or run that covers it. Serious findings need a test or
run before the design is signed off.

Findings of the first review
----------------------------

.. table:: First review

   ==== ======== ================================================ ================================================ ===========================================
   id   severity failing case                                     fix                                              covered by
   ==== ======== ================================================ ================================================ ===========================================
   R1   serious  default table, bound 31, LLRs of magnitude 6,     compares in the recursions keep a local bound;   bench run ``extremes`` (the R1 block), the
                 8 amplitude-3, one amplitude-1, 23 amplitude-3:   the posterior unwraps α and β into 13-bit        model's operand and unwrap assertions on
                 α_31(31) − α_31(0) = 186 wraps in 8 bits          values before it adds and compares               every run, the RTL's compare-select assertion
   R2   serious  reset at 0, packet at 10, strobe at 20, pair at  every gate enable includes the internal reset;   bench runs ``errors`` (packets and strobe
                 40: a configuration gate enabled by the pair      the configuration gate opens on a packet load,   before the first pair) and ``reset``;
                 schedule never clocks the packet or the commit    a commit and the reset                           four-state reset simulation
   R3   serious  back-to-back pairs, strobe at 100 commits bound  the set travels with its pair through every      bench run ``config_sweep`` (a strobe at
                 0: pair p+2 takes the new set at 128 while pair   stage that uses it                               every step position of a pair)
                 p's backward pass still runs
   R4   serious  no ASAP7 scan flop has an asynchronous reset,    two DFFASRHQNx1 synchronizer flops stay out of   equivalence of the scanned netlist, scan
                 so a scan swap of every flop loses the clear      scan; all other registers reset synchronously;   shift simulation, bench run ``reset``
                                                                   ``rst_n`` is held high in shift mode             (reset with the clock stopped)
   R5   serious  5% to 8% static drop at 3 to 5 W/mm² with one    sources at the bump pads' footprints on M9,      runs 5 and 9: sign-off ``power`` and ``ir``
                 source point a bump                               bump rows over the α rows, M7 to M9 mesh sized   on the routed layout, 2.31% before and
                                                                   from the workload                                1.29% after the grid change of run 8
   R6   minor    latency padding between the passes makes the     the read window W + 63 to W + 65 is stated and   RTL assertion on every SRAM read, bench run
                 backward pass read A0 after pair p+2 overwrote   the design reads at W + 64; padding goes after   ``workload`` (back-to-back pairs)
                 it                                               the posterior
   R7   minor    one engine gives 144 G amplitudes/s for the DSP  ``ENGINES`` = 1 is a trial-synthesis point only  ``FIGURE amplitudes_per_cycle`` = 2.0
                 against 256 G
   R8   minor    a rejected packet shows at no port, and a range  ``out_cfg_err`` pulses once for each rejected     bench run ``errors`` (each check fires)
                 check on a 3-bit field can never fire             packet; only checks that can fire are built.
                                                                   Release 1.4 holds the flag from a rejected
                                                                   packet to the next accepted one, and adds the
                                                                   energy table check (M1 to M5 below)
   R9   minor    11,309 µm² over 175 × 117 µm is 55.2%, not 54%   the outline comes from the 54% formula with an   floorplan check in CI
                                                                   even row count
   R10  minor    SDFH clock-to-Q and setup leave about 700 ps of  the stage budget is 700 ps; the SRAM write is    placed and routed setup at SS
                 the ACS stage, not 740                            driven from a local copy of the α register
   R11  minor    every SRAM input needs about five hold buffers   channels of at least 6 µm between macros, and    floorplan check; hold at FF after routing
                                                                   the cell budget allows about 7,000 buffers
   ==== ======== ================================================ ================================================ ===========================================

Cases of the second review
--------------------------

.. table:: Second review

   ==== ======== ================================================ ================================================ ===========================================
   id   severity failing case                                     fix                                              covered by
   ==== ======== ================================================ ================================================ ===========================================
   C1   serious  a decoder that strobes at its own frame start    the strobe is specified against the input        bench run ``config_sweep`` (strobe 3 and 4
                 (first LLR out, cycle 80) commits after the       stream: at least four cycles before the new      cycles before ``in_first``, and in the same
                 frame's first two pairs took the old set          frame's first word; the same-cycle outcome is    cycle)
                                                                   stated
   C2   serious  ``rst_n`` falls in mid-traffic and the           two ordinary flops follow the synchronizer, and  bench run ``reset`` (reset in mid-traffic,
                 synchronizer's asynchronous clear reaches D-side  every synchronous reset and gate enable comes    outputs low from cycle a + 3)
                 reset logic and gate enables at a random time     from the second, so assertion is synchronous
                                                                   too
   C3   serious  copies abutted on the DSP see the 50 µm bump     IR analysis with the bump pattern shifted        runs 6 and 8: sign-off's ir check at
                 pattern shifted against the one signed off,       across a full pitch in x and y, mesh sized for   sixteen offsets across a full pitch, worst
                 because the die is not a multiple of the pitch    the worst offset; M7 straps over every SRAM and  2.98% before and 1.65% after the grid
                                                                   2 µm M8 and M9 straps (run 8)                    change
   C4   serious  amplitude bit labels undefined: a Gray demapper  Gray labels (00, 01, 11, 10 for magnitudes 1,    bench run ``extremes`` (ten amplitude-5
                 sends 11 for amplitude 5, which a binary-label    3, 5, 7) and LLR polarity are stated, and used   and 22 amplitude-1 symbols, LLRs ±8)
                 macro reads as 7                                  in the model and the RTL
   ==== ======== ================================================ ================================================ ===========================================

Review of the compact derivative's floorplan
--------------------------------------------

The derivative's floorplan plan (``doc/floorplan.rst``, section "Compact derivative") was worked
through by a reader who had only the requirements and the plan, on the cases of SRAM row length,
pins per edge, region density, drop at the higher power density and the east budget.

.. table:: Review of the derivative's floorplan

   ==== ======== ================================================ ================================================ ===========================================
   id   severity failing case                                     fix                                              covered by
   ==== ======== ================================================ ================================================ ===========================================
   D1   medium   the posterior's cells take 2,474 µm² an engine,  the plan states the posterior at 73% in the      run 11: free placement routes with 0 router
                 so at 64% it needs 61.7 µm east of the row, not  54.4 µm east of the row; the flow's 45.4 µm is   violations and 45 congested gcells
                 the 45.4 µm that the register share gives        named as an estimate from register shares
   D2   medium   boxes at 72.6% against a placement density of    placeable channels stated (soft blockage, repair run 11: the seeded boxes congested 2,091
                 0.74 leave no room for growth, hold buffers and  buffers only); regions judged against free       gcells and were dropped; free placement
                 SRAM port logic                                  placement before they are kept                   kept
   D3   medium   unit areas from run 10's placement add up to     the unit areas are taken again from the          run 11 (table of unit areas of the
                 more than the synthesized area that sized the    derivative's own placement                       derivative in ``runs/11-compact-layout.rst``)
                 outline, so the 72% figure mixes two runs
   D4   medium   with the rows flush with the core's edges, the   none: the rows stand on the 0.048 µm grid just   run 11: all 2,100 SRAM pins of the
                 SRAM pins miss the M4 tracks by 0.012 µm         inside the edges and the south row mirrors the   derivative's DEF on M4 tracks, 0 router
                                                                  north one about the centre line; the plan now    violations
                                                                  says so
   D5   medium   fewer bumps of a rail may land on the smaller    expected drop stated as 1.9% to 2.5%, SRAMs at   run 12: sign-off's ir check at all 16
                 die, and the wider M7 pitch halves the M7         their Liberty power plus 3 mW, wider M7 pitch    offsets for both grids
                 crossings, so scaling by power density alone is   kept only below 3% at the worst offset
                 not conservative
   D6   medium   "0.544 µm at 4.18 µm" gives one strap of each    pitch per rail, strap positions, the M4 to M7    run 11: two M7 straps of each rail over
                 rail if 4.18 µm is the distance between          path and the cut of the core's M7 over the       every SRAM and none of the core's M7 over
                 neighbours; no path from M7 down to the M4 pins  SRAMs are stated                                 an SRAM, read from the DEF; sign-off grid
   D7   medium   the east budget leaves out insertion delay, the  the budget is stated from the mean clock         run 13: sign-off slack on ``out_*`` and
                 QN inverter, derate and port load                arrival, with the port register's offset, the    port skew of the port registers
                                                                  inverter, wire, load and derate
   D8   high     the requirements set 54% utilization and an      the derivative is a sign-off level of its own;   run 13: sign-off's lock and goals checks
                 outline frozen at RTL freeze; the plan's 64%     ``signoff/sdm_compact.toml`` includes the        on ``signoff/sdm_compact.toml``
                 and new outline follow neither                   locked limits unchanged and adds a die goal of
                                                                  24,400 µm² of its own beside them; release 1.0
                                                                  keeps the frozen outline and the locked goal
   D9   low      the die is 1.476:1, not 1.5:1                    the ratio is stated for the core (1.497), as in  floorplan check (aspect of the core)
                                                                  release 1.0
   D10  low      the plan gives no width of ``out_llr``, no scan  a pin table by edge and the 1.08 µm macro halo   floorplan check (pin edges, halos)
                 port edges and no halo                           are added
   ==== ======== ================================================ ================================================ ===========================================

Review of the power changes
---------------------------

The changes for release 1.2 (``doc/specification.rst``, section "Change gates", and
``doc/floorplan.rst``, sections "Clocking" and "Logic power") were worked through by a reader who
had only the requirements and the changed plan, on the cases of reset while idle and in traffic,
power-up, scan followed by operation, set changes between pairs, gaps, the gate enables' timing and
the power figures.

.. table:: Review of the power changes

   ==== ======== ================================================ ================================================ ===========================================
   id   severity failing case                                     fix                                              covered by
   ==== ======== ================================================ ================================================ ===========================================
   P1   serious  a set gate compares one copy only; if the reset  the enable is written out, load = bank enable ∧  bench runs ``reset`` and ``errors``; the
                 passed no edge, or after scan with no reset, a   (reset ∨ changed), and the bank enable holds the RTL assertion that every copy equals the
                 copy that differs from the compared one would    reset, so the reset always loads every copy;     unit's set at every bank edge, seen to fail
                 never load again (state 12 shifting by 5 in      the reset is required after scan as after        with one copy left unloaded; four-state
                 every pair)                                      power-up                                         reset simulation from a random start
   P2   serious  four-state netlist simulation: a group loaded    the reset clears the read's validity vectors and four-state reset simulation of the RTL;
                 with X during the reset compares X against a     the schedule's backward and posterior sets, so   ``make sim-xprop`` on release 1.2's routed
                 known next value, the gated clock goes to X and  every compare has known operands from the reset  netlists: these groups are known from edge 3
                 the kit's flop model keeps X for good            on                                               and no gate enable is unknown from edge 7
   P3   minor    "the same value as with a free-running clock"    stated against the bank gates alone              specification, section "Change gates"
                 is false in a gap, where the bank gate holds
   P4   minor    the plan put the change gate both below and      the gate takes the free-running clock beside its ``scripts/clock_report.tcl`` lists each
                 beside its bank's gate; a cascaded gate adds 26  bank's gate; the clock report lists each gated   gated group's mean arrival beside its
                 to 50 ps on single-cycle loop paths              group's arrival, and sign-off's slack judges the bank's; sign-off's slack at every corner
                                                                  loop paths
   P5   minor    the ACS budget of 700 ps holds only up to 94 ps  restated as 672 ps from the slowest loop flop    stage report (compare and select at most
                 of clock-to-Q, below the 124 ps of the slowest   with its inverter                                613 ps in run 14)
                 loop flop with its inverter
   ==== ======== ================================================ ================================================ ===========================================

The delay rings (``doc/specification.rst``, section "Delay rings", and the matching lines of
``doc/floorplan.rst``) were added after that review and were worked through by a second reader with
only the requirements and the changed plan, on the cases of the posterior's schedule, gaps,
back-to-back pairs, reset in traffic and with the clock stopped, scan, the gate enables' timing and
the power figure.

.. table:: Review of the delay rings

   ==== ======== ================================================ ================================================ ===========================================
   id   severity failing case                                     fix                                              covered by
   ==== ======== ================================================ ================================================ ===========================================
   Q1   minor    the power row left out the pointers (24 an       372 fewer clocked registers stated with the      sign-off's power check on the workload
                 engine) and the 48 entry gates on the            pointers; the gates' cost and the idle cost of   (run 15)
                 free-running clock, which cost about 50 to 100   0.1 to 0.2 mW are stated in the floorplan
                 held registers and are clocked while idle
   Q2   minor    during a reset the pointer is held at entry 0,   the claim is stated from one ring length after   bench runs ``reset`` and ``errors`` (words
                 so the output is not a shift register's until    the reset, which covers every word with          after a reset in traffic); four-state reset
                 one ring length after the reset ends             ``out_valid`` high                               simulation
   ==== ======== ================================================ ================================================ ===========================================

Three more groups (the schedule's sets, the input's set and the posterior's tree validity) were
given change gates after that, and a third reader worked the change through on the same cases.

.. table:: Review of the added change gates

   ==== ======== ================================================ ================================================ ===========================================
   id   severity failing case                                     fix                                              covered by
   ==== ======== ================================================ ================================================ ===========================================
   S1   serious  four-state netlist simulation: the input's pair  the reset loads the active set into the pair     four-state reset simulation of the RTL;
                 set, its copy and the schedule's forward set     set and its copy and clears all three schedule   ``make sim-xprop`` on release 1.2's routed
                 reload their own X during the reset, so their    sets                                             netlists: the pair set and its copies are
                 gates' enables stay X after it                                                                    known from edge 4, the schedule's sets from
                                                                                                                   edge 3, and their gates' enables from edge 2
   S2   serious  after a minimum reset the third registered tree  the reset clears every tree validity register    as S1; every tree validity register is known
                 level still holds X at the first posterior edge                                                   from edge 3 in the same runs
   S3   minor    the plan placed every group beside its bank,     the enable rule of the groups outside a bank is  ``scripts/clock_report.tcl`` lists these
                 but the schedule's and input's sets have none    stated; they sit beside the free-running         groups beside the free-running registers
                                                                  registers
   S4   minor    the idle figure left out the sets that are no    restated as −0.12 to +0.02 mW against release    estimate only; no idle stretch is measured
                 longer clocked while idle                        1.1
   ==== ======== ================================================ ================================================ ===========================================

Review of the release 1.4 change
--------------------------------

The metal-only change of release 1.4 (``doc/change.rst``) was reviewed by one reader who had only
the requirements, the specification with the change and the change's plan, which then held the
flag in a new register carried in a spare flop to the east edge. The reader checked the table rule
on all 512 tables and the ``out_cfg_err`` recurrence cycle by cycle against the gate mapping, both
sound, and raised the findings below. M1 and M3, together with a slew miss on the new register's
long D net in the first trial sign-off (run 20), led to holding the flag in ``transport_cfg_err``
beside the parser instead, with the same behaviour at the ports.

.. table:: Review of the metal-only change

   ==== ======== ================================================ ================================================ ===========================================
   id   severity failing case                                     fix                                              covered by
   ==== ======== ================================================ ================================================ ===========================================
   M1   serious  the spare flop for the new register could sit on the held flag moved into transport_cfg_err, so   sign-off's equivalence check, which
                 a leaf behind a clock gate, which stays closed   the change needs no new register; for later      compares each register's clock;
                 on an idle macro, so a packet accepted after the changes the stage stops unless a spare flop's    flow/change.tcl (seen to stop on a register
                 last pair would never clear out_cfg_err          clock comes from the clock port through buffers  behind the configuration gate)
                                                                  and inverters alone
   M2   serious  splicing in ahead of the last repeater moves the the stage stops if any net that loses a pin has  flow/change.tcl (seen to stop with the
                 rerouted net upstream, which may reach M6, so    wires above M5; with the flag held beside the    layers narrowed to M2 to M4); sign-off's
                 more than nine masks would change                parser no net of either layout does              frozen check holds V5 and every layer above
                                                                                                                   on both layouts (run 20)
   M3   serious  the new register is on no scan chain, against    no new register: the held flag lives in          scan shift simulation of both routed
                 the specification, and a test pattern sees it as transport_cfg_err, which is on a chain; the      netlists, whose chains are release 1.3's
                 unknown; 1.3's patterns no longer fit            change of capture values is stated               (run 20)
   M4   minor    no figures for the new paths, the new loads and  make change-paths reports each new path at each  make change-paths and sign-off's slack and
                 the long wires                                   corner and mode; the change's nets stay near the electrical checks (run 20)
                                                                  west edge, and the finish of the change stops on
                                                                  a slew or capacitance miss
   M5   minor    the plan's wording of the comparator stages, the the plan gives the OAI22 and AOI22 of each       doc/change.rst; make equiv-layout; make
                 pairing of a new register in the proof and the   comparison and the views, which are rebuilt for  handoff
                 hand-off views were not stated                   each layout; used spares are paired by the
                                                                  change table
   ==== ======== ================================================ ================================================ ===========================================

The final plan, which holds the flag in ``transport_cfg_err``, was reviewed again by one new
reader who had only the requirements, the specification and the change's plan. The reader
rebuilt a gate mapping from the plan's counts and checked it on all 512 tables, and checked the
held flag against the specification's rules in a three-valued cycle model over the meeting cases
and 300 random streams, with no mismatch. Both checks were seen to fail on wrong mappings. The
reader found nothing serious and raised the minor findings below, each about what the plan left
unstated.

.. table:: Review of the final form of the metal-only change

   ==== ======== ================================================ ================================================ ===========================================
   id   severity failing case                                     fix                                              covered by
   ==== ======== ================================================ ================================================ ===========================================
   M6   minor    the plan named no gate inputs and no tie level,  the plan points to the change table with each    ``make equiv-layout`` and sign-off's
                 so the same gates with one input of the wrong    gate's input and output nets, states the low     equivalence check on both routed layouts
                 polarity would pass a reading                    tie, and rests the 512 tables on the proof       (run 20)
   M7   minor    a register whose D moves could be clocked        the stage stops on a moved D pin of a register   ``flow/change.tcl``, seen to stop on a
                 through a gate, and would then miss the new D    clocked through a clock gate, as for spare flops shadow-set register (run 21)
   M8   minor    ``packet_accept`` was not tied to the register   the plan says that ``packet_accept`` is          sign-off's bench cases ``config_check``,
                 ``accept_1``, and the copy of ``accept_1`` was   ``accept_1``'s output and counts four D pins     ``ordered_1`` and ``ordered_2`` (run 20)
                 not counted
   M9   minor    the timed paths and their figures were not       the plan lists each path with its least slack    ``make change-paths`` (run 20); antennas
                 listed, nor how antennas are handled             and says that antennas are not checked, because  unchecked (listed in the README)
                                                                  sign-off has no antenna rules for the kit
   M10  minor    the plan did not say which hand-off views        a section on hand-off and sign-off, and on why   ``make handoff`` and
                 change or where the RTL change lives; two rows   the RTL change is in ``rtl/`` and not a patch in ``make handoff-compare`` (run 20 and 21)
                 of the interface said ``falls`` or ``rises``     ``eco/``; the two rows say the level in cycle
                 where the flag may already be at that level      t + 4
   ==== ======== ================================================ ================================================ ===========================================
