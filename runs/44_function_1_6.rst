Run 44: release 1.6's repairs, function against release 1.5
============================================================

Release 1.5 (``ec9c1da``) had three faults of the RTL and one unsupported
figure in the integration notes (design review, rows RR-1 to RR-4). This
run records the tests written for them, seen to fail on release 1.5's RTL,
the mend, and the proofs that every other unit is unchanged. The layout and
sign-off are run 45.

RTL
---

==============================  ==================================================  ========================
file                            change                                              fault
==============================  ==================================================  ========================
``rtl/rls_sequencer.sv``,       ``wr_clear`` at the first pass of the new           RR-1
``rtl/rls_engine.sv``           training (``S_0``) in place of ``train_start``
``rtl/rls_sequencer.sv``        ``DELTA_EXP`` below 10 acts as 10; the forgetting   RR-2
                                flag ``lead(M) + E < -10``, taken with ``sc``
``rtl/rls_lane.sv``             ``c`` to 34 bits (8 fraction bits), ``z0 =          RR-2
                                (Pm << 8) - c``, the series bypassed without
                                the flag
``rtl/reset_sync.sv``,          three ``clk`` flops after the core synchronizer,    RR-3
``rtl/stowage_eq.sv``           ``early_n`` from the synchronizer to the end of
                                the delayed reset
``rtl/axi_lite_slave.sv``       readies closed on ``early_n``; every flop reset     RR-3
                                asynchronously by the AXI synchronizer
==============================  ==================================================  ========================

Synthesis gives 130,226 cells, 12,918 of them registers (release 1.5:
127,783 and 12,865): 48 flops for the wider ``c`` of three lanes, 3 for the
reset delay, 2 for the forgetting flag.

Tests before and after the mend
-------------------------------

The tests were written from the interface and the repaired reset edges, not
from the RTL. The same benches ran on release 1.5's RTL and on the mended
RTL:

====================================  ===========================================  ==============
test                                  release 1.5's RTL                            mended RTL
====================================  ===========================================  ==============
top-level bench, 12 runs              0 of 12 pass: symbols after every training   12 of 12 pass
                                      (arithmetic), the reset edges, the split
                                      copy, the training check
copy_overlap alone                    every trial wrong from symbol ``m``, by      pass
                                      exactly the cut tap groups (symbol 944:
                                      22+48j against -950+922j)
reset_edges alone                     SLVERR at ``A-1``/``A-2``, readies and       pass
                                      ``irq`` at the old edges, B or R handshake
                                      at ``e + 1`` after the first AXI reset edge
training check                        9 of 19 settings fail (the fault report's    19 of 19 pass
                                      six, the old range's ends), -7.5 to -4.9
                                      dB, 180 to 289 errors in 300 symbols
AXI unit bench, 4 seeds               fail, 143 to 144 errors a seed               pass
four-state reset runs                 fail on reset_core and reset_axi             pass
model tests                           54 (before the new ones)                     105 pass
RLS unit bench (9 runs, 12 to 26      n/a (reference changed with the model)       1,222 checks
taps)                                                                              pass
====================================  ===========================================  ==============

The training check also fails on bad input: a sent symbol with its sign
flipped, a raised bar, a window from the other branch, a symbol off the
grid, a missing or empty list (all caught).

Training against the symbols sent, from the bench on the mended RTL (the
table of the fault report, 300 QPSK symbols, LMS held, bar from
double-precision RLS on the same blocks):

========  =========  ======  =========  ====================  ==================  ========
LAMBDA_M  DELTA_EXP  BLOCKS  sigma      release 1.5 (errors)  release 1.6         double
========  =========  ======  =========  ====================  ==================  ========
6         4          1       2.0        -7.2 dB (289)         43.9 dB (0)         43.5 dB
6         0          1       2.0        -6.8 dB (253)         44.7 dB (0)         44.5 dB
4         10         2       2.0        -7.2 dB (264)         44.4 dB (0)         43.4 dB
5         10         3       0.6        -7.5 dB (262)         53.9 dB (0)         53.3 dB
6         10         4       0.05       -7.3 dB (272)         71.5 dB (0)         76.0 dB
6         10         2       2.0        44.8 dB (0)           44.8 dB (0)         44.7 dB
========  =========  ======  =========  ====================  ==================  ========

The bar is double precision less 1 dB below 50 dB and 45 dB above. The
block's own 12-bit output caps the fourth and fifth rows near 70 dB. The
legal-range sweep of ``scripts/rls_study.py --grid`` (LAMBDA_M 4 to 12,
DELTA_EXP 10 to 31, BLOCKS 1 to 4, sigma 0.05 to 2, three channels) misses
the bar at 45 of 360 settings on release 1.5's arithmetic and at none on
release 1.6's, at 12 taps and at 26 (216 settings). With the main tap at
480 of 511, where samples clip, 66 of 360 miss at LAMBDA_M 4 to 6, so the
interface states the range for a main tap up to 440.

Proofs
------

``make equiv-release``, against release 1.5 (``ec9c1da``), with the units
that release 1.6 does not change:

=========================  ===========  =======
unit                       result       time
=========================  ===========  =======
``csr_block``              equivalent   2 s
``csr_block:TAPS=12``      equivalent   2 s
``crossfade``              equivalent   6 s
``pilot_capture``          equivalent   1 s
``pilot_capture:TAPS=12``  equivalent   1 s
``eq_channel``             equivalent   65 s
``eq_channel:TAPS=12``     equivalent   27 s
``rls_gain``               equivalent   15 s
``rls_recip``              equivalent   17 s
``rls_row_sum``            equivalent   12 s
``rls_vector_file``        equivalent   15 s
``rls_weight_unit``        equivalent   29 s
=========================  ===========  =======

The negative test (``make equiv-release-negative``) changes one bit of
``crossfade`` twice (the handover's settle count, the first fade weight),
and the proof fails on each (NOT-EQUIVALENT). The engine, sequencer, lane,
slave, reset synchronizer and top change on purpose and are not proved
against release 1.5. ``make equiv-cut`` proves gain, weight unit and
reciprocal equal to release 1.2's again (the lane left the list, since its
arithmetic changed), ``make equiv-shift-round`` proves the rounding shift
at every parameter set that ``rtl/`` uses, now 51 to 34 bits for ``c``, and
the same proof fails on mutant 12's change at that set (NOT-EQUIVALENT).
``make lane-ranges`` passes unchanged: the products and sums it bounds are
not touched.

Not run
-------

- The engine lockstep and the lane's unit lockstep against release 1.2
  no longer apply, since the arithmetic changed; they run at ``ec9c1da``.
  The engine's control now rests on the RLS unit bench (bit-exact with the
  reference at 12, 13, 24 and 26 taps, with aborts and restarts) and the
  top-level bench, not on random traffic.
- The top-level lockstep against release 1.4 was not run, since the
  function differs by design.
- Power by state was not run on release 1.6.
