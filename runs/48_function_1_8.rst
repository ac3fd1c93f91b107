Run 48: release 1.8's training weights, function against release 1.7
=====================================================================

Release 1.7 (``299c9ee``) wrote each updated RLS weight back through a
24-bit saturation, the equalizer's range of +-4 (design review, RR-6).
After a carrier step between two captured blocks the double-precision
weights pass 4 on their way to a solution inside the weight format. The
block clipped them, formed the next a priori error from the clipped vector
while P and the gain followed the unclipped recursion, and left RLS from the
first clip on. This run records the test written for it, seen to fail on
release 1.7's RTL, the mend, the study of the stepped trainings, and the
proofs that every other unit is unchanged. The layout and sign-off are run
49.

The mend
--------

A training now holds ``wr`` in 28-bit parts (+-64, same 21 fraction bits),
and only the copy into the target's weight file saturates each part to 24
bits ("Stowage-EQ interface", RLS engine).

==============================  ==================================================
file                            change
==============================  ==================================================
``rtl/rls_weight_unit.sv``      write-back through a 28-bit saturation; the
                                operands, ``wr_old`` pipe and products widen to
                                28, 56 and 46 bits; the step's rounding shift
                                keeps its 42-bit right clamp, past which every
                                product rounds to zero
``rtl/rls_vector_file.sv``      56-bit weight entries and reads
``rtl/rls_engine.sv``           each part saturated to 24 bits in front of the
                                copy register
==============================  ==================================================

Synthesis gives 132,127 cells, 13,101 of them registers (release 1.7:
131,153 and 12,916). The weight entries grow from 576 to 672 flops and the
weight unit has 1,027.

Tests before and after the mend
-------------------------------

The new case, training_turn, was written from the interface, apart from
the RTL. Branch 0 is acquired on a steady channel at 12 taps, then three
``TRAIN`` commands of the source run at ``LAMBDA_M`` 4, ``DELTA_EXP`` 10
(``d`` 18) and two blocks, the carrier phase of both branches turning by a
further 90 degrees right after ``C_0`` each time. The 300 symbols from 20
after ``V_m`` are judged against the symbols sent, with the bar from
double-precision RLS on the same captured blocks. The generator now refuses
a reference only if its final weights reach 3.9 or its peak reaches 48. The
case shares the slip run, so the bench keeps twelve runs (0.8 s, was 0.5 s).

=========================  =====================  =====================  ==========  ========  ======  =====
training                   release 1.7's RTL      mended RTL             double, dB  bar, dB   peak    end
=========================  =====================  =====================  ==========  ========  ======  =====
0 to 90 degrees            -6.69 dB, 255 errors   31.76 dB, 0 errors     31.88       30.88     11.41   2.66
90 to 180 degrees          -1.69 dB, 130 errors   32.19 dB, 0 errors     32.15       31.15     7.78    3.34
180 to 270 degrees         -5.45 dB, 222 errors   32.22 dB, 0 errors     32.37       31.37     7.41    3.31
=========================  =====================  =====================  ==========  ========  ======  =====

Peak and end are the reference's largest weight part on the way and at
the end. The seed (42) is the one of twelve draws (31 to 42) in which
release 1.7 failed all three trainings with decision errors; every draw
failed at least one, seed 31 by only 0.10 dB. The mended model passed all
three trainings in all twelve draws, 0.6 to 1.3 dB above the bar.

==================================  ===========================================  ==============
test                                release 1.7's RTL                            mended RTL
==================================  ===========================================  ==============
top-level bench, 12 runs            9 of 12 pass: orders, pilot_amp (trainings   12 of 12 pass
                                    that end at parts of 6.59 and 4.12 to
                                    4.32, bit-exact compare) and slip with
                                    training_turn fail
sign-off bench and gatesim          OPEN under six pending rows (commit          pass (run 49)
                                    ``8760874``)
RLS unit bench, 16 settings at 12,  14 pass; the two new settings at half the    16 of 16 pass
13, 24 and 26 taps                  channel level, whose weights peak at 5.9
                                    and whose copy saturates, fail
model tests                         n/a                                          130 pass
four-state reset runs               n/a                                          pass
``make test``                       fails                                        passes, 2.7 min
==================================  ===========================================  ==============

The training check fails on bad input: window 0's bar raised to 33.00 dB
and one sent symbol flipped (1 error, 21.39 dB) were both caught, and a
peak limit of 10 stops the generator at 11.2. The model's new tests fail
with the saturation to 24 bits put back in training (5 items, -4.73 dB
against 31.91), with a copy that does not saturate (tap 5 holds 9,896,822
for 8,388,607), and with the old stop of the generator.

Study
-----

``scripts/rls_study.py`` now judges a trial wherever the double-precision
weights end with every part below 3.9, takes the step's angle
(``--angle``), and reports the peaks of the judged trials. Each sweep has
324 settings of 9 trials at the main tap of 338; the output of all 28 runs
(2,333 s on 4 processes) is committed as ``runs/48_study.txt``:

=====  ====================  ==============  ==============  ========  ================  ============
taps   step                  missed, 1.7     missed, 1.8     judged    judged peaking    largest
                                                                       above 4 / 16      peak
=====  ====================  ==============  ==============  ========  ================  ============
12     none                  0               0               2,916     0 / 0             2.98
12     45 degrees, block 1   9               0               2,376     33 / 0            10.17
12     45 degrees, block 2   8               0               2,511     27 / 0            10.38
12     90 degrees, block 1   15              0               2,540     205 / 0           12.46
12     90 degrees, block 2   12              0               2,658     163 / 1           16.84
12     180 degrees, block 1  14              0               2,500     254 / 2           17.02
12     180 degrees, block 2  10              0               2,576     169 / 6           16.97
26     none                  0               0               2,916     0 / 0             2.96
26     45 degrees, block 1   9               0               2,356     39 / 0            7.32
26     45 degrees, block 2   6               0               2,511     32 / 0            5.63
26     90 degrees, block 1   9               0               2,516     199 / 0           11.94
26     90 degrees, block 2   11              0               2,603     125 / 0           9.65
26     180 degrees, block 1  15              0               2,438     200 / 0           14.81
26     180 degrees, block 2  15              0               2,536     139 / 0           12.93
=====  ====================  ==============  ==============  ========  ================  ============

No judged trial peaks above 64, so +-64 leaves a factor of 3.8. With the
model's training saturation set back to 24 bits, the fault runs miss 14
and 15 settings and exit 1; without a step, the old and new script give
the same output, and ``--thresholds`` is unchanged.

Proofs
------

``make equiv-release``, against release 1.7 (``299c9ee``), with the units
that release 1.8 does not change:

=========================  ===========  =======
unit                       result       time
=========================  ===========  =======
``crossfade``              equivalent   5 s
``pilot_capture``          equivalent   0 s
``pilot_capture:TAPS=12``  equivalent   1 s
``eq_channel``             equivalent   44 s
``eq_channel:TAPS=12``     equivalent   22 s
``rls_lane``               equivalent   31 s
``rls_gain``               equivalent   11 s
``rls_recip``              equivalent   13 s
``rls_row_sum``            equivalent   9 s
``rls_sequencer``          equivalent   1 s
``rls_sequencer:TAPS=12``  equivalent   2 s
``csr_block``              equivalent   1 s
``csr_block:TAPS=12``      equivalent   1 s
``axi_lite_slave``         equivalent   0 s
``reset_sync``             equivalent   1 s
``reset_sync:DELAY=3``     equivalent   0 s
``sync_2ff``               equivalent   0 s
``clock_gate``             equivalent   0 s
=========================  ===========  =======

The negative test changes one bit of ``crossfade`` twice, and the proof
fails on each. ``make equiv-shift-round`` proves the rounding shift at the
weight unit's new set (47/26, right clamp 42) and the three others equal to
release 1.2's, and ``make equiv-cut`` the gain and reciprocal.

Not run or not covered
----------------------

- The weight unit, vector file and engine change on purpose and are not
  proved against release 1.7. The weight unit's unit lockstep and cut proof
  against release 1.2 no longer apply and run at ``299c9ee``; the unit
  rests on the RLS unit bench, the model and the top-level bench.
- training_turn runs at 12 taps only, one channel, one noise draw a
  training, one seed chosen from twelve draws; 26 taps are covered by the
  RLS unit bench and the study.
- The study does not tell +-16 from +-64: with 26-bit parts the grid at 12
  taps with a 180 degree step before block 2 also misses nothing, though
  six judged trials clip at 16.
- Trials whose double-precision weights end at 3.9 or above are not judged.
  The copy saturates them, and the block can end below a usable reference
  (up to 3 of a run's usable trials, 12 taps, 180 degrees, block 1).
