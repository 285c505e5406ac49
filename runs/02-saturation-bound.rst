Run 2: saturation bound search
==============================

The plan's rule (E_max + 2) · S ≤ 127 gave S = 14. The engine's own random tests and then the
model's search (``python3 model/search_bound.py``, seed 1) showed that the 8-bit modulo compare
breaks for energy tables that the parser accepts.

.. table:: Largest true operand difference of one compare-select, all 512 tables, bounds 20 and 31

   ==== ======================= ====================== ===============================
   S    compare operands        unwrap step            tables over 127
   ==== ======================= ====================== ===============================
   14   210 = 15S, table 1 1 7  154 = 11S, table 0 1 7 110 of 512
   9    135 = 15S               99                     13
   8    120                     88                     0
   7    105 = 15S               77                     0
   ==== ======================= ====================== ===============================

The simplest failing case is table 7 1 7 with every LLR at +14, which gives 182 at the forward
compare of step 6, state 7. A table with an energy of 1 lets a shift of up to 7 take seven changed
amplitudes, so the operands can differ by up to 16S. S was set to 7 (16S = 112), in the model,
the RTL's saturation and the specification. The RTL's compare-select assertion fired on the S = 14
case, which showed that the assertion works.
