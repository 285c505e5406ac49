Childers-SDM interface
======================

The macro has one clock, one asynchronous reset and three streams: the demapper's LLR stream at
the west edge, the LLR stream to the decoder at the east edge and the decoder's frame strobe, also
at the east edge. Every input is sampled at the rising edge of ``clk``, and every output comes
straight from a register. ``clk`` may stop at either level between any two edges, also within a
pair, and the macro goes on at the next edge. Cycle numbers follow :doc:`specification`: an input
is in cycle n when it is sampled at edge n, and an output is in cycle m when the decoder samples it
at edge m.

Ports
-----

.. table:: Ports

   ==================== ====== ===== ====== =====================================================
   port                 dir    width edge   function
   ==================== ====== ===== ====== =====================================================
   ``clk``              in     1     west   core clock, 1.125 GHz
   ``rst_n``            in     1     west   asynchronous reset, active low
   ``in_valid``         in     1     west   a word is present
   ``in_first``         in     1     west   the word is the first of a pair
   ``in_cfg``           in     1     west   the word is a configuration packet
   ``in_llr``           in     42    west   two lanes of sign, bit 1 and bit 0 LLRs, or a packet
   ``dec_frame_start``  in     1     east   commit the shadow configuration
   ``out_valid``        out    1     east   an output word is present
   ``out_first``        out    1     east   the word is the first of a pair (A31)
   ``out_err``          out    1     east   the word belongs to a pair with a protocol error
   ``out_cfg_err``      out    1     east   the last packet was rejected
   ``out_llr``          out    42    east   two lanes of sign, bit 1 and bit 0 LLRs, ±63
   ``scan_en``          in     1     west   scan shift enable, low in functional operation
   ``scan_in``          in     8     west   scan chain inputs
   ``scan_out``         out    8     east   scan chain outputs
   ==================== ====== ===== ====== =====================================================

Lane 0 uses bits 20 to 0 of ``in_llr`` and ``out_llr``, lane 1 bits 41 to 21. Lane 0 pins lie on
the northern half of the west and east edges, lane 1 pins on the southern half.

While ``out_valid`` is low, ``out_first``, ``out_err`` and ``out_llr`` are zero.

Normal operation
----------------

You send a pair as 64 consecutive words with ``in_valid`` high, ``in_first`` high on the first and
``in_cfg`` low on all. Pairs may follow each other with no gap. The macro returns each pair as 64
consecutive words with ``out_valid`` high, beginning exactly 88 cycles after the pair's first word,
with ``out_first`` high on the first. Within each block the steps leave in reverse order
(A31 B31 A30 B30 … A0 B0), which the decoder's interleaver absorbs.

.. table:: Stream timing

   ======================================= ============================================
   event                                   cycle
   ======================================= ============================================
   first word of a pair                    u
   output word n (n = 0..63)               u + 88 + n
   packet                                  t
   ``out_cfg_err`` after the packet        from t + 4, high if it was rejected, low if it
                                           was accepted
   strobe                                  t, applies to pairs starting at t + 4 or later
   ======================================= ============================================

Configuration registers
-----------------------

The configuration has a shadow set and an active set, each holding the fields of the packet
(:doc:`specification`, Configuration). Both hold the defaults after reset: E_1 = 1, E_2 = 3,
E_3 = 6, bound 31, scale 8. Neither is readable at the ports. Their effect is seen in the LLRs of
the pairs that use them.

A packet that fails one of the specification's checks, the energy table among them, is rejected.
``out_cfg_err`` stays high from a rejected packet until the next accepted packet or a reset, so
you can sample it once a frame. It does not tell how many packets were rejected or why. After you
see it high, send the set again and strobe it, because the set that the rejected packet carried
was never loaded.

.. table:: Register access

   ==================== ======================= =========================================
   register             written by              read by
   ==================== ======================= =========================================
   shadow set           accepted packet         strobe
   active set           strobe                  each pair at its first word
   per-pair set         pair start              input stage, recursions, posterior
   ==================== ======================= =========================================

Requests that meet
------------------

.. table:: Outcomes

   ========================================= ==================================================
   case                                      outcome
   ========================================= ==================================================
   packet and strobe in the same cycle       the strobe commits the shadow set as it was before
                                             the packet; the packet waits for the next strobe
   two packets before one strobe             the later packet wins; the earlier is lost
   strobe during a pair                      the pair in flight keeps its set; pairs starting
                                             4 or more cycles after the strobe take the new one
   strobe and ``in_first`` in one cycle      the pair keeps the previous set
   strobe 3 cycles before ``in_first``       the pair keeps the previous set
   strobe 4 cycles before ``in_first``       the pair takes the new set
   strobe with no packet since the last one  no change
   ``in_first`` with ``in_cfg``              the packet is rejected (``out_cfg_err``) and no
                                             pair starts; inside a pair the word is also an
                                             erasure and the pair is marked
   ``in_cfg`` inside a pair                  erasure, pair marked, packet rejected
   rejected packets in consecutive cycles    ``out_cfg_err`` rises at t + 4 of the first and
                                             stays high
   rejected packet in t, accepted in t + 1   the accepted packet loads the shadow set;
                                             ``out_cfg_err`` is high in cycle t + 4 and low
                                             from t + 5
   accepted packet in t, rejected in t + 1   the accepted packet loads the shadow set;
                                             ``out_cfg_err`` is low in cycle t + 4 and high
                                             from t + 5
   packet fails the table and another check  one rejection, the same as for either check alone
   strobe in the cycle of a rejected packet  the strobe commits the shadow set, which holds the
                                             last packet accepted before (in cycle t − 1 at the
                                             latest) or the defaults; ``out_cfg_err`` is high
                                             in cycle t + 4
   strobe in the cycle of an accepted packet as for any packet and strobe in one cycle;
                                             ``out_cfg_err`` is low in cycle t + 4
   strobe or word that is no packet          ``out_cfg_err`` keeps its level
   reset during a packet or a pair           the packet and every pair in flight are lost; both
                                             sets return to the defaults
   reset while ``out_cfg_err`` is high       ``out_cfg_err`` goes low with the other outputs
                                             and stays low through the reset
   first cycle after a reset (r + 4)         a packet is checked as usual: a rejected one
                                             raises ``out_cfg_err`` in cycle r + 8, an accepted
                                             one loads the shadow set and leaves it low
   strobe or word during reset               ignored, and a rejected packet raises no
                                             ``out_cfg_err``
   ========================================= ==================================================

Timing budgets
--------------

.. table:: Port budgets, functional mode

   ============================================== ============== ================================
   ports                                          outside delay  inside budget
   ============================================== ============== ================================
   ``in_*``                                       400 ps         461 ps to the first register
   ``dec_frame_start``                            578 ps         283 ps to the first register
   ``out_*``                                      578 ps         283 ps, clock to pin
   ``rst_n``, ``scan_*``                          400 ps         
   ============================================== ============== ================================

The budgets count from the mean clock arrival at the registers, with 27 ps of setup uncertainty.
Every port is driven by a BUFx2_ASAP7_75t_R and loaded with 10 fF. In scan shift, at 5 ns, every
port has 2.0 ns outside.
