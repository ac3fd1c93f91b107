First count and the choice of TAPS
==================================

The whole block was synthesized at the slow corner (1.08 V, 125 C) against
the functional constraints, after each unit alone. Counts are the synthesis
tool's (logic cells leave out buffers and ties).

=================  =======  ===========  =========
unit (alone)       cells    logic cells  registers
=================  =======  ===========  =========
rls_engine         134,424  128,191      12,356
 rls_lane (each)   20,483   20,323       1,251
 rls_vector_file   27,837   24,750       5,128
 rls_weight_unit   12,470   12,240       1,165
 rls_row_sum       7,213    7,076        412
 rls_recip         6,467    6,354        227
 rls_gain          5,549    5,444        303
 rls_sequencer     1,245    1,204        212
eq_channel (each)  30,985   30,509       3,096
 eq_fir            11,739   11,660       650
 eq_lms            11,927   11,895       522
 eq_weight_file    3,528    3,163        1,152
 eq_delay_line     2,105    2,072        596
 eq_slicer         462      444          77
crossfade          2,319    2,253        237
csr_block          1,300    1,250        274
axi_lite_slave     571      517          160
pilot_capture      471      450          95
=================  =======  ===========  =========

The top came out at 207,935 cells (194,006 logic cells, 19,371 registers)
at 24 taps. To see how far ``TAPS`` moves this, the top was synthesized at
three sizes from the same RTL:

====  =======  =========  ==========================
TAPS  cells    registers  layout estimate of slack
====  =======  =========  ==========================
12    162,067  14,019     -0.54 ns
16    182,326  15,999     n/a
24    207,935  19,371     -0.59 ns
====  =======  =========  ==========================

The three matrix lanes do not depend on ``TAPS``, and at 12 taps they and the
reciprocal still hold about 75,000 cells. No size in the accepted range of
12 to 26 comes near 105,000 cells. We therefore keep ``TAPS`` at the planned
24, and the planned size is corrected to the 210,000 cells of the locked
limits (the size bar is 1.5 times that). No function was cut.

Where the area goes against the plan's estimates:

- The RLS engine is 134,000 cells against 60,000. IHP has no adder cells, so
  each of the nine 24 x 26 and six 24 x 17 lane multipliers costs 2,000 to
  3,000 cells, and the vector file's 5,128 flops with their read selects add
  28,000.
- Each equalizer is 31,000 cells against 24,000. Its 32 real 14 x 10
  multipliers cost about 650 cells each. Three-multiplication complex
  products were tried on ``eq_fir`` and came out larger (13,245 against
  13,080 cells), because of the pre-adders and their registers.

Sharing one multiplier between the reciprocal, the gain stream and the
weight unit would save about 5,000 cells and was not done.

The only path that missed the clock in synthesis's layout estimate ran from
a lane's ``P'`` register through the absolute value and two comparisons into
the running maximum of the block exponent (-0.59 ns). Each lane's magnitude
is now registered first.
