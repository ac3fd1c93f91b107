Run 46: release 1.7's forgetting factor, function against release 1.6
=====================================================================

Release 1.6 (``c9d22cf``) divided by lambda only while P's largest part was
below ``2^-10`` (design review, RR-5). P starts at ``2^-10 * I`` at the
smallest ``DELTA_EXP``, on that bound, and in the unexcited directions of a
T/2 equalizer it stays there, so most trainings ran close to lambda = 1. A
training whose channel moves between its blocks then weighs the old blocks
as much as the new ones. This run records the test written for it, seen to
fail on release 1.6's RTL, the mend, the study behind the new range, and the
proofs that every other unit is unchanged. The layout and sign-off are run
47.

Cause of the bound, and the mend
--------------------------------

With the divide in every update, the unexcited directions of P grow by
``1/lambda`` an update, by ``g = 64 * B * log2(1/lambda)`` bits over a
training (23.8 bits at ``LAMBDA_M`` 4 and four blocks), while the excited
ones settle near ``2^-min(m, 8)`` over the regressor's largest eigenvalue.
Their spread outgrows the 24-bit mantissa unless P starts small enough,
which is why release 1.6 stopped forgetting. With forgetting in every update
and the block's floor lifted, ``scripts/rls_study.py --thresholds --jobs 4
--seeds 1 2 --levels 338 440`` (12 taps, no step, three channels, sigma
0.05, 0.6 and 2 LSB, ``DELTA_EXP`` 7 to 31) finds the smallest
``DELTA_EXP`` from which every trial passes (output committed as
``runs/46_thresholds.txt``):

.. include:: 46_thresholds.txt
   :literal:

Below the threshold the training fails outright (P indefinite, about -5 dB);
at and above it, the block is within 0.2 dB of double precision. The
threshold's ``d - g`` is ``m + 0.6`` or less at ``m`` 4 to 7 and 8.6 or
less above, so ``d_min = max(10, ceil(g) + min(m, 8) + 2)`` keeps at least
two bits over every threshold. ``DELTA_EXP`` below ``d_min`` now acts as ``d_min``. At small ``m`` the
start value is forgotten by the end of a training, so the floor does not
move the trained vector in the excited directions.

==============================  ==================================================
file                            change
==============================  ==================================================
``rtl/rls_sequencer.sv``        ``d_min`` from a 36-entry table of ``LAMBDA_M``
                                and ``BLOCKS`` at the start edge; the forgetting
                                flag and its two flops removed
``rtl/rls_lane.sv``,            the series bypassed only in a read-only pass; the
``rtl/rls_engine.sv``           flag's port removed
``rtl/csr_block.sv``            ``DELTA_EXP`` resets to 14 (``RLS_CFG``
                                0x00010E06), ``d_min`` of ``LAMBDA_M`` 6 with four
                                blocks
==============================  ==================================================

Synthesis gives 131,153 cells, 12,916 of them registers (release 1.6:
130,226 and 12,918).

Tests before and after the mend
-------------------------------

The new case, training_step, was written from the interface, apart from
the RTL. Branch 0 is acquired on a steady channel, then a ``TRAIN`` of the
source runs while the carrier phase of both branches steps by 45 degrees
right after a capture edge. The 300 symbols from 20 after ``V_m`` are judged
against the symbols sent, with a bar from double-precision RLS at the set
lambda and the clamped ``d`` on the same captured blocks (weights rounded to
the weight format). The case generator stops if the reference's weights
reach a part of 3.9 at any update. It shares the slip run, so the bench
keeps twelve runs.

========================================  ======================  ======================  ========
training                                  release 1.6's RTL       mended RTL              bar
========================================  ======================  ======================  ========
``LAMBDA_M`` 4, ``DELTA_EXP`` 10 (acts    -5.60 dB, 239 errors    44.88 dB, 0 errors      43.78 dB
as 30), four blocks, step after ``C_1``
reset values (6, 14, two blocks), step    -2.50 dB, 156 errors    13.70 dB, 0 errors      12.71 dB
after ``C_0``
========================================  ======================  ======================  ========

The reference gives 44.78 and 13.71 dB, with its largest weight part 2.61
and 2.79. The second training is only as good as double precision, since
at ``LAMBDA_M`` 6 the block before the step still counts.

==================================  ===========================================  ==============
test                                release 1.6's RTL                            mended RTL
==================================  ===========================================  ==============
top-level bench, 12 runs            8 of 12 pass: axi (``RLS_CFG`` reset         12 of 12 pass
                                    value), orders, training tables
                                    (bit-exact compare) and slip with
                                    training_step fail
static training rows, 21            all within their bars, bit-exact compare     21 of 21 pass
                                    fails
RLS unit bench, 14 settings at 12,  (4, 10, 4) 13 failures, weights saturated;   14 of 14 pass
13, 24 and 26 taps                  (6, 10, 3) 12 failures
AXI and register unit bench         fails on the reset value                     pass
model tests                         n/a                                          124 pass
four-state reset runs               n/a                                          pass
==================================  ===========================================  ==============

A further unit bench (``tb/unit/run_dmin.sh``, in ``make unit``) starts the
sequencer at all 2,048 settings of ``LAMBDA_M``, ``BLOCKS`` and
``DELTA_EXP`` and checks the start exponent and the clamped ``m`` against
the interface's formula, which its generator also holds to the printed
table and to the model: all 36 entries of the sequencer's table agree. It
catches a changed table entry (``m`` 7, four blocks, 12 to 13: 26
mismatches) and a changed expectation.

The training check fails on bad input: a bar raised to 60 dB and one sent
symbol flipped were both caught. The generator's weight stop, lowered to
2.7, stops the case. The model's new tests fail on the old forgetting rule
(3 tests), the old floor of 10 (15), the old reset value (4) and a floor in
place of the ceiling in ``d_min`` (17).

Static training rows (``training_range``, mended RTL, bench):

========  =========  ======  =====  ==========  ==========  ========
LAMBDA_M  DELTA_EXP  BLOCKS  sigma  block, dB   double, dB  bar, dB
========  =========  ======  =====  ==========  ==========  ========
4         0 (30)     4       2.00   43.20       43.11       42.11
4         31         4       2.00   44.35       44.30       43.30
5         12 (19)    4       0.05   71.09       72.30       45.00
6         14         1       2.00   43.54       43.48       42.48
6         14         4       0.60   53.87       53.86       45.00
12        10 (11)    4       2.00   44.57       44.57       43.57
12        31         1       2.00   0.07        0.06        -0.94
========  =========  ======  =====  ==========  ==========  ========

The study's sweeps miss the bar at no setting. Where a step makes the
double-precision weights leave the weight format, the trial is not judged,
and the script counts how often the block then ends below a usable
reference::

    $ scripts/rls_study.py --grid --jobs 10 --levels 338 400 440
    0 of 324 settings miss the bar (27 trials each, 12 taps)
    0 of 8748 trials not judged: double-precision weights reach 3.9
    $ scripts/rls_study.py --grid --jobs 10 --step 2
    0 of 324 settings miss the bar (9 trials each, 12 taps)
    435 of 2916 trials not judged: double-precision weights reach 3.9
    of those, 41 give 15 dB or more with the reference's rounded weights, and the block misses the bar in 28
    $ scripts/rls_study.py --grid --jobs 10 --step 1
    0 of 324 settings miss the bar (9 trials each, 12 taps)
    578 of 2916 trials not judged: double-precision weights reach 3.9
    of those, 68 give 15 dB or more with the reference's rounded weights, and the block misses the bar in 41
    $ scripts/rls_study.py --grid --jobs 10 --taps 26 --seeds 1 2 --channels 2 --levels 338 440
    0 of 324 settings miss the bar (8 trials each, 26 taps)
    0 of 2592 trials not judged: double-precision weights reach 3.9
    $ scripts/rls_study.py --grid --jobs 10 --taps 26 --seeds 1 2 --channels 2 --step 2
    0 of 324 settings miss the bar (4 trials each, 26 taps)
    198 of 1296 trials not judged: double-precision weights reach 3.9
    of those, 21 give 15 dB or more with the reference's rounded weights, and the block misses the bar in 10

Proofs
------

``make equiv-release``, against release 1.6 (``c9d22cf``), with the units
that release 1.7 does not change:

=========================  ===========  =======
unit                       result       time
=========================  ===========  =======
``crossfade``              equivalent   6 s
``pilot_capture``          equivalent   1 s
``pilot_capture:TAPS=12``  equivalent   0 s
``eq_channel``             equivalent   45 s
``eq_channel:TAPS=12``     equivalent   22 s
``rls_gain``               equivalent   12 s
``rls_recip``              equivalent   14 s
``rls_row_sum``            equivalent   9 s
``rls_vector_file``        equivalent   9 s
``rls_weight_unit``        equivalent   21 s
``axi_lite_slave``         equivalent   0 s
``reset_sync``             equivalent   1 s
``reset_sync:DELAY=3``     equivalent   0 s
=========================  ===========  =======

The negative test changes one bit of ``crossfade`` twice, and the proof
fails on each. The engine, sequencer, lane, register block and top change
on purpose and are not proved against release 1.6.

Not run or not covered
----------------------

- training_step runs at 12 taps only; 26 taps are covered by the RLS unit
  bench and the study.
- One kind of channel change (a 45 degree step), one noise draw a training,
  and no top-level step at ``LAMBDA_M`` 8 to 12.
- Trainings whose double-precision weights pass 3.9 are outside the stated
  range: the block saturates its weights and can end far below the
  reference (specification, Forgetting factor).
- The engine lockstep and the lane's cut proof against release 1.2 do not
  apply, as in release 1.6.
