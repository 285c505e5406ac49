Childers-SDM specification
==========================

Childers-SDM is the symbol-level soft dematcher in the receive path of a coherent optical DSP.
The transmitter shapes PAM8 amplitudes so that every block of 32 amplitudes has an accumulated
energy of at most the configured bound, counted in units of (a²−1)/8. For each block the macro
runs a max-log forward-backward pass over the 32-state energy trellis and turns the amplitude
posteriors into refined amplitude-bit LLRs for the LDPC decoder. The sign LLR passes through.

The macro is one flat hard macro on ASAP7 at 1.125 GHz, with two engines and ten
fakeregfile_128x64 SRAM macros. The requirements estimate its size at about 50,000 standard cells.
Trial synthesis corrected the planned size to 79,177 cells at ``ENGINES`` = 2, which the throughput
needs (79,187 in run 1, 79,177 at the RTL freeze). Most of the difference lies in the posterior's unwrap and maximum trees, and in the
inverters that keep every register's RTL polarity. The DSP holds 128 copies. Ports, their timing and
every case in which two requests meet are given in :doc:`interface`. The floorplan and the clock
and power plans are in :doc:`floorplan`.

Data format
-----------

Every input word carries one amplitude on each of two lanes. Lane ``l`` occupies bits
``21l+20`` to ``21l`` of ``in_llr`` and of ``out_llr``.

.. table:: Lane layout

   ======== ================= ====================================
   bits     field             format
   ======== ================= ====================================
   20 to 14 sign LLR          7-bit two's complement
   13 to 7  amplitude bit 1   7-bit two's complement
   6 to 0   amplitude bit 0   7-bit two's complement
   ======== ================= ====================================

An LLR is ln(P(bit = 0) / P(bit = 1)), so a positive value favours 0. Input LLRs span −64 to
+63. Output LLRs span −63 to +63.

Amplitude labels
~~~~~~~~~~~~~~~~

Amplitude index j = 0..3 stands for the magnitudes 1, 3, 5 and 7. The two amplitude bits follow
the Gray labels that the DSP's mapper and demapper use.

.. table:: Amplitude labels

   ===== ========= ========== ========== ==============
   j     magnitude bit 1      bit 0      default energy
   ===== ========= ========== ========== ==============
   0     1         0          0          0
   1     3         0          1          1
   2     5         1          1          3
   3     7         1          0          6
   ===== ========= ========== ========== ==============

Trellis
-------

The state is the accumulated energy s, 0 to 31. Amplitude j adds the energy E_j, where E_0 is 0
by the definition of the unit and E_1 to E_3 come from the configuration, with
0 < E_1 < E_2 < E_3 ≤ 7. A block of 32 amplitudes is legal when its energy is at most the bound B
(0 to 31).

Forward validity V_k is a 32-bit vector. V_0 holds state 0 alone, and V_k+1(s) is set when
s ≤ B and V_k(s − E_j) is set for some j with s − E_j ≥ 0. Every state up to B is valid in the
backward direction, because E_0 is 0.

Scaling
~~~~~~~

The amplitude-bit LLRs are scaled before the trellis. The scale field c is 5 bits, unsigned, in
units of 1/8 (c = 8 is a gain of 1). For an input LLR x, with the product p = x · c,

   L = sign(p) · floor((\|p\| + 4) / 8), then saturated to ±S,

which rounds half away from zero. S is 7 (derivation below). An erased amplitude has x = 0 for
all three LLRs. The sign LLR is not scaled.

Branch metrics
~~~~~~~~~~~~~~

With L1 and L0 the scaled LLRs of amplitude bits 1 and 0 at step k, the branch metric of amplitude
j is

   γ_k(j) = −(b1(j) · L1 + b0(j) · L0),

so γ(0) = 0, γ(1) = −L0, γ(2) = −L1 − L0 and γ(3) = −L1. A branch metric lies in ±2S, which fits
6 bits. Dropping the common term (L1 + L0)/2 of the usual max-log form leaves every difference
unchanged.

Recursions
~~~~~~~~~~

State metrics are 8-bit and modulo-normalized. Sums wrap modulo 256, and a compare of a and b
takes the sign of the 8-bit difference: a ≥ b when (a − b) mod 256 < 128.

.. table:: Recursions

   ========= ==============================================================================
   pass      rule
   ========= ==============================================================================
   forward   α_0(0) = 0, and only state 0 is valid. α_k+1(s) = max over j of
             α_k(s − E_j) + γ_k(j), over j with V_k(s − E_j) set, for s ≤ B.
   backward  β_32(s) = 0 for s ≤ B. β_k(s) = max over j of β_k+1(s + E_j) + γ_k(j),
             over j with s + E_j ≤ B.
   ========= ==============================================================================

A state with no valid candidate is invalid, and its metric is never used. The metric of an
invalid state is not specified. Ties need no rule, because the selected value is the same.

The modulo compare is exact while the valid operands of one compare-select differ by less than
128 in true (unwrapped) value. Under that bound the modulo order is a total order on the operands,
so a tree of pairwise compares and a full 4-way compare give the same result. The reference model
asserts the bound at every compare. The RTL asserts at every compare-select that the selected value
is not less, in modulo order, than any valid operand, which fails when the bound is broken.

Saturation bound S
~~~~~~~~~~~~~~~~~~

The operands of one compare-select are the best paths into one state that differ in their last
amplitude. Their prefixes differ in energy by at most E_max = 7, and every amplitude that one path
changes to reach the other moves the metric by at most 2S. With a table that holds an energy of 1,
a shift of 7 can take seven changed amplitudes besides the last one, so the operands can differ by
up to (7 + 1) · 2S = 16S. The design needs 16S ≤ 127, so S is 7. A random search over all 512
energy tables at bounds 20 and 31 (``model/search_bound.py``) found at most 15S, with tables such
as (7, 1, 1). The search covered the tables that the configuration now rejects as well, and S
stays 7. The reference model checks the bound with exact metrics at every compare of every test.

Posterior
~~~~~~~~~

The posterior never compares 8-bit metrics across distant states, because the spread over all 32
states can exceed 127 (every LLR at magnitude 6 gives α_31(31) − α_31(0) = 186). It unwraps
α_k and β_k+1 into wide values first.

* Â(0) = 0, and for every other state s with V_k(s) set, Â(s) = Â(p) + d, where p is the
  largest valid state below s and d is α_k(s) − α_k(p) read as a signed 8-bit number. Valid
  states lie at most E_max apart, because removing the largest term of a sum for s leaves a valid
  state, so p lies between s − 7 and s − 1.
* B̂(0) = 0, and for 1 ≤ s ≤ B, B̂(s) = B̂(s − 1) + d, with d = β_k+1(s) − β_k+1(s − 1) read as a
  signed 8-bit number.
* For every j and every s with V_k(s) set and s + E_j ≤ B, the sum is
  Â(s) + B̂(s + E_j) + γ_k(j). P_k(j) is the largest of these sums, and is empty when no s
  qualifies.

The RTL never forms the full wide values. Its maximum trees carry each group's best sum relative
to the modulo crossings before the group, which is exact for every input. The model asserts that
each 8-bit difference equals the true difference and that every wide value fits 13 bits.

P_k(0) is never empty, because every forward-valid state is at most B and so pairs with itself under j = 0. The bit LLRs are

   LLR(bit 1) = max(P(0), P(1)) − max(P(2), P(3)),
   LLR(bit 0) = max(P(0), P(3)) − max(P(1), P(2)),

where an empty P is left out of its maximum. The first maximum always holds P(0). When both
posteriors of the second maximum are empty, the LLR is +63. Each LLR is then saturated to ±63. The sign LLR leaves as it came in, with −64 saturated to −63.

Schedule and latency
--------------------

A pair is two blocks, A and B, carried on each lane as 64 consecutive words A0 B0 A1 B1 … A31 B31.
Lane 0 feeds engine 0 and lane 1 feeds engine 1, so the macro takes and returns two amplitudes
per cycle. Engines run in lockstep. Cycle numbers below count rising edges of ``clk``: a word is
in cycle n when the macro samples it at edge n, and an output is in cycle m when the decoder
samples it at edge m.

Each recursion is a two-stage loop. Stage 1 shifts the metric vector by E_1, E_2 and E_3 (three
mux levels), adds the branch metrics and registers the 128 candidates with their validity. Stage 2
makes the 4-way compare-select and registers the 32 new metrics. Blocks A and B alternate between
the stages, so a state metric returns to stage 1 exactly two cycles after it left. Every path in
the loop is a single-cycle path.

.. table:: Pair schedule, for a pair whose first word is in cycle 0

   =================================== ===================================================
   cycles                              activity
   =================================== ===================================================
   0 to 63                             words enter at the west edge
   W to W + 63                         forward recursion; α_k, V_k and the three LLRs of
                                       each word written at address {pair parity, block, k}
   W + 64 to W + 127                   backward recursion and posterior read the pair in
                                       reverse step order, A31 B31 A30 … A0 B0
   88 to 151                           LLRs leave at the east edge, in the same order
   =================================== ===================================================

W is fixed by the input stage's depth. The backward read of a word must follow its write by at
least one cycle, and must come before pair p+2 writes the same address. With the write of word n
(n = 2k + block) in cycle W + n and its read in cycle R + 63 − n', where the read order is
reversed, the window is W + 63 ≤ R ≤ W + 65. The design reads at R = W + 64, one cycle from each
edge of the window, so a stream of back-to-back pairs reads step 0 two cycles before pair p+2
overwrites it. Any delay added to meet the latency goes after the posterior, never between the
passes.

The latency L from a pair's first word in to its first LLR out is exactly 88 cycles, for every
pair, configuration and error case. Output word n of a pair (n = 0..63) is in cycle u + 88 + n,
where u is the cycle of the pair's first word, and carries step 31 − floor(n / 2) of block A
(n even) or B (n odd).

A new pair may start in any cycle after the previous pair's 64th word, including the next cycle.
Gaps between pairs are allowed and stop the engines' clocks. No step of the schedule depends on
data, configuration or errors.

Configuration
-------------

A configuration packet is one word with ``in_valid`` and ``in_cfg`` high. It carries a complete
set: the energy table, the bound and the scale.

.. table:: Configuration packet (``in_llr``)

   ========= ========= ======================================== =========
   bits      field     meaning                                  default
   ========= ========= ======================================== =========
   41 to 34  key       must be 0xC3                             
   33 to 19  reserved  must be zero                             
   18 to 14  scale     c, in units of 1/8, must not be zero     8
   13 to 9   bound     B, 0 to 31                               31
   8 to 6    E_3       energy of amplitude 7                    6
   5 to 3    E_2       energy of amplitude 5                    3
   2 to 0    E_1       energy of amplitude 3                    1
   ========= ========= ======================================== =========

The parser rejects a packet when any of these holds:

* the key is not 0xC3,
* a reserved bit is set,
* the scale is zero,
* the energy table does not rise strictly from zero (0 < E_1 < E_2 < E_3 must hold),
* ``in_first`` is high in the same word,
* the word falls inside a pair (word positions 1 to 63).

The table check rejects E_1 = 0, E_2 ≤ E_1 and E_3 ≤ E_2, each on its own. Of the 512 tables 35
pass, the defaults among them. The bound gets no range check, because its width already limits
it. A packet that fails several checks is rejected once, as for any one of them.

A rejected packet is dropped and both sets keep their contents. ``out_cfg_err`` holds its level
between packets, so that the firmware can sample it once a frame:

.. table:: ``out_cfg_err``

   ======================================== ============================================
   event                                    ``out_cfg_err``
   ======================================== ============================================
   rejected packet in cycle t               high from cycle t + 4
   accepted packet in cycle t               low from cycle t + 4
   reset                                    low from the cycle in the reset timing table
   strobe, or a word that is no packet      unchanged
   ======================================== ============================================

The flag therefore shows whether the last packet since the reset was rejected. It stays high over
any number of rejected packets and does not say which check failed.

An accepted packet loads the shadow set. A later packet overwrites it whole. ``dec_frame_start``
in cycle t copies the shadow set into the active set. The commit takes the packets accepted in
cycles up to t − 1. A packet in cycle t or later waits for the next strobe.

Each pair takes the active set in force at its first word and keeps it through the input stage,
both recursions and the posterior, because pair p's backward pass still runs when pair p+2 takes
its set. A strobe in cycle t applies to every pair whose first word is in cycle t + 4 or later.
A pair whose first word is in cycle t + 3 or earlier uses the previous set.

The decoder's frame timing decides when a new set must apply. Because the set is taken at the
pair's input, the decoder must strobe against the input stream, not against its own frame start
at the output: after the last first word of the old frame and at least four cycles before the
first word of the new frame. A strobe at the decoder's own frame start would arrive L cycles too
late, and the first pairs of the new frame would use the old set.

Errors
------

A pair is 64 consecutive word positions that begin with a word that has ``in_valid`` and
``in_first`` high and ``in_cfg`` low, outside a pair. The schedule never stops.

.. table:: Protocol errors

   ============================================ ===============================================
   case                                         outcome
   ============================================ ===============================================
   ``in_valid`` low at position 1 to 63         the amplitude on both lanes is an erasure, the
                                                pair completes on time and is marked
   ``in_first`` high at position 1 to 63        the word is an erasure, no new pair starts, and
                                                the pair is marked
   ``in_cfg`` high at position 1 to 63          the word is an erasure, the pair is marked, and
                                                the packet is rejected
   ``in_first`` and ``in_cfg`` outside a pair   the packet is rejected and no pair starts
   data word outside a pair                     dropped, with no flag
   ============================================ ===============================================

A marked pair has ``out_err`` high on all 64 of its output words. An erasure has all three LLRs
zero.
A word with ``in_valid`` low is never a packet, whatever ``in_cfg`` holds, so inside a pair it is
an erasure like any other gap, and it neither raises nor clears ``out_cfg_err``.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer of flops with
asynchronous clear. Two ordinary flops follow, and every synchronous reset and clock-gate enable
comes from the second. Assertion therefore also passes through two flops clocked by ``clk``, and no
register or clock gate sees an edge of ``rst_n`` that is unrelated to the clock. Each of the four
flops is one flop in the layout, and the second ordinary flop drives every synchronous reset and
clock-gate enable through a buffer tree, so the whole macro takes the reset at one edge. The reset
resets all control state. Datapath registers and SRAM contents are not reset, and no output depends
on them before they are written.

.. table:: Reset timing

   ========================================== =============================================
   event                                      cycle
   ========================================== =============================================
   ``rst_n`` falls between edges a − 1 and a  internal reset acts at edge a + 2; outputs are
                                              low from cycle a + 3 (one cycle later if the
                                              fall is within a setup time of edge a)
   minimum low time                           3 rising edges of ``clk``, or none if the clock
                                              is stopped for the whole pulse
   ``rst_n`` is first sampled high at edge r  the first word is accepted in cycle r + 4
   ========================================== =============================================

While the internal reset is active ``out_valid``, ``out_first``, ``out_err`` and ``out_cfg_err``
are low, and no input word or strobe is accepted. A reset with the clock stopped is held by the
synchronizer and takes effect at the third edge after the clock restarts, also when ``rst_n`` rises
again before the restart (a and r are then both the first edge after it).

A reset in mid-traffic discards every pair in flight. Output words stop in the cycle given above,
so the decoder sees a truncated pair and must drop it. The shadow and active sets return to their
defaults, and a packet that arrives before the internal reset ends is lost. The first pair after
the reset may start in cycle r + 4 and is processed normally.

A reset also clears a held ``out_cfg_err``. A rejected packet whose cycle t + 4 falls on or after
the first low cycle of the outputs never shows, and the flag stays low until cycle t + 4 of the
first packet rejected in cycle t ≥ r + 4, so cycle r + 8 at the earliest.

Clock gates
-----------

Each engine gates the clock of its forward, backward and posterior banks, and the parser gates
the clock of the shadow and active sets. A gate latches its enable while ``clk`` is low and
passes a rising edge of ``clk`` whole or not at all. In the table, u is the cycle of a pair's first
word and t is the cycle of a packet or strobe, and edges are counted as in the pair schedule.

.. table:: Clock gates in normal operation

   ================= ============================================== ==============================
   gate              registers                                      open at edges
   ================= ============================================== ==============================
   forward           forward branch metrics and recursion, the      u + 3 to u + 67
                     word's LLRs held for the memory write
   backward          read word, backward branch metrics and         u + 69 to u + 134
                     recursion
   posterior         posterior operands, posterior, output pad and  u + 70 to u + 149
                     sign delay
   configuration     shadow and active sets                         t + 4, for an accepted packet
                                                                    or a strobe in cycle t
   ================= ============================================== ==============================

The forward gate opens at the edge at which the engine takes the pair's first word and closes one
edge after it takes the last. The backward gate opens when the read register takes the first word
read back and closes two edges after it takes the last. The posterior gate opens one edge after
the backward gate and closes one edge after the engine's output register has taken the pair's last
LLR. A rejected packet opens no gate.

At all other edges a gate is closed. Because the windows of back-to-back pairs meet or overlap,
the engine gates stay open through a stream of pairs. A gap of g cycles between two pairs closes
the forward gate for g − 1 edges, the backward gate for g − 2 edges and the posterior gate for
g − 16 edges, where these counts are positive. All gates are closed while the macro is idle.

While the internal reset acts (edges a + 2 to r + 3 in the reset timing table), all gates are
open, because the synchronous resets and the default sets must reach the gated registers. The
reset ends the windows of the pairs, packets and strobes in flight, and after it the gates stay
closed until new work arrives. A high ``scan_en`` opens all gates.

Change gates
~~~~~~~~~~~~

Some register groups take the same value in most cycles of a pair: each unit's copies of the
pair's set, and the validity vectors of the recursions and of the read. Such a group is clocked
through a gate of its own, a change gate, which takes the free-running clock beside its bank's
gate. Its enable is

   load = bank enable ∧ (internal reset ∨ next value ≠ held value),

and the bank enable already holds the internal reset, so every change gate is open while the reset
acts. Within the bank's window a change gate passes only the edges at which the group takes a new
value, so every register holds the same value at every edge as with the bank gates alone. The gates
save the clock power of the edges that would load the same value again.

.. table:: Change gates of each engine

   ============== ================================================ ==================================
   gate           registers                                        compared
   ============== ================================================ ==================================
   forward set    the forward unit's set and its per-state copies  the set against the input's set
                  of the energies and of the bound
   forward valid  the forward candidate validity and reachability  both vectors against their next
                                                                   values
   backward set   the backward unit's set and its per-state        the set against the schedule's
                  copies of the energies and target validity       backward set
   backward valid the backward candidate validity                  the vector against its next value
   read valid     the validity vector of the read word             the vector against the memory's
                                                                   read data
   operand valid  the posterior's operand copy of that vector      the copy against the read word's
                                                                   vector
   posterior set  the posterior's copies of the energies and the   the copies of group 0 against the
                  bound                                            schedule's posterior set
   posterior      the posterior's registered validity              the vector against the operand's
   valid                                                           vector
   tree valid     the validity of every registered node of the     the nodes against their next
                  posterior's maximum trees                        values
   schedule sets  the forward, backward and posterior sets of the  the three sets against their next
                  schedule                                         values
   ============== ================================================ ==================================

The input stage has one more change gate, on the pair's set and its copy to the engines, compared
against their next values. The schedule's sets and the input's set are not inside a bank, so their
gates have load = internal reset ∨ next value ≠ held value, and their registers hold the same value
at every edge as with the free-running clock.

A set gate compares one copy against its source. Every copy of the group loads at the same edges,
so the copies are equal to each other once the internal reset has loaded them all, and the RTL
asserts at every edge of the bank that each copy equals the unit's set. The reset clears the
validity vectors of the read and of the posterior, the validity of the posterior's trees and the
schedule's three sets, and loads the active set into the input's pair set and its copy, so that every
compare sees known values at the end of a reset of the minimum length, also in a four-state
simulation of the netlist. The copies
start from any value at power-up and after scan shift or capture, as the other registers do, and
the internal reset must act before the first pair in both cases. A high ``scan_en`` opens every
change gate.

Delay rings
~~~~~~~~~~~

The posterior's result waits 9 posterior edges for its output word, and the sign waits 15
(schedule above). Each delay is a ring of entries rather than a shift register. A one-hot pointer
rotates at every edge of the posterior bank and is held at entry 0 while the internal reset acts.
At each edge the entry under the pointer takes the new value, through a gate of its own on the
free-running clock that is enabled by the posterior's enable and the pointer bit, and the output
is the entry under the pointer, which was written exactly one ring length of posterior edges
before. From one ring length of posterior edges after the internal reset ends, the output is
therefore the same at every edge as that of a shift register of the same length on the posterior
clock, which covers every word with ``out_valid`` high, while each entry is clocked once in a ring
length.

.. table:: Delay rings of each engine

   ============ ======= ======== ====================================================
   ring         entries bits     data
   ============ ======= ======== ====================================================
   output pad   9       14       both bit LLRs of the posterior
   sign delay   15      7        the sign LLR of the read word
   ============ ======= ======== ====================================================

Scan and test
-------------

Every flop except the two synchronizer flops is a scan flop, in eight chains from ``scan_in`` on
the west edge to ``scan_out`` on the east edge. The chains are inserted after the floorplan, so the
RTL ties ``scan_out`` low. In functional operation ``scan_en`` must be low. ``rst_n`` must be high
during scan shift and capture. Clock gates take ``scan_en`` as their test enable.
