Run 38: release 1.4's RTL, area by class, proofs and lockstep
==============================================================

The RTL of release 1.4 changes the RLS engine by class, as the
specification plans it (Area at 150 MHz). Each class was synthesized alone
against release 1.2's unit (``make synth-unit`` at 6.666 ns), and every
changed unit still meets the period by the synthesis estimate.

Unit synthesis
--------------

==========================================  ===========  ===========  ========  ============
unit                                        release 1.2  release 1.4  change    slack after
==========================================  ===========  ===========  ========  ============
``rls_shift_round`` 51/26 bits              9,979        6,158        -3,820    +0.03 ns
``rls_shift_round`` 37/24, clamps 9/7       3,829        3,145        -684      +0.02 ns
``rls_shift_round`` 42/26 bits              7,333        5,629        -1,704    +0.01 ns
``rls_shift_round`` 41/24, clamps 17/7      5,599        3,753        -1,846    +0.001 ns
``rls_lane``, products and shifts           236,032      206,355      -29,677   +0.02 ns
``rls_weight_unit``                         167,377      136,454      -30,923   +0.01 ns
``rls_recip``                               69,745       44,733       -25,012   +0.03 ns
``rls_gain``                                61,878       53,723       -8,155    +0.02 ns
``rls_engine`` at 12 taps, control and      1,855,678    1,805,382    -50,296   +0.01 ns
vector file only
==========================================  ===========  ===========  ========  ============

Flat synthesis of the whole block with release 1.4's settings (effort high,
late derate 1.00) gives 128,659 cells, 12,869 of them flops, and
1,730,044 um2 of standard cells, met at 6.666 ns by the estimate with
0.001 ns to spare. The latest path runs inside lane 1's whole product,
from ``op2_a`` to ``t2``.

Area by unit and class
----------------------

``make area-table`` on release 1.2 (run 37) and on release 1.4, every module
kept apart. The products are now written inline in their units, so the
multiplier column counts only ``rls_mult``, which release 1.4 no longer
has, and the lane, weight unit, gain and reciprocal products fall into
other logic. The operator census below compares them directly.

===================  ===========  ===========  ==========  ========
unit (um2)           release 1.2  release 1.4  change      change %
===================  ===========  ===========  ==========  ========
stowage_eq           2,036,999    1,754,478    -282,521    -13.9
  rls_engine         1,506,170    1,227,892    -278,278    -18.5
    rls_lane x3      267,341      223,280      -44,061     -16.5
    rls_vector_file  190,797      173,747      -17,050     -8.9
    rls_weight_unit  177,658      135,198      -42,460     -23.9
    rls_row_sum      88,940       74,824       -14,116     -15.9
    rls_recip        82,962       49,747       -33,215     -40.0
    rls_gain         67,567       51,007       -16,560     -24.5
    rls_sequencer    21,387       19,836       -1,551      -7.3
  eq_channel x2      227,276      225,338      -1,938      -0.9
  crossfade          30,351       29,798       -553        -1.8
===================  ===========  ===========  ==========  ========

=====================================  ===========  ===========
class (um2)                            release 1.2  release 1.4
=====================================  ===========  ===========
registers                              691,923      630,802
clock gates                            4,041        4,041
multipliers (``rls_mult``)             353,696      0
rounding shifts                        167,581      86,443
other logic, products inline           819,758      1,033,193
total                                  2,036,999    1,754,478
=====================================  ===========  ===========

The products as synthesis planned them before mapping: release 1.2 had 18
halves of ``rls_mult`` (24 x 13, 193,247 um2) and release 1.4 has nine whole
25 x 24 products (182,263 um2) in the lanes, two 25 x 16 and one 24 x 17 in
the weight unit, two 24 x 16 in the gain and one 18 x 17 in the reciprocal,
in place of three. The three lanes' half-products became three whole
products each, and each lane lost 44,061 um2 with its modules kept apart (a repeated unit shows one copy).

Equivalence with release 1.2
----------------------------

==================================  ==================  ================================================
proof                               result              reason
==================================  ==================  ================================================
``make equiv-shift-round``, four    EQUIVALENT (all)    same structure around the shifter
parameter sets
the same with bit 0 of the          NOT-EQUIVALENT      negative test; the change of sign-off's mutant 12
shift read as 1 (51/26 bits)
``make lane-ranges``                5 unsat, 2 sat      the two controls one bit narrower are sat
``make equiv-release`` rls_lane     INCONCLUSIVE (2)    registers of the products restructured, 334
                                                        without partner; no relation found
``make equiv-release``              INCONCLUSIVE (2)    three products against four, operand delay stage
rls_weight_unit
``make equiv-release`` rls_recip    INCONCLUSIVE (2)    one shared multiplier against three
``make equiv-release`` rls_gain     INCONCLUSIVE (2)    whole against split products
``make equiv-release`` rls_engine   INCONCLUSIVE (2)    control words, row registers and pim removed
                                                        (751 registers without partner) and the above
``make equiv-release``              EQUIVALENT          unchanged
pmatrix_bank
``make equiv`` (RTL to netlist)     EQUIVALENT          registers free, scan_en held at 0
==================================  ==================  ================================================

The checker pairs registers one to one, and finds no relation where a unit's
pipeline registers changed in structure, so every restructured unit ends
undecided. The lockstep bench stands in for them.

Lockstep with release 1.2
-------------------------

``make lockstep`` runs release 1.2's RTL (``2286e74``) and release 1.4's
side by side on the same pins and compares every output in every cycle:

======================================================  ===========================
run                                                     result
======================================================  ===========================
every case (12) and seeds 1 to 8, 250,000 cycles each   20 passed, 0 failed
seeds 101 to 116, 1,000,000 cycles each                 16 passed, 0 failed
======================================================  ===========================

So 18 million random cycles and every case agree, with the two copies
started from different register values. The bench sees a change in a
product's upper bits (bit 24 of a weight-unit product flipped failed at
cycle 15,053, one added to a lane sum failed at cycle 121,301), but a flipped
least significant bit of a weight-unit product passed 80,000 cycles, since
it shows at a port only next to a rounding boundary. Scratch benches that
drove the weight unit (400,000 cycles), reciprocal (2,000,000) and gain
(1,000,000) against release 1.2's units with random and extreme inputs
agreed and caught that bit, but they were not kept in the project. Release
1.1 against release 1.2 ran on the same bench in run 37 (18.2 million
cycles, equal), which closes review item CG-8 by simulation.

Unit and top-level benches
--------------------------

``make unit`` passes (lint at 12, 24 and 26 taps, the equalizer bench, the
eight RLS cases at 12, 24 and 26 taps, the AXI seeds), and ``make bench``
passes 12 of 12. The RLS unit bench checks each claim of the engine's
change in every cycle against a copy of the old logic. Each check was seen
to fail once on a deliberately broken copy of the RTL (row sums cut to 30
bits, write address from 1, pim column shifted, magnitude mask removed, row
counter wrapping early), in a scratch copy outside the project.

Not run or not kept: the lockstep bench at 24 or 26 taps (the top is built
at 12), the mutant proofs of ``since_first`` (undecided at 240 s in a
trial), and the scratch unit benches above.
