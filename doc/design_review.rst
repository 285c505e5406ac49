Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan,
and a second set of cases was raised later against the plan. Each finding below names the case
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
                 check on a 3-bit field can never fire             packet; only checks that can fire are built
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
