Stowage-EQ specification
========================

Stowage-EQ equalizes the two diversity branches of a microwave backhaul modem
and moves the output to the standby branch when the front end reports the
active branch lost. Each branch has its own T/2-spaced complex FIR with a
decision-directed LMS updater. A shared RLS engine trains the standby
equalizer from captured pilot blocks, the trained weights are copied into the
standby's weight file, and the output crossfades from the old branch to the
new one. The block is one flat level on IHP SG13G2, with the core on ``clk``
at 150 MHz and an AXI4-Lite configuration slave on ``aclk`` at 75 MHz.

The behaviour at the ports and registers, with its exact arithmetic and cycle
rules, is given in "Stowage-EQ interface". This note gives the architecture
behind it, the budgets and how we derived them, and the physical plan.
Findings DR-1 to DR-21 are those of "Stowage-EQ design review".

The design parameter is ``TAPS``, from which ``LANES = ceil(TAPS/6)`` and the
decision delay ``D = floor(TAPS/4)`` follow. The requirements plan 24 taps and
accept 12 to 26 after trial synthesis. The block is built at ``TAPS = 12``,
with ``LANES = 2`` and ``D = 3`` (see Units for the choice). Where the
requirements state a figure at 24 taps, we derive it at 24 taps as well.

Data flow
---------

Samples of both branches arrive together on ``smp_valid``, at most once in
any three ``clk`` cycles (50 MS/s at the regular spacing). They pass a pin
register and the pairing logic in the top and are shifted into the delay
lines of both equalizers. A pair of samples completes a symbol, so at the
regular spacing a symbol arrives every six cycles (25 MBaud), and each
equalizer reads its weight file once per tap group in those six cycles.

Each equalizer filters, slices and updates its own weights. The crossfade
unit passes the source branch's output, or a mix of both during a fade, to
the ``sym_*`` registers on the south edge.

On a branch loss, or on a ``TRAIN`` command, ``pilot_capture`` writes pilot
blocks of the target branch into two SRAM buffers used in turn. The RLS
engine trains on each block with the inverse correlation matrix held in six
SRAM banks, and its weight vector is then copied into the target's weight
file. Configuration, status and counters live in ``csr_block`` on ``clk``.
``axi_lite_slave`` on ``aclk`` holds only the handshake and one request.

Units
-----

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_256x48``,
``sram_256x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``). There is one
module per file.

==================  ================================  ================================================  ==============
instance            module                            contents                                          flops
==================  ================================  ================================================  ==============
``u_eq0``,          ``eq_channel``                    ``eq_delay_line``, ``eq_fir`` (LANES MAC lanes),  1,740 each
``u_eq1``                                             ``eq_weight_file``, ``eq_lms`` (LANES lanes),
                                                      ``eq_slicer``
``u_rls``           ``rls_engine``                    three ``rls_lane``, ``rls_vector_file``,          9,800
                                                      ``rls_recip``, weight unit, sequencer,
                                                      six ``pmatrix_bank``
``u_capture``       ``pilot_capture``                 two ``sram_256x32`` buffers and their control     95
``u_fade``          ``crossfade``                     roles, handover control, output mixer             237
``u_axi``,          ``axi_lite_slave`` (``aclk``),    handshake, registers, counters, interrupt         160, 274
``u_csr``           ``csr_block`` (``clk``)
==================  ================================  ================================================  ==============

The flop counts are those of the synthesized netlist of release 1.2 at 12
taps, which has six flops more than run 13's in the RLS engine (Clock
gating). The pin registers, pairing logic, pilot counter and reset
synchronizers of the top hold the other 57 of its 14,102 flops.

The requirements plan about 105,000 cells at 24 taps. The first synthesis
(run 1) counted 207,935 cells at 24 taps, 182,326 at 16 and 162,067 at 12.
The IHP library has no adder cells, so each lane multiplier of the RLS
engine costs 2,000 to 3,000 cells (DR-11). The three matrix lanes and the
reciprocal do not depend on ``TAPS`` and hold about 75,000 cells even at
12 taps, so no length in the accepted range comes near 105,000 cells. By the
requirements' own rule we took the accepted length nearest the planned size,
``TAPS = 12`` (DR-21), and no function was cut. The planned size is
corrected to the count at 12 taps (run 13):

=========================  ===============
item                       run 13
=========================  ===============
cells                      162,564
registers                  14,097
standard-cell area         2,100,970 um2
SRAM macro area            524,076 um2
=========================  ===============

Equalizer
---------

Lane ``l`` owns taps ``6l`` to ``6l+5``. Tap group ``g`` is the set of taps
``6l+g`` of every lane, and the lanes read group ``g`` in cycle ``g`` of a
symbol. Each filter lane reads one weight through a 6:1 select within its
own slice, rounds it half up to 14 bits and saturates it (DR-5), multiplies
it with a 10-bit sample and accumulates. The filter forms ``y = w^H x``, and
the LMS and RLS use the same convention (DR-13).

A symbol's reads and its later LMS update use that symbol's own window of
samples, whatever arrives meanwhile (DR-17). The delay line is therefore
``TAPS + 5`` samples deep, because up to five samples can arrive between a
symbol's edge and its last LMS read.

Pipeline
~~~~~~~~

Cycles are counted from the symbol's edge ``V`` (the pin register of the
pair's second sample is loaded at ``V``). Group ``g`` runs from 0 to 5.

=============================================  =====================
step                                           cycle
=============================================  =====================
pin register, pair end (``smp_pair``)          ``V``
weight and sample read, group ``g``            ``V+2+g``
product ``conj(v)*x``                          ``V+3+g``
lane accumulator                               ``V+4+g``
lane sum, round and saturate (``y_valid``)     ``V+11``
slicer                                         ``V+11``, ``V+12``
error ``e = d - y``                            ``V+13``
``e* x``, group ``g``                          ``V+14+g``
rounding shift by ``mu``, group ``g``          ``V+15+g``
LMS write of group ``g`` takes effect          edge ``V+16+g``
crossfade (three stages, ``sym_valid``)        ``V+14``
=============================================  =====================

The filter latency is therefore ``LY = 11`` cycles, and ``sym_valid`` is high
in cycle ``V+14`` for every symbol that leaves the block. The table holds at
both speed grades: release 1.3 keeps every stage's contents and cycle
(section Timing at 6.0 ns). Both channels have
the same ``LY``, so the crossfade sees both outputs in the same cycle.

LMS loop
~~~~~~~~

A symbol's error must reach its weights within 15 cycles of its last tap
product. The plan for the loop is:

===================================  ======
step                                 cycles
===================================  ======
accumulate the last product          1
lane sum                             1
round and saturate                   1
slice                                2
error ``e = d - y``                  1
``e* x`` for the first group         1
writes of the six groups             6
total                                13
===================================  ======

This leaves 2 cycles of the 15. The filter folds the lane sum and the
rounding into one cycle (the rounding constant enters the adder tree), and
the cycle gained goes to the rounding shift by ``mu``, which the plan did not
count. The loop measures 13 cycles in the equalizer's unit testbench, from
the last product (``V+8``) to the last write (``V+21``), in release 1.3 as
before.

Visibility of an update
~~~~~~~~~~~~~~~~~~~~~~~

Group ``g`` of symbol ``n`` is read in cycle ``V_n+1+g`` and rewritten at
edge ``V_n+16+g``. Symbol ``m`` reads group ``g`` in cycle ``V_m+1+g`` and sees
the new value if ``V_m+1+g >= V_n+16+g``, that is if ``V_m - V_n >= 15``. The
offset does not depend on ``g``, so a symbol sees an update on all of its
taps or on none, and every symbol is filtered with one consistent weight
vector.

Consecutive symbols are two sample spacings apart, and a spacing is at least
3 cycles. At the regular spacing ``V_{n+2} - V_n = 12`` and
``V_{n+3} - V_n = 18``, so an update reaches the third symbol after its own.
It reaches symbol ``n+2`` when the four spacings in between add at least 3
cycles to the regular 12 (one spacing of 6 cycles, or one of 4 and one of 5),
and symbol ``n+1`` after a pause that makes ``V_{n+1} - V_n`` at least 15.
The model therefore takes the cycle of every ``smp_valid`` and applies this
rule directly (DR-1).

Accumulator width
~~~~~~~~~~~~~~~~~

A complex term ``conj(v)*x`` is the sum of two products of a 14-bit weight
and a 10-bit sample. Each product reaches ``2^22`` in magnitude, so their sum
reaches ``2^23`` and a term needs 25 bits. Adding ``TAPS`` terms grows the
word by ``ceil(log2 TAPS)`` bits, 4 at 12 taps and 5 at 24, which gives
29 bits for the sum of the lanes (30 at 24 taps). A lane adds only six terms
and its accumulator needs 28 bits. This is the worst-case form of
the word-length growth of an accumulated partial sum in "Tap
Delay-and-Accumulate Cost Aware Coefficient Synthesis Algorithm for the
Design of Area-Power Efficient FIR Filters", Section II. We do not use the
statistical narrowing discussed there, because the weights adapt and nothing
bounds their distribution. The RTL sizes the sum by the padded tap count
``6*LANES``, which gives the same width at 12 and 24 taps and never less
elsewhere.
The output keeps the bits from 11 up and saturates them to 12 bits.

Weight file
~~~~~~~~~~~

The weight file holds ``TAPS`` weights of 24+24 bits in flops. It has a
read port for each filter lane and each LMS lane, four at 12 taps and the
eight of the requirements at 24. Each port selects only within its own
lane's six taps, so every weight drives exactly two read multiplexers. It
is written by the LMS lanes and by the handover copy, and a copy write wins
when both meet on one weight. Each weight has its own clock gate, since it
changes at most once a symbol.

Slicer and LMS
~~~~~~~~~~~~~~

The slicer decides at the current order, from QPSK to 2048-QAM, with the
cross orders built by removing corners. In pairs ``D`` to ``D+63`` of a pilot
block a tracking equalizer uses the pilot decision from the ``PILOT`` words
and ``PILOT_AMP`` instead. The LMS product ``conj(e)*x`` is rounded half up by
``MU_SHIFT`` before it is added, which avoids the bias of a truncating shift.

RLS engine
----------

The engine runs exponentially weighted RLS on the captured pilot symbols,
from ``P = 2^-d * I`` and ``w = 0``, with ``lambda = 1 - 2^-m`` in every
update. ``d`` is ``DELTA_EXP``, raised to a floor that depends on ``m`` and
the number of blocks (see Forgetting factor). The
number formats, the block exponent and the exact update are given in
"Stowage-EQ interface", section RLS engine. The normalization keeps the
largest part of the stored matrix near ``2^21``, which leaves two bits of
headroom in 24 bits for the growth of one update.

Fused pass
~~~~~~~~~~

Each update makes one pass over ``P`` in row-major order. Lane ``l`` takes
entries ``3c+l`` in cycle ``c``, so the three lanes work on adjacent columns of
one row (DR-6). In each cycle each lane:

- reads ``P(i,j)`` from its bank of the old parity and writes
  ``P'(i,j) = lambda^-1 (P(i,j) - k_i pi_j*)`` to the bank of the other parity
- forms ``P'(i,j) u'_j``, and the three products are added into ``pi'_i`` for
  the next update, whose input vector is already captured
- tracks the largest part of ``P'`` for the next block exponent

A pass is ``ceil(TAPS^2/3)`` cycles at every size: 48 at 12 taps, 192 at 24
and 226 at 26. Each bank holds that many entries of its lane and parity, 48
of its 256 words at 12 taps and 192 at 24. When ``TAPS`` is not a multiple
of three, a cycle can straddle two rows and the last cycle holds fewer than
three entries. The first pass of a training reads the scaled identity as a
generated pattern instead of the banks.

Turnaround and interval
~~~~~~~~~~~~~~~~~~~~~~~

The turnaround runs from one update's last matrix read to the next update's
first and must be 28 cycles or fewer.

=================================================  ======
step                                               cycles
=================================================  ======
lane drain (bank read, products, ``pi'`` adder)    6
``alpha = lambda + u'^H pi'`` from the last row    3
normalization and seed table                       2
two Newton steps ``r <- r(2 - alpha r)``           10
first gain ``k'_0 = r pi'_0``                      3
bank address                                       2
total                                              26
=================================================  ======

Release 1.3 keeps this table at 6.0 ns: 26 of the 28 cycles, and every
step in the cycles above.

The update interval is then 48 + 26 = 74 cycles at 12 taps, within the
limit of ``TAPS^2/3 + 28`` (76). The requirements state the interval at
24 taps, 220 cycles or fewer, and there it is 192 + 26 = 218 cycles. At
26 taps it is 226 + 26 = 252 cycles, within 253.3. The RLS engine's unit
bench measures the interval and the turnaround at 12 taps and also at 24 and
26 taps. A block takes one read-only pass and 64 updates,
``65 * 74 = 4,810`` cycles (32.1 us) at 12 taps, so a training of four
blocks needs at least 19,240 cycles (128.3 us) of engine time.

The seed table gives about 8 correct bits of ``1/alpha`` and each Newton step
doubles them, so two steps reach the 16-bit mantissa of the reciprocal.

The weight unit updates ``w += k e*`` and forms the next a priori error
``e' = d' - w^H u'`` during the pass. It needs ``2*TAPS`` cycles (24 at
12 taps), inside the pass at every size, and has its own four multipliers.
Sharing one multiplier among the reciprocal, the gain and the weight unit
would save about 5,000 cells and was not done (run 1).

The vector file holds, in flops, the input window of ``TAPS+2`` samples (from
which both ``u`` and ``u'`` are read), the gain ``k``, ``P u`` for this update
and the next (``pi`` and ``pi'``) and the RLS weights, each of ``TAPS``
entries. Each lane reads its own ``pi_j`` and ``u'_j``, and all three share
``k_i``. The whole engine, vector file included, runs on one gated clock,
which is off while the engine is idle.

Forgetting factor
~~~~~~~~~~~~~~~~~

``lambda^-1 = 1 + 2^-m + 2^-2m + ...`` is applied by shift and add. We take
eight terms as ``(1 + 2^-m)(1 + 2^-2m)(1 + 2^-4m)``, three adders in a
linear chain. Three is the minimum adder depth for eight nonzero digits,
``ceil(log2 8)``, as set out in "Hardware-efficient FIR filters with reduced
adder step", section Structural implementation. The neglected tail is below
``2^-31`` of the value at ``m = 4``, and the operand carries 8 guard bits, so
the result stays within 1/32 of the mantissa's last bit for ``m`` from 4 to
12 (DR-16).

The operand is ``(Pm << 8) - c``, with ``c`` kept to 8 bits below the
mantissa's last bit (34 bits a part), so that rounding ``c`` takes no part of
the factor from entries near ``c``. The wider ``c`` adds 48 flops over the
three lanes. The divide applies in every update but a read-only pass.

The divide makes ``P`` grow by ``1/lambda`` per update in the directions
that the regressor leaves unexcited. With a channel three symbols long a
T/2 equalizer of ``TAPS`` taps has ``TAPS/2 - 2`` of them (4 at 12 taps).
Over four blocks at ``m`` 4 that is 23.8 bits, more than the 24-bit
mantissa can hold beside the excited directions. We
therefore start ``P`` smaller where the training is long and lambda small:
``DELTA_EXP`` below ``d_min(m, B)`` acts as ``d_min``, from 10 (``m`` 5 to
7 with one block) to 30 (``m`` 4 with four blocks). The sequencer takes
``d_min`` from a 36-entry table at the training's start edge. The start
value's weight decays by ``lambda^t`` like any pilot's, so at small ``m`` the
floor leaves the trained vector unchanged in the excited directions and
keeps the unexcited taps small. The reset ``DELTA_EXP`` is 14, the floor of
``m`` 6 with four blocks, so the reset values are accepted with every
``BLOCKS`` ("Stowage-EQ interface", section RLS engine, Range of the
arithmetic; RR-5).

Measured with ``scripts/rls_study.py --grid`` (block against
double-precision RLS at the same ``lambda`` and ``d``, weights rounded to
the weight format, bar as in Verification), three channels and three seeds
a setting, main tap at 338 of 511 (run 48):

=====  =======================  ==========  ===========  ===================  ==============
taps   carrier step             settings    trials       judged trials that   largest peak,
                                missing     judged       peak above 4         judged trials
=====  =======================  ==========  ===========  ===================  ==============
12     none                     0 of 324    2,916        0                    2.98
12     45 degrees, block 1      0 of 324    2,376        33                   10.17
12     45 degrees, block 2      0 of 324    2,511        27                   10.38
12     90 degrees, block 1      0 of 324    2,540        205                  12.46
12     90 degrees, block 2      0 of 324    2,658        163                  16.84
12     180 degrees, block 1     0 of 324    2,500        254                  17.02
12     180 degrees, block 2     0 of 324    2,576        169                  16.97
26     none                     0 of 324    2,916        0                    2.96
26     45 degrees, block 1      0 of 324    2,356        39                   7.32
26     45 degrees, block 2      0 of 324    2,511        32                   5.63
26     90 degrees, block 1      0 of 324    2,516        199                  11.94
26     90 degrees, block 2      0 of 324    2,603        125                  9.65
26     180 degrees, block 1     0 of 324    2,438        200                  14.81
26     180 degrees, block 2     0 of 324    2,536        139                  12.93
=====  =======================  ==========  ===========  ===================  ==============

The 324 settings are every ``LAMBDA_M`` from 4 to 12, ``DELTA_EXP`` of
``d_min``, 20 and 31, ``BLOCKS`` 1 to 4 and sigma 0.05, 0.6 and 2 LSB, 9
trials each. A trial is judged where the double-precision weights end with
every part below 3.9, whatever they reach on the way; the others end
outside the weight format, and the block's copy saturates there as the
equalizer's range requires. With release 1.7's saturation at every update
the same runs miss 6 to 15 settings wherever there is a step (run 48).
``+-64`` leaves a factor of 3.8 above the largest peak of a judged trial.
Without a step the study also passes at main taps of 400 and 440 (run 46).

Blocks
~~~~~~

A block's last update writes ``P`` without forming ``pi'``, because the next
block's first window is not yet captured. Once it is, a read-only pass forms
its first ``pi`` (DR-7). The measurement registers time the updates within a
block only, and waits and read-only passes are counted in registers of their
own.

Capture and decision delay
--------------------------

A T/2-spaced filter of ``TAPS`` taps spans ``TAPS/2`` symbols, and its centre
lies ``TAPS/4`` symbols back. The equalizer output of pair ``k`` therefore
estimates the symbol sent in pair ``k - D``, with ``D = floor(TAPS/4)``, and
training pairs pilot ``p`` with the window that ends at pair ``p + D``.

The regressor of pilot ``p`` is ``u_j = s_{2(p+D)+1-j}`` for ``j`` from 0 to
``TAPS-1``, with ``s_0`` the marker sample. The oldest sample used is
``s_{2D+2-TAPS} = s_{-H}`` with ``H = TAPS - 2 - 2D`` (4 at 12 taps), and the
newest is ``s_{2(63+D)+1}`` (133). A block is therefore
``H + 2(64 + D) = 2*64 + TAPS - 2`` samples, 138 at 12 taps and 152 at 26,
one sample (10+10 bits) a word of a 256-word buffer. The last sample is the
second of pair ``63 + D``, so the pilot period must be at least ``64 + D``
symbols (67).

Capture arms a buffer, waits for a marker with at least ``H`` samples of
history, and writes the block. The next block goes into the other buffer
while the engine trains on the first. A marker that finds no free buffer is
an overrun.

Handover and crossfade
----------------------

The handover is aligned to the first symbol ``h`` whose edge is at or after
the end of training. The copy writes ``LANES`` weights a cycle, each in its
lane's write slot, and acts on the target as the update of symbol ``h``
would (DR-14). The output then moves linearly from the old branch to the
new over ``N = 16 << FADE_LOG`` symbols (16 to 256).

``ACQUIRED`` is 0 after reset, and no symbol leaves until a training started
by the ``TRAIN`` command has copied its weights. After a fade the old branch
is LOST with its LMS held, and a later loss of the source always trains it.
The roles, the state table of the strobes and the held strobes are given in
"Stowage-EQ interface", section Roles and handover.

Memories
--------

=========================  ===================================  =====  ======================  ============================================
bank                       macro                                count  size (um)               use
=========================  ===================================  =====  ======================  ============================================
P matrix, lane, parity     ``RM_IHPSG13_1P_256x48_c2_bm_bist``  6      596.48 x 118.78         ``ceil(TAPS^2/3)`` entries of 24+24 bits
pilot capture              ``RM_IHPSG13_1P_256x32_c2_bm_bist``  2      416.64 x 118.78         one sample a word, used in turn
=========================  ===================================  =====  ======================  ============================================

A P bank covers 70,850 um2 and a capture buffer 49,488 um2, so the macros
take ``6 * 0.07085 + 2 * 0.04949 = 0.524`` mm2. ``A_DLY`` is tied high, the
BIST pins are tied off and ``A_BM`` is all ones. There is no memory BIST.
Release 1.5 puts the P banks on 64x64 macros up to 13 taps, with the unused
bits masked (Memories at 12 taps); from 14 taps it builds this table.

The read cycle binds the placement of the banks:

==============================================================  ==========  ==========
item                                                            6.666 ns    6.0 ns
==============================================================  ==========  ==========
``clk`` period                                                  6.666       6.000
clock to ``A_DOUT``, slow corner (1.08 V, 125 C), light load    5.26        5.26
setup uncertainty                                               0.20        0.20
left before the capturing flop                                  1.21        0.54
5% late derate on the macro arc                                 0.26        0.26
setup of the scan flop (``sg13g2_sdfrbp_1``, sharp slews)       0.32        0.32
left for the wire and the clock skew                            0.62        -0.04
SRAM clock lead (macro branch early)                            0.30        0.30
left with the lead                                              0.92        0.26
==============================================================  ==========  ==========

``A_DOUT`` therefore goes straight into a flop placed at the macro's pins,
with no logic in front of it, and the macro clock branch is built early
rather than late. The setup figure is read from the library table at the
sharpest slews and is an estimate. At 6.0 ns the read cycle closes only
with the lead: the macros take their clock 0.3 ns before the flops that they
feed, which their address and enable inputs afford (1.05 ns of slack at
6.0 ns, run 32). Routed at 6.0 ns the worst read path has +0.161 ns (run 32).

Floorplan
---------

Outline
~~~~~~~

The outline is an L: a 3:2 bounding box less its north-east 40% by 40%,
which belongs to the digital front end. We size it so that cells and macros
fill 61% of the L, and the notch has no rows, no power and a routing
blockage on every layer.

The floorplan script sizes the L from the areas in the netlist. For the
netlist of run 13:

- cells and macros take 2,100,970 + 524,076 = 2,625,046 um2
- at 61% the L must be 2,625,046 / 0.61 = 4.303 mm2
- the L is ``0.84 W H`` with ``W = 1.5 H``, so ``H = sqrt(4.303 / 1.26) = 1.848`` mm
- ``H`` is rounded to whole rows (3.78 um) and ``W`` to whole sites (0.48 um),
  and so is the notch at ``x >= 0.6 W`` and ``y >= 0.6 H``

This gives the outline of run 13:

=============================================  ==================================================
item                                           run 13
=============================================  ==================================================
core bounding box                              2,772.48 x 1,848.42 um (5,776 sites, 489 rows)
core notch corner, from the core's origin      1,663.68 um (3,466 sites), 1,107.54 um (293 rows)
core notch corner, in die coordinates          x 1,673.76 um, y 1,118.88 um
core L area                                    4,303,220 um2
utilization of the L                           61.0%
die margin on each side                        10.08 um (x), 11.34 um (y)
die bounding box                               2,792.64 x 1,871.10 um
die notch corner                               x 1,683.84 um, y 1,130.22 um
=============================================  ==================================================

The lower band is the part of the L below the notch, 1,107.54 um tall. The
die is the L itself, so the notch edges are block edges. The outline is
fixed at RTL freeze. After routing the block holds 180,395 instances, fill
and decap left out and the eight SRAMs included, which fill 69.7% of the L
(run 14).

Release 1.4 has its own outline, drawn by the same rule from its own
netlist (Area at 150 MHz):

- cells and macros take 1,730,615 + 524,076 = 2,254,691 um2 at the floorplan
- at 61% the L must be 2,254,691 / 0.61 = 3.696 mm2
- ``H = sqrt(3.696 / 1.26) = 1.713`` mm, so 453 rows, and ``W = 1.5 H``
  gives 5,351 sites

=============================================  ==================================================
item                                           release 1.4
=============================================  ==================================================
core bounding box                              2,568.48 x 1,712.34 um (5,351 sites, 453 rows)
core notch corner, from the core's origin      1,541.28 um (3,211 sites), 1,028.16 um (272 rows)
core L area                                    3,695,321 um2
utilization of the L                           61.0%
die bounding box                               2,588.64 x 1,735.02 um
die area                                       4,491,342 um2, 14.0% below release 1.2's
=============================================  ==================================================

The lower band is 1,028.16 um, which holds the P column's 1,019.52 um with
8.6 um to spare. The column, the capture pair, the pin edges and the grid
keep their rules, so every macro keeps its place relative to the core's
south-west corner and the capture pair stands above the column in the upper
band. The routed cells and SRAMs fill 72.6% of the L, against 69.4% in
release 1.2, and the router leaves no violation (run 39).

P column
~~~~~~~~

The six P banks stand in the west column of the lower band as three facing
pairs, one pair a lane, lane 0 at the bottom. Each pair has a channel of at
least 80 um between its banks for the bank registers, and pair backs are
20 um apart. The column is

``3 x (2 x 118.78 + 80) + 2 x 20 = 992.7`` um

tall. With the 20 um macro halo at the south core edge and at the band's top,
the lower band must be 1,032.7 um, which holds while ``H >= 1.72`` mm
(DR-19). If the outline comes out lower, the top pair moves to the upper
band, east of the capture buffers.

As placed, the upper bank of each pair and the next pair start on a row
boundary, which makes the column 999.52 um (run 13). The bottom pair stands
on the south core edge, so its halo lies outside the core, and the column
with the halo at its top needs 1,019.52 um. The lower band is 1,107.54 um, so
the column fits with 88 um to spare, and the band is 74.8 um above the
1,032.7 um minimum. ``scripts/check_floorplan.py`` checks the condition at
every placement.

Macros and regions
~~~~~~~~~~~~~~~~~~

The data flow runs from the notch westward into the RLS engine and southward
to the symbol pins.

- In each P pair the even bank's pins face up (MX) and the odd bank's face
  down (R0). Each channel opens east onto its lane.
- The two capture buffers form a facing pair on the west edge of the upper
  band, directly above the P column, with the capture logic in their channel.
  ``u_axi`` and ``u_csr`` lie above them, where the AXI, scan and ``aclk``
  pins are.
- The RLS lanes lie east of their pairs, and the vector file, reciprocal and
  sequencer east of the lanes, between the lanes and both equalizers.
- ``u_eq0`` fills the east part of the upper band against the west-facing
  notch edge and its sample pins. ``u_eq1`` lies under the north-facing notch
  edge and its pins.
- Each lane's weight registers, the lane registers that they feed and the
  selects and adders between them are fenced in a square at the inner notch
  corner, two squares side by side at 12 taps, so that every weight flop lies
  within 500 um of the lane registers it feeds (DR-10). The rest of each
  equalizer is not fenced.
- ``u_fade`` and the symbol output registers lie on the south edge under
  ``u_eq1``.

Macros keep a 20 um halo, and the channels get soft blockages at their mouths
if global routing shows overflow there. Release 1.3 keeps release 1.2's macro
places and lane fences: on 1.2's layout at 6.0 ns no failing group's worst
path spent more than 0.10 ns in wires (run 31), so no move would shorten a
binding path. Signals use Metal1 to Metal5, and
Metal5 is the only signal layer over the macros.

Pins
~~~~

Ports are placed at their edges by script. The edges follow the data flow:

- branch 0 samples on the west-facing notch edge, branch 1 samples on the
  north-facing notch edge
- ``smp_valid``, ``smp_pilot``, ``loss_strobe``, ``loss_branch``, ``clk`` and
  ``rst_n`` at the inner notch corner
- the ``sym_*`` outputs on the south edge
- the AXI ports, ``irq``, ``aclk``, ``aresetn`` and the scan ports on the west
  edge

The port budgets are listed in "Stowage-EQ integration notes".

Power grid
----------

VDD and VSS are carried by:

- Metal1 rails along the rows
- TopMetal1 straps (vertical) over the whole L, joined to the rails by via
  stacks
- Metal5 stripes over each SRAM, crossing its Metal4 supply pins and joined
  to the TopMetal1 straps

The TopMetal1 straps are the block's supply pins. TopMetal2 stays free for
the chip's power and routing, and the notch has no grid. The static drop
limit is 3% per rail, which is 36 mV at the 1.2 V supply of the power
analysis. It is analysed with sources at the crossings of an assumed chip
TopMetal2 pattern, which "Stowage-EQ integration notes" state with the
measured drop (DR-20). Our own script checks the DC current density against
the technology LEF's limits from the current files of the sign-off run.

Clocks and resets
-----------------

=========  ==================  ==================  ===========  ===============================================
clock      func, release 1.8   func, release 1.3   shift        source
=========  ==================  ==================  ===========  ===============================================
``clk``    6.666 ns            6.0 ns              40 ns        pin at the inner notch corner
``aclk``   13.332 ns           12.0 ns             40 ns        pin on the west edge, ``clk``/2 from the same source
=========  ==================  ==================  ===========  ===============================================

Release 1.8 is delivered at 6.666 ns (150 MHz), like releases 1.2 and 1.4
to 1.7. Release 1.3 is the 6.0 ns speed grade (166.7 MHz, up to 27.8 MBaud at
six clocks a symbol). At the requirements' 25 MBaud and 50 MS/s a sample
arrives every 3.33 ``clk`` cycles of 1.3 (3, 3, 4), while the workload run
keeps its 3-cycle spacing, 55.6 MS/s at 6.0 ns, so its power is an upper
bound for 25 MBaud. The constraints take every clock figure from one
variable, ``core_period``, which is 6.666 unless set, so both grades are
timed from the same files. Port budgets stay in ns at both grades.

``aclk`` is divided from the source of ``clk`` and its rising edges are
aligned with every other ``clk`` edge. The two clocks are related, so the
request and response between ``u_axi`` and ``u_csr`` cross on timed paths of
one ``clk`` period. A request taken at ``aclk`` edge ``A`` reaches ``u_csr`` at
``clk`` edge ``A+1``, and the response is taken at ``aclk`` edge ``A+2``.

Each weight, each equalizer's delay line and the whole RLS engine have a
clock gate (``sg13g2_slgcp_1``), 27 in all at 12 taps in releases 1.0 and
1.1. The built ``clk`` tree of release 1.0 has 14,169 sinks (13,935 flops,
226 spare flops and eight SRAMs, run 14) and respects the library's fanout
of 8. Release 1.2 adds the gates below.

Clock gating
~~~~~~~~~~~~

Sign-off counts about 6.5 uW for each flop whose clock runs at 150 MHz,
even while it holds its value, and in release 1.1 the flops took 79.1 mW and
the clock network 26.3 mW of the 156.3 mW workload figure (run 23). Most of
the engine's flops were clocked on every cycle of a training, though the
vector file loads one entry at a time and the lanes, gain and weight unit
work in only part of each update. Release 1.2 gates them, with a goal of at
most 133 mW on the same workload, and reads 127.2 mW (run 29).

Every gate is a ``clock_gate`` instance with ``scan_en`` on its test enable.
Two kinds are used:

- Load gates replace an existing load enable. The gate's enable is the whole
  load condition (clear branches included), and the register loads exactly
  in the cycles in which it did before, so the netlist stays provably equal
  to release 1.1's with gates read as enables.
- Pipeline gates stop a pipeline while no entry is in flight. The valid bits
  travel in the engine's control pipeline, which is gated on their OR with
  the sequencer's ``lane_valid`` (stage 0, combinational), so the first
  entry of a pass is taken and the last stage always clears. A unit's gate
  also covers its own start, restart and output pulses (``wr_we``,
  ``err_load``, ``q_done``, ``done``), so that every pulse register clears.
  Registers of a stopped pipeline hold stale data in idle cycles where
  release 1.1 shifted in don't-care values.
  Every reader of those registers qualifies them with the matching valid
  bit (row sums, bank writes, the largest-magnitude compare), so no port or
  register that can be seen differs. These groups are not provable against
  release 1.1 by a combinational proof, and the testbenches cover them.

RLS engine, all below the engine gate (two gates in series):

=======================  ======  =====  ==============================================  ========
group                    flops   gates  enable                                          kind
=======================  ======  =====  ==============================================  ========
``kap`` entries          576     12     ``kap_we`` and ``kap_widx`` = entry             load
``pi'`` entries          576     12     ``pnext_we`` and ``pnext_widx`` = entry         load
weight entries ``wr``    576     12     train start, or ``wr_we`` and ``wr_widx``       load
``pi``                   576     1      ``copy_pim`` or a pass read (rotation)          load
window slots             280     14     shift, or a capture write to the slot           load
matrix lanes             3,753   3      an entry of the lane in stages 0 to 9           pipeline
bank output registers    288     6      a read of the bank in the cycle before          pipeline
control pipeline         402     1      any valid bit in stages 0 to 10                 pipeline
gain unit                303     1      restart, start, issue or a valid product        pipeline
weight unit              1,165   1      restart, a stream start or active, a valid      pipeline
                                        stage, an error load or a weight write
reciprocal               214     1      restart, start, a Newton phase or ``done``      pipeline
row sums                 412     1      restart, a lane term, a finished row, a Q       pipeline
                                        term or ``q_done``
pilot and amplitude      140     1      training start                                  load
copy port (``clk``)      96      1      ``copy_rd``                                     load
=======================  ======  =====  ==============================================  ========

The counts are those of the synthesized netlist at 12 taps, 9,704 flops
behind 67 new gates. The sequencer, the reciprocal's two shift amounts
(which follow ``E`` on every cycle), the largest-magnitude registers and the
pilot symbol registers (347 flops) stay on the engine gate alone, and the
measurement counters (96) on the free ``clk``. The copy port is on the free
``clk``, with its own gate, because the copy runs after the engine has gone
idle. Each bank's output register adds one flop for the read of the cycle
before, so the engine holds 9,800 flops.

Release 1.4 keeps every gate and enable but changes the groups' sizes in
the engine (Area at 150 MHz), by unit synthesis at 12 taps: matrix lanes
3,333 flops (1,111 a lane), control pipeline 23, gain unit 234, weight
unit 938, reciprocal 194 and row sums 355. ``pi`` now loads only on
``copy_pim``, since the lanes read it by column, and the three
largest-magnitude registers became one 24-bit OR register, so the readers
of stale registers are the row sums, the bank writes and that OR, masked
by the bank writes. The block has 12,869 flops (run 38).

Outside the engine, register groups of at least 8 flops with one load
condition get load gates, 593 flops behind 37 gates:

=======================  ======  =====  ==============================================
group                    flops   gates  enable
=======================  ======  =====  ==============================================
``u_csr`` pilot bytes    128     16     a write to the word with the byte's strobe
``u_csr`` amplitude      8       1      a write to ``PILOT_AMP`` with strobe 0 or over
                                        2047
``u_csr`` counters       64      4      counter clear, or the event below saturation
``u_csr`` response       33      1      reset or a request taken
``u_fade`` tags          48      4      a pair edge at the tag's write slot
``u_fade`` fade count    9       1      a fade step
``u_fade`` mix, product  127     2      ``y_valid``, the mix stage's valid
``u_capture`` pointers   32      4      the capture unit's own write and take terms
channel pilot registers  144     4      a pair edge, and its delayed copy
=======================  ======  =====  ==============================================

Port registers stay on the free clocks, so that the port budgets and the
port skew keep release 1.1's clock arrival, and so does the AXI slave,
whose request registers cross to ``clk`` in one period. In all, 12,129 of
the 14,102 flops are behind a gate, against 11,434 of 14,096 in release
1.1, and the block has 131 gates. The filter, LMS and slicer pipelines load
on every cycle while the equalizers track and stay on the free clock.

Enable timing. The gate's latch samples the enable while the clock is low,
so the enable must settle before the rising edge at the gate's clock pin.
That pin sees the edge earlier than the group's flops by the gate's own
subtree. Measured on the routed layout of release 1.3 (``make
clock-report``), the subtree below the engine gate is 2.01 ns deep to its
latest direct sink, below a lane gate 1.26 to 1.46 ns, below the weight,
row-sum and reciprocal gates about 1.0 ns and below an equalizer weight
gate 0.95 ns. For a launching flop as deep as the group's flops:

=================================================  ==========  ==========
item                                               lane gate   engine gate
=================================================  ==========  ==========
period                                             6.000       6.000
setup uncertainty                                  -0.20       -0.20
subtree below the gate                             -1.46       -2.01
clock to Q of the launching flop                   -0.45       -0.45
latch setup                                        -0.20       -0.20
5% derate on about 4 ns of clock and data          -0.20       -0.20
left for the enable logic and wire                 3.49        2.94
=================================================  ==========  ==========

At 6.666 ns, with the 0.7 ns lane subtree that the first plan assumed, 4.96 ns
were left. The engine's enables are built from registers through at most an
index compare and an OR of up to 33 valid bits, about 1.5 ns. The deepest
enables are the CSR groups' write decodes, which start at the AXI request
registers on ``aclk``, and the engine gate's own, from the crossfade's
training start. The flow times them as ordinary setup checks at the gates'
enable pins, read after the tree and routed (``make clock-report``). In
release 1.2 the worst had 0.54 ns of slack and the worst hold 0.20 ns
(run 28). In release 1.3 the worst, the retrain gate of ``u_csr`` behind the
AXI request register, has +0.524 ns in sign-off and the worst hold
+0.235 ns (run 33).

Tree. A gate is an ordinary cell that the placer puts among its group's
flops. The tree builder treats its clock pin as a sink of the tree above and
builds a tree of its own below it, keeping the fanout of 8. The engine's
groups sit below the engine gate, so the engine's subtree now has two
levels of gates. The builder balances gated against free branches only
coarsely, so the skew and the hold repair are judged after the tree, before
routing.

Both resets are asserted asynchronously at their pins and pass two-stage
synchronizers in their own domains, so the internal resets are asserted and
released at clock edges (DR-2). The core flops use the core reset on their
asynchronous reset pin, three ``clk`` flops after the synchronizer.
``u_axi`` closes its channels from the synchronizer's output, which it takes
on a path of one ``clk`` period like the requests, and opens them only once
the core reset has ended. It sees that signal at ``aclk`` edges only, one or
two ``clk`` edges late, and the three flops cover that and one edge more, so
the last beat it takes reaches ``u_csr`` at the first core reset edge at the
latest and is answered SLVERR. The slave's own flops use the synchronized
AXI reset on their asynchronous reset pin, so its outputs are low right
after the first AXI reset edge. ``u_csr`` takes the synchronized AXI reset
too, and its flops that feed ``u_axi`` are reset synchronously by the core
reset.

Each reset must be held for at least 8 ``clk`` cycles, which is 4 ``aclk``
cycles. A pin held low that long is sampled low at three or more ``aclk``
edges, whatever its phase, so the ``aclk`` side of either reset stays
asserted for at least three ``aclk`` cycles. That covers the two ``aclk``
edges that a request and its response need to cross and return, so every
crossing register is cleared on both sides in one reset. The ``clk`` side
alone would need half as long. The internal core reset ends 5 ``clk``
cycles after the pin is released, and the AXI reset 2 ``aclk`` cycles.

Timing at 6.0 ns
----------------

Release 1.3 is the 6.0 ns grade of the block, with release 1.2's function,
cycles, ports, registers and outline.

Measured first
~~~~~~~~~~~~~~

Release 1.2's routed layout, timed by sign-off with the functional
constraints at 6.0 and 12.0 ns (run 31), misses 1,101 of 28,741 setup
endpoints at the slow corner, by -0.379 ns at worst and -136.4 ns in all.
Hold, the shift mode and the typical and fast corners pass. Each failing
register group's worst path, timed again on the layout
(``make endpoint-table``), gives the group's cause by rule: an SRAM start,
a gate's enable pin or a port first, then a capture clock more than
0.15 ns earlier than the launch clock after pessimism removal (clock
arrival), wire delay 35% or more of the data path, a fanout above 8, xor,
xnor and and-or-invert cells (``a21o``, ``a21oi``, ``o21ai``) a quarter or
more of the logic stages (wide operator), and logic depth otherwise. A
wire's load shows in its driver's delay, which the wire share leaves out,
so that share is a lower bound.

=================  =========  ==========  ========  =================================================
cause              endpoints  worst (ns)  TNS (ns)  groups
=================  =========  ==========  ========  =================================================
clock arrival      340        -0.379      -60.85    sequencer to lane coefficients ``c_re``, ``c_im``
                                                    and operands ``op1_b``; weight unit ``step``;
                                                    both channels' products; crossfade symbol
wide operator      447        -0.359      -49.79    lane multipliers' partial sums (``u_mult*``),
                                                    lane products, weight unit and gain multipliers,
                                                    reciprocal, row sums
logic depth        313        -0.291      -25.76    vector file ``kap`` entries, reciprocal ``af``,
                                                    lanes' ``pm_new`` and ``prod_rr``
clock gate enable  1          -0.038      -0.04     ``u_csr`` retrain gate, from the AXI request
                                                    register (``aclk`` to ``clk``, one period)
SRAM clock to Q    0          n/a         0         read paths pass with the 0.3 ns lead
port budget        0          n/a         0         pin registers at every port
wire length        0          n/a         0         no group's worst path has over 0.10 ns of wire
fanout             0          n/a         0
=================  =========  ==========  ========  =================================================

Every failing path spends 5.4 to 5.8 ns in cells and at most 0.10 ns in
wires, and the deepest lacks 0.379 ns, 6.3% of the period. The layout of
release 1.2 was synthesized, placed and repaired against 6.666 ns, where
its worst path had 0.29 ns to spare, so none of these cones was ever made
faster than that. Release 1.2's layout at 6.0 ns reads 141.3 mW on the
workload (run 31), 127.2 mW times 6.666 / 6.0: sign-off's power takes the
frequency from the workload run, whose period comes from the design file.

Plan by class
~~~~~~~~~~~~~

==================  ===================================================  ==========================================
class               fix, at its cause                                    stage contents and cycles
==================  ===================================================  ==========================================
wide operator,      synthesis at the 6.0 ns target, read from the        unchanged: every register stays, in its
logic depth         functional constraints, which chooses faster adder   cycle, so the LMS loop stays 13 of 15
                    and multiplier structures in these cones; timing-    cycles and the RLS turnaround 26 of 28
                    driven placement and repair at 6.0 ns
clock arrival       the tree is built again for the 6.0 ns netlist and   unchanged
                    the repair after it reads propagated clocks, OCV
                    and pessimism removal at 6.0 ns; the engine keeps
                    its two gate levels, which release 1.2's power
                    needs; the routed repair then delays the clocks of
                    late registers (useful skew), except those of port
                    registers and synchronizers
clock gate enable   repair at 6.0 ns; the path is one ``clk`` period at  unchanged
                    both grades
SRAM clock to Q     the 0.3 ns macro clock lead stays (table in          unchanged
                    Memories); the read flop stays at the macro's pins
routed repair       setup margin 5% of the period (0.3 ns at 6.0 ns),    none
                    hold margin 0.1 ns, as in release 1.2
floorplan           unchanged: no class is wire-bound                    none
==================  ===================================================  ==========================================

Retiming inside the existing cycles is held in reserve for a group that
placement leaves more than 5% of the period short, or that sign-off finds
short after routing. It would stay inside one unit's pipeline and leave the
port registers, the SRAM read registers (``rdata_q``), the synchronizers and
the CSR crossing registers where they are, and the locked testbench, the
unit testbenches (LMS loop, turnaround) and a sequential proof against
release 1.2 would judge it. Run 32 measured the flow
at 6.0 ns with release 1.2's RTL before any such change, and no group
needed one, so the 1.3 RTL is release 1.2's and no cycle moves at the ports
or inside.

The power goal is at most 148 mW, release 1.2's 133 mW budget at the same
energy a cycle. The plan spends it only on what repair at 6.0 ns adds
(upsized cells, buffers, hold cells and clock buffers), recorded by class
against release 1.2 in run 32.

Useful skew. The routed repair ends a narrow miss by delaying the clock of
a late register with a pair of small inverters, which gave the first layout
0.07 ns in the flow's figure (run 32). In release 1.3 it moves the clocks of about 680
registers. Port registers and synchronizers are kept
out of it (run 33): a moved port register shifts its port's timing away
from the mean arrival that the budgets count from, and run 32 had moved 20
of the ``sym_*`` registers. SRAM read registers may move, which adds to the
macros' lead in their read cycle (56 of 288 in run 33).

SRAM lead window. With the read path at +0.161 ns and the macros' inputs at
+1.05 ns of setup and +0.147 ns of hold (run 33), the 0.3 ns lead may shrink
by 0.16 ns before the read path fails and grow by 1.05 ns before an input's
setup fails. A longer lead only adds to the inputs' hold. The window
follows the layout: on release 1.2's layout at 6.0 ns, ``A_MEN`` had only
+0.094 ns (run 31), so each layout is judged on both ends.

Margins. Sign-off's setup slack at the slow corner is the release's margin,
+0.110 ns or 1.8% of the period (run 33), against +0.287 ns (4.3%) in
release 1.2 at 6.666 ns. The routed repair's aim of 0.3 ns in the flow's own
extraction was not reached in any layout at 6.0 ns, and single runs of the
routed stage moved the flow's figure between -0.13 and +0.09 ns (run 33).
Hold keeps 0.1 ns at the fast corner.

Result
~~~~~~

Release 1.3's layout passes the whole sign-off at 6.0 ns (run 33):

==================================  ===============  ===============
figure                              release 1.2      release 1.3
==================================  ===============  ===============
period (ns)                         6.666            6.0
setup, slow, at its period (ns)     +0.287           +0.110
setup, slow, at 6.666 ns (ns)       +0.287           +0.776
setup, slow, at 6.0 ns (ns)         -0.379           +0.110
hold, fast (ns)                     +0.103           +0.102
power at 6.0 ns (mW)                141.3            140.1
power at 6.666 ns (mW)              127.2            n/a
synthesized cells                   155,874          157,845
cell area, routed (um2)             2,463,177        2,484,768
==================================  ===============  ===============

Release 1.2's 6.0 ns figures are those of run 31. Its worst path at 6.0 ns
lacked 0.379 ns. The worst path of release 1.3 runs inside a lane, from the
product ``cprod_im`` through the rounding shift to ``c_im``, so the lanes'
arithmetic sets the period at both grades.

Area at 150 MHz
---------------

Release 1.4 is the compact derivative of the 150 MHz grade. It keeps
release 1.2's function, ports, cycles and memories in less standard-cell
area, and is laid out in a smaller L drawn by the rule of the first outline.

Measured first
~~~~~~~~~~~~~~

Release 1.2 synthesizes to 2,036,999 um2 of cells with every module kept
apart (run 37). The RLS engine holds 74% of it and its three lanes 39%.
Registers are a third of the area, since every flop of the library has a
reset. The largest operators are the 18 halves of ``rls_mult`` (24 x 13,
radix 4, built for speed) in the lanes and the weight unit, 193,247 um2
as synthesis planned them, and the rounding shifts, whose saturation
compares a word of ``IW + MAX_LEFT + 1`` bits.

Layout adds 427,578 um2 (21%) to the netlist at the floorplan, half of it
in the scan flops that every release pays alike. Repair buffers and
rebuilt logic are 6.8%, the clock tree 2.5% and the reset and ``scan_en``
trees 2.2% (run 37).

Plan by class
~~~~~~~~~~~~~

Each class below was changed in one step and measured by a synthesis of
the changed unit alone at 6.666 ns, against release 1.2's unit synthesized
the same way. Every unit still meets the period by the synthesis estimate.

====================  ==================================================  ==========  ====================
class                 change                                              saving um2  proof or stand-in
====================  ==================================================  ==========  ====================
synthesis settings    effort high, late derate 1.00, so that synthesis    65,095      whole block (run 37)
                      aims at the period and not 10% below it
multiplier structure  lanes: gain times conj(pim) as three whole          89,031      cut proof; operand
and rounding shift    24 x 25 products in the cycle of the old partial    (3 lanes)   ranges by solver;
                      products, operands of 25 bits, sums of 49 and 48                shift proved
                      bits; the rounding shift as below
                      weight unit: three whole products (24 x 17,         30,923      cut proof
                      25 x 16, 25 x 16) for four two-stage ones, the
                      error stream swapping parts instead of a select
                      gain: whole products, ``rm`` as 16 bits unsigned    8,155       cut proof
rounding shift        one right shift of the input placed above the       7,100       proved at all four
                      kept window serves both directions, saturation      (4 uses)    parameter sets
                      read from the bits above it
shared operators      reciprocal: one 18 x 17 multiplier for the three    25,012      cut proof on two
                      cycles of a Newton step, and a normalizing shift                invariants
                      gives af's leading one and ``am`` together
registers and widths  engine: valid bits only in the control pipeline;    50,296      lockstep, RLS unit
                      with whole rows one 39-bit row accumulator and no               bench checks
                      row registers, the lanes read their third of pim
                      and v, one gain read port, and one OR for the
                      three largest-magnitude registers
layout repair         reset and ``scan_en`` trees changed for review      -27,880     trial layout
                      item SG-11 cost area; repair is left to the flow                (run 37)
====================  ==================================================  ==========  ====================

The classes add up to 275,612 um2 at synthesis, 13.5% of release 1.2's
2,036,999 um2, before the trees' cost in layout. The rounding shift has 16
instances: six at 51/26 bits and six at 37/24 in the lanes, two at 42/26 in
the weight unit and two at 41/24 in the gain. At 51/26 bits it shrinks from
9,979 to 6,158 um2. The lanes' figure holds their rounding shifts, and the
weight unit's and gain's figures were taken with the old shift, so the
shift row holds only their four instances. The settings gave 3.2% at
synthesis on release 1.2's RTL, but only 1.5% routed (run 37).

Every changed unit keeps its outputs on their cycles, so the engine's
turnaround (26 cycles) and interval, the LMS loop and every port's cycle
stay as in release 1.2. No width, rounding, saturation or table visible at
the ports changes. Where a register's width or removal rests on a range or
on the engine's order of reads, the RLS unit bench checks the claim in
every cycle against a copy of the old logic:

- the control pipeline's write address, column, bank writes and row ends
- the row sums and Q against a 64-bit model
- pim read by column against a copy that still turns by three
- equal lane valid bits and rows at ``TAPS`` a multiple of three
- the leading one of the magnitude OR against the largest lane magnitude

The checker pairs registers one to one, so a unit whose registers changed
in structure is proved on copies of both releases cut where their registers
part (``make equiv-cut``). In the lane, gain and weight unit the cut stages
form a feed-forward pipeline that loads on every tick of one clock, resets
to zero and maps zero to zero, so the uncut logic sees the same values three
ticks later in both releases. In the reciprocal, release 1.2's ``part_high``
is replaced by the live product and phase is decoded as one-hot, which two
invariants proved by k-induction allow (``make recip-invariants``). The
engine's control, row sums and vector file rest on the engine's order of
reads and stay undecided. There the lockstep benches stand in: release 1.2's
RTL and the new RTL run side by side, every output is compared in every
cycle, at the block's pins (every case and seeded random runs at 12, 24 and
26 taps) and at the engine's and each arithmetic unit's ports (run 41).

Result
~~~~~~

Release 1.4 passes sign-off in both modes at 6.666 ns in its own outline
(run 39):

==================================  ===============  ===============
figure                              release 1.2      release 1.4
==================================  ===============  ===============
synthesized cells                   155,874          128,651
flops                               14,102           12,869
cell area, synthesized, flat (um2)  2,034,842        1,730,044
cell area, floorplan (um2)          2,035,599        1,730,615
cell area, routed (um2)             2,463,177        2,158,220
die (um)                            2,792.64 x       2,588.64 x
                                    1,871.10         1,735.02
die area (um2)                      5,225,309        4,491,342
setup, slow (ns)                    +0.287           +0.270
hold, fast (ns)                     +0.103           +0.106
workload power (mW)                 127.2            113.8
==================================  ===============  ===============

The standard-cell area at the floorplan is 15.0% below release 1.2's, so the
outline was drawn by the rule from the measured area and not from the 10%
figure (Outline). The worst setup path runs inside lane 1, from ``pm_new``
to ``prod_ii``, and the latest path of synthesis is a lane's whole product.

Memories at 12 taps
-------------------

Release 1.5 is a derivative for a product that stays at 12 taps. At that
length each P bank uses 48 of the 256 words of its macro (Fused pass), and
the six 256x48 macros take 425,100 um2 and set the height of the lower band
(P column). Release 1.5 takes the kit's 1P 64x64 macro wherever a bank's
words fit in it. Function, ports, cycles, constraints, clocks and modes stay
release 1.4's, and so does the RTL outside the bank wrapper, but for the
engine's valid pipeline written as packed vectors. This departs from the
requirements' memory plan, whose P matrix fills six 256x48 banks, and needs
the customer's acceptance; release 1.4 stays the release on the 256x48
banks of Memories.

Bank depth and macro
~~~~~~~~~~~~~~~~~~~~

A bank holds one pass of its lane and parity, ``ceil(TAPS^2/3)`` words, and
the engine addresses it from 0 upward in both the read and the write
counter (8 bits each). The bank wrapper takes its macro from that depth:

=====  =====  =========  ======================
TAPS   words  macro      words left
=====  =====  =========  ======================
12     48     64x64      16
13     57     64x64      7
14     66     256x48     190
16     86     256x48     170
20     134    256x48     122
24     192    256x48     64
26     226    256x48     30
27     243    256x48     13
28     262    none       elaboration stops
=====  =====  =========  ======================

The 64x64 holds up to 13 taps (``13^2/3 = 56.3``, ``14^2/3 = 65.3``). The
requirements accept 12 to 26 taps, so every accepted length builds, and the
wrapper stops elaboration with an error above 256 words. With the 64x64 the
wrapper sends address bits 5:0 of the engine's counters to the macro; bits
7:6 stay zero, since a pass ends at word 47 at 12 taps and word 56 at 13.
The RLS unit bench checks every bank address against the depth at 12, 13,
24 and 26 taps, and 13 taps is the only 64x64 length with split rows
(``169 = 3 x 56 + 1``, so the last read holds lane 0 alone). Its interval
is ``57 + 26 = 83`` cycles, within ``13^2/3 + 28 = 84.3``.

==================  =======================  =======================
item                64x64 (release 1.5)      256x48 (release 1.4)
==================  =======================  =======================
macro               ``RM_IHPSG13_1P_64x64``  ``RM_IHPSG13_1P_256x48``
                    ``_c2_bm_bist``          ``_c2_bm_bist``
size (um)           784.48 x 64.36           596.48 x 118.78
area, one (um2)     50,489                   70,850
area, six (um2)     302,935                  425,100
address bits        6                        8
data bits           64, 48 used              48
==================  =======================  =======================

The six banks save 122,165 um2 of macro area, so the eight SRAMs take
401,912 um2 in place of 524,076.

Unused bits
~~~~~~~~~~~

Data bits 63:48 of the 64x64 are never written and never read:

- ``A_BM[63:48]`` is tied low, so a write leaves those bit cells as they
  are, and ``A_BM[47:0]`` is tied high
- ``A_DIN[63:48]`` is tied low, so those inputs never toggle
- ``A_DOUT[63:48]`` is left open, and the bank's output register takes
  bits 47:0 only

Their content after power-up is unknown and stays unread, so no X reaches
a flop. The bits lie at the macro's east end in its own frame (``A_DIN[48]``
from 612 um on), which placement turns to the west (Floorplan at 12 taps).

BIST and test pins
~~~~~~~~~~~~~~~~~~

As for every macro of the block (Memories): ``A_BIST_EN`` and every other
BIST input are tied low, ``A_DLY`` is tied high, and there is no memory
BIST. The macros stay black boxes to scan. The bank's output register and
its gate are scan flops as before. No port is added or removed.

Read cycle
~~~~~~~~~~

The 64x64 is 0.11 ns faster from clock to ``A_DOUT`` than the 256x48 at
every point of its table, with the same input capacitance. Its ``A_DIN``
and ``A_BM`` setup is 0.08 to 0.09 ns longer, and its hold figures are at or
below the 256x48's at every corner (Liberty). The read cycle at a clock slew
of 0.19 ns and 10 fF on ``A_DOUT``, slow corner:

==============================================================  ==========  ==========
item                                                            64x64       256x48
==============================================================  ==========  ==========
``clk`` period                                                  6.666       6.666
clock to ``A_DOUT``, slow corner (1.08 V, 125 C)                5.24        5.35
setup uncertainty                                               0.20        0.20
left before the capturing flop                                  1.23        1.12
5% late derate on the macro arc                                 0.26        0.27
setup of the scan flop (``sg13g2_sdfrbp_1``, 0.08 ns slew)      0.34        0.34
left for the wire and the clock skew                            0.63        0.51
==============================================================  ==========  ==========

The input side, address and enables from the sequencer and data from the
lane, had 1.05 ns of slack even at 6.0 ns (run 32), so the longer data
setup does not bind.

``A_DOUT`` still goes straight into the output register at the pins, and
the macro clock branch stays early (Memories).

Floorplan at 12 taps
~~~~~~~~~~~~~~~~~~~~

The outline is drawn by the rule of Outline from the netlist at the RTL
freeze:

- cells and macros take 1,726,579 + 401,912 = 2,128,491 um2 at the floorplan
- at 61% the L must be 2,128,491 / 0.61 = 3.489 mm2
- ``H = sqrt(3.489 / 1.26) = 1.664`` mm, so 440 rows, and ``W = 1.5 H``
  gives 5,198 sites

=============================================  ==================================================
item                                           release 1.5
=============================================  ==================================================
core bounding box                              2,495.04 x 1,663.20 um (5,198 sites, 440 rows)
core notch corner, from the core's origin      1,497.12 um (3,119 sites), 997.92 um (264 rows)
core L area                                    3,485,854 um2
utilization of the L                           61.1%
die bounding box                               2,515.20 x 1,685.88 um
die area                                       4,240,325 um2, 5.6% below release 1.4's
=============================================  ==================================================

The P column keeps three facing pairs, one a lane, lane 0 on the south core
edge, and each pair's channel opens east onto its lane. Two things change:

- The channel is 100 um in place of 80. Run 39's congestion map had its
  overflow at the mouths of the pairs' channels, where each pair's 96 data
  outputs, 96 data inputs and its address and enables turn east to the lane.
  The lower band has room for the extra 60 um.
- A 64x64 bank is turned end for end (lower bank R180, upper bank MY, pins
  still facing across the channel). Its used data bits 0 to 47 then lie at
  the pair's east end, from 3 to 601 um off its east edge, and the 16 unused
  bits and their tie cells at the west end, so the data pins lie on average
  200 um nearer the lane than in the macro's own frame (292 against 492 um
  from the east edge).

- Each bank's 48 output registers stand at their ``A_DOUT`` pins, even bits
  in the channel row next to the bank and odd bits in the row behind, fixed
  before global placement, and a soft blockage over each channel keeps the
  global placer's logic out of it. Tie cells, repair and clock buffers may
  still stand there. The first routed trial without the blockage filled the
  channels with lane logic and overflowed at their east ends (1,544 gcell
  edges over capacity, the worst 14 tracks over, run 42); a trial with the
  channels as hard regions left the clock and repair buffers outside them,
  and the registers missed hold by 1.5 ns.
- A reset or ``scan_en`` tree net with pins both inside and outside a
  channel runs out through the channel's east mouth, so its span for the
  reset trees' spacing and driver rules (run 39) counts the mouth. Without
  that, two such nets drew the router's noise warning (review item SG-11).

The column is

``3 x (2 x 64.36 + 100) + 2 x 20 = 726.2`` um

tall, and 737.20 um as placed on row boundaries. With the halo at its top
it needs 757.20 um of the 997.92 um lower band, 240.7 um to spare, so the
height rule of P column (DR-19) no longer binds. The column is 784.48 um
wide, 188 um wider than before. The capture pair stays on the west edge
at the foot of the upper band, by the AXI pins, and the rows between the
column and the capture pair take engine logic. The lanes, the rest of the
engine, both equalizers, their fences and the pin edges keep the rules of
Macros and regions and Pins.

A column of 256x48 banks, at 14 taps and more, keeps its 80 um channels and
its orientations (R0, MX) and the rule of P column.

Grid over the new macros
~~~~~~~~~~~~~~~~~~~~~~~~

The grid of Power grid is unchanged. The 64x64's supply pins run upright on
Metal4 as the 256x48's do: ``VSS!`` over the whole height, ``VDD!`` from its
pin edge up to 38.8 um, and ``VDDARRAY!`` only from 45.5 to 64.4 um, a band
of 18.9 um against 73.3 um in the 256x48. The 2 um Metal5 stripes at a 10 um
pitch belong to each macro's own grid and start at the same offset in every
macro, whatever its row, so each bank gets the same vias. As built at the
grid stage of the first pass (run 43), each bank's ``VDDARRAY!`` pins meet
128 Metal4-to-Metal5 vias, its ``VDD!`` pins 280 and its ``VSS!`` pins 476.
Each 784.48 um macro lies under 12 or 13 of the TopMetal1 straps at their
60.48 um pitch, which take the stripes down to it. The straps stay the block's supply pins, at the same
pitch and offset from the core's origin, and the assumed feed points are
regenerated for them.

Pins and power
~~~~~~~~~~~~~~

The block keeps every port, and the pin edges and layers of Pins. Pin
coordinates, strap positions, the outline and the notch corner change with
the outline; "Stowage-EQ integration notes" give them. Static drop and
current density are judged as before.

Result at 12 taps
~~~~~~~~~~~~~~~~~

Release 1.5 passes sign-off in both modes at 6.666 ns in its own outline
(run 43):

==================================  ===============  ===============
figure                              release 1.4      release 1.5
==================================  ===============  ===============
SRAM area (um2)                     524,076          401,912
cell area, floorplan (um2)          1,730,615        1,726,579
cell area, routed (um2)             2,158,220        2,137,202
die (um)                            2,588.64 x       2,515.20 x
                                    1,735.02         1,685.88
die area (um2)                      4,491,342        4,240,325
setup, slow (ns)                    +0.270           +0.264
hold, fast (ns)                     +0.106           +0.111
workload power (mW)                 113.8            114.5
==================================  ===============  ===============

The die is 5.6% smaller. Power rises by 0.7 mW, since the 64x64 takes a
little more energy per access (SRAMs 6.41 against 5.74 mW). The worst
setup path runs in the row sums, and no bank path binds.

Test
----

Scan replaces every flop and is stitched by location after the first global
placement, into chains of at most 700 flops (DR-12). No chain mixes clocks.
The netlist of release 1.2 has 14,102 flops. Traced from their clock pins,
162 are on ``aclk`` (the 160 of ``u_axi`` and the two of the AXI reset
synchronizer), so 14,102 - 162 = 13,940 are on ``clk``.

- ``13,940 / 700 = 19.9``, so 20 ``clk`` chains would do, but at 697 flops
  each they leave 3 flops of margin.
- We use 21 ``clk`` chains of 662 to 665 flops, and one chain of 162 for the
  ``aclk`` flops.
- ``scan_in`` and ``scan_out`` are therefore 22 bits wide (``SCAN_CHAINS``
  in the top), with chains 0 to 20 on ``clk`` and chain 21 on ``aclk``.

The scan ports are in the RTL from the start, with ``scan_out`` tied low
until stitching.

- ``scan_mode`` holds both internal resets released.
- Every clock gate takes ``scan_en`` on its test enable.
- Clock, reset and test ports have no pin register and are in no chain
  (DR-18).
- No chain ends on a synchronizer's first stage.

The shift mode holds ``scan_en`` and ``scan_mode`` at 1 and runs both clocks
at 40 ns.

Internal interfaces
-------------------

Every module runs in one clock domain. Core modules run on ``clk``, and only
``axi_lite_slave`` runs on ``aclk``. Port ``rst_n`` of a core module is the
synchronized core reset, used on the flops' asynchronous reset. Every flop
whose state can be seen at an output or a register is reset. ``scan_en``
goes to the test enable of every clock gate.

Cycle ``k`` is the period that begins at edge ``k``. A register loaded at edge
``k`` is high during cycle ``k``, and an event at edge ``k`` is carried inside
the block as a registered signal high during cycle ``k``. All units keep this
convention, so the edge rules of "Stowage-EQ interface" hold across them.

Sample stream
~~~~~~~~~~~~~

The top drives the sample stream to both channels and to capture. Every
signal is valid in the cycle ``V`` of its sample.

==================================  =====  ===============================================
signal                              width  meaning
==================================  =====  ===============================================
``smp_valid``                       1      a sample on both branches (pin register)
``smp_marker``                      1      ``smp_valid & smp_pilot`` (pin registers)
``smp_pair``                        1      the sample ends a pair, so this cycle is ``V_n``
``smp0_i``, ``smp0_q``,             10     samples (pin registers)
``smp1_i``, ``smp1_q``
==================================  =====  ===============================================

Equalizer channel
~~~~~~~~~~~~~~~~~

``eq_channel #(TAPS)`` is instantiated once per branch. Each channel gets
``smp_i`` and ``smp_q`` of its own branch.

=================================  =====  =====================  ===========================================================
port                               dir    width                  meaning
=================================  =====  =====================  ===========================================================
``clk``, ``rst_n``, ``scan_en``    in     1
``smp_valid``, ``smp_pair``        in     1                      sample stream
``smp_i``, ``smp_q``               in     10                     branch samples
``order``                          in     4                      from the CSR, sampled in cycle ``V``
``mu_shift``                       in     5                      from the CSR, sampled in cycle ``V``
``lms_en``                         in     1                      this symbol's update is applied
``dec_pilot``                      in     1                      use the pilot decision for this symbol
``pilot_i``, ``pilot_q``           in     12                     pilot decision values
``copy_en``                        in     1                      this symbol's update slot carries the copy, with no LMS update
``copy_rd``                        out    1                      one cycle before each of the six group writes of a copy
``copy_group``                     out    3                      group read
``copy_data``                      in     ``LANES*48``           RLS weights, valid in the cycle after ``copy_rd``
``y_valid``                        out    1                      one pulse a symbol, ``LY`` cycles after ``V``
``y_i``, ``y_q``                   out    12                     filter output
=================================  =====  =====================  ===========================================================

The inputs from ``order`` to ``copy_en`` are sampled in cycle ``V`` of the
symbol. In ``copy_data``, lane ``l``'s weight for tap ``6l + copy_group`` sits at
bits ``[48l+23:48l]`` (real) and ``[48l+47:48l+24]`` (imaginary). Taps at or
above ``TAPS`` read as 0 and are not written. The channel must keep the
visibility rule and the loop budget above.

Capture and RLS engine
~~~~~~~~~~~~~~~~~~~~~~

``pilot_capture`` and ``rls_engine`` are designed together, with the port
between them left to their owner. Towards the top they have:

========================================================  ======  =====================================================================
port                                                      dir     meaning
========================================================  ======  =====================================================================
``clk``, ``rst_n``, ``scan_en``                           in
``smp_valid``, ``smp_marker``, ``smp0_*``, ``smp1_*``     in      sample stream (capture)
``train_start``                                           in      pulse in cycle ``X``, the training's start edge
``train_branch``                                          in      target branch, valid with ``train_start``
``train_abort``                                           in      pulse that stops capture and training, engine back to idle
``lambda_m``, ``delta_exp``, ``blocks``, ``pilot_amp``,   in      raw CSR values, latched at ``train_start`` (``lambda_m`` clamped
``pilot``                                                         to 4 to 12, ``delta_exp`` to at least 10)
``meas_clear``                                            in      pulse that clears the four measurement registers
``train_done``                                            out     pulse in cycle ``T_end``
``captured``                                              out     level, at least one block captured in this training
``overrun``                                               out     pulse for each overrun marker
``copy_rd``, ``copy_group``, ``copy_data``                in/out  the RLS weights, read as by the channel (one registered cycle)
``meas_interval``, ``meas_turnaround``, ``meas_wait``,    out     16 bits each, saturating
``meas_ropass``
========================================================  ======  =====================================================================

The engine timing is exact as in "Stowage-EQ interface", sections Capture and
Engine timing. The training's start edge ``A_0`` is ``X``.

Top side
~~~~~~~~

- ``stowage_eq`` holds the pin registers, the pairing and slip logic, the
  pilot symbol counter (pairs since the marker, with ``dec_pilot`` for pairs
  ``D`` to ``D+63``), the reset synchronizers and the scan ports.
- ``crossfade`` keeps the roles and the state machine, the held strobes and
  ``ACQUIRED``, aligns the handover (``copy_en`` to the target for symbol
  ``h``, its LMS enabled from symbol ``m``), drives ``lms_en`` of both channels
  and mixes the output into the ``sym_*`` registers.
- ``csr_block`` on ``clk`` and ``axi_lite_slave`` on ``aclk`` pass one request
  at a time on timed paths, with the effect edge ``X = A + 1``.

Releases
--------

A release is a commit from which ``make signoff SIGNOFF_FLAGS=--release``
rebuilds the layout in a clean checkout and passes. Release 1.1 keeps
release 1.0's base layers, so the chip can take it on metal masks alone.
Releases 1.2 and 1.3 are new layouts in the same outline, with the same
macro places, fences and pin edges, and need every mask.

=======  ========  ======================================================  ==========
release  commit    change                                                  runs
=======  ========  ======================================================  ==========
1.0      0080a92   first release at 12 taps                                16, 20
1.1      6a83d8b   ``PILOT_AMP`` held at most 2047 (review item R-1), by   21, 22
                   a metal-only functional ECO on release 1.0's layout
1.2      2286e74   clock gates for power (Clock gating, review items       23 to 30
                   CG-1 to CG-11), a new layout from the changed RTL
1.3      fc03e61   the 6.0 ns speed grade (Timing at 6.0 ns, review        31 to 36
                   items SG-1 to SG-11), a new layout from release 1.2's
                   RTL
1.4      563a898   the compact 150 MHz derivative (Area at 150 MHz,        37 to 41
                   review items AR-1 to AR-10): release 1.2's function
                   in 15% less cell area, a new layout in a smaller
                   outline
1.5      ec9c1da   the 12-tap derivative (Memories at 12 taps, review      42, 43
                   items MR-1 to MR-5): P banks on 64x64 macros, the
                   valid pipeline packed, a new layout in a 5.6% smaller
                   outline
1.6      c9d22cf   repairs (review items RR-1 to RR-4): the whole          44, 45
                   handover copy, RLS training at every accepted
                   setting, the AXI slave at the first edges of a
                   reset, a new layout in release 1.5's outline
1.7      299c9ee   forgetting in every update (review item RR-5), with      46, 47
                   a floor on ``DELTA_EXP``, a new layout in release
                   1.5's outline
1.8      7960b91   training weights to +-64, saturated at the copy          48, 49
                   (review item RR-6), a new layout in release 1.5's
                   outline
=======  ========  ======================================================  ==========

Release 1.0 let ``PILOT_AMP`` take 2048 to 4095, which the RLS engine read
unsigned and the equalizers read with the sign flipped. The RTL now holds
11 bits, and a write whose merged value exceeds 2047 leaves 2047 (see
"Stowage-EQ interface", Pilots).

Release 1.1 changed release 1.0's routed database by a metal-only ECO on
spare cells (21 spares, 47 nets rerouted, no cell added, removed, resized or
moved), held to release 1.0's base layers by sign-off's ``frozen`` check.
Its commit holds the change list and the build of release 1.0's base.

Release 1.2 changes the RTL after the freeze for power alone. Sign-off put
release 1.1 at 156.3 mW on the workload run, 79.1 mW of it in flops that
were mostly clocked while holding their value (run 23). The function, ports,
registers and cycle behaviour do not change, and the locked top-level
testbench passes bit-exact on it. The units with load gates alone are
proved equal to release 1.1's RTL (``make equiv-release``), and the
pipeline-gated units rest on the testbenches (review item CG-8).

Release 1.4 changes the RLS engine's RTL for area alone, with the same
ports, cycles, widths and rounding at the block's pins. The rounding shift
and the lane, gain, weight unit and reciprocal are proved equal to release
1.2's, and the engine's control and row sums rest on lockstep benches
against release 1.2 (runs 38 and 41). The
outline is new and smaller, so release 1.4 needs every mask.

Release 1.5 changes the P bank wrapper and writes the engine's valid
pipeline as packed vectors. Every unit outside the banks is proved equal to
release 1.4's, the engine with the banks as black boxes, and the banks rest
on lockstep benches against release 1.4's (run 42). It departs from the
requirements' memory plan, and release 1.4 stays the release on 256x48
banks. The outline is new and smaller, so release 1.5 needs every mask.

Release 1.6 changes the RTL where release 1.5 was at fault: the edge at
which the engine clears its weights, the RLS arithmetic, and the reset
edges of the AXI slave (review items RR-1 to RR-3). Every other unit is
proved equal to release 1.5's (run 44). The outline, macros, pins and grid
are release 1.5's, but the layout is new and needs every mask.

Release 1.7 changes the RLS engine where release 1.6 left the forgetting
factor out of most updates (review item RR-5), and the reset value of
``DELTA_EXP``. Every other unit is proved equal to release 1.6's (run 46).
The outline, macros, pins and grid are release 1.5's, and the layout is new.

Release 1.8 changes the RLS weight unit, vector file and engine where
release 1.7 saturated a training's weights at the equalizer's range in every
update (review item RR-6). The weight entries grow from 576 to 672 flops and
the weight unit to 1,027, and the block has 13,101 flops (run 48). Every
other unit is proved equal to release 1.7's (run 48). The outline, macros,
pins and grid are release 1.5's, and the layout is new.

Release 1.3 changes no RTL: every unit is proved equal to release 1.2's
(``make equiv-release``). The constraints take the 6.0 ns period, and the
routed stage keeps the clocks of port registers and synchronizers out of
the routed repair's useful skew. Release 1.2 stays the 6.666 ns grade,
built from its own commit.

Verification
------------

A bit-exact Python model of the whole block, registers included, comes
before the RTL (``model/stowage_eq_model.py``). It takes the cycle of every
input event, so it follows the RTL's update schedule, and
``model/cases.py`` writes the stimulus, the expected symbols and
responses, and the expected AXI outputs at every ``aclk`` edge of each case
into ``tests/cases/``. ``model/test_model.py`` holds the model's unit tests.

The top-level testbench (``tb/stowage_eq_tb.sv``) is written from
"Stowage-EQ interface" apart from the RTL. It compares every symbol and
every AXI response with the model. At every ``aclk`` edge after the slave
first opens it also compares the three readies, ``axi_bvalid`` and
``axi_rvalid``, and every handshake, so that the edges at which a reset
closes and opens the channels are checked. ``irq`` is compared at the same
edges, except within 8 edges of an event that sets ``IRQ_STATUS``, whose
internal latency is free. A run can play several cases in turn, each from
its own resets, which keeps the runs at twelve. They take under 40 s
together in Verilator (about 5 s on this machine). Every run also checks
that its own stimulus keeps the input rule of at most one sample in three
cycles.

==========================  =========================================================================
run                         covers
==========================  =========================================================================
workload                    tracking on both branches, acquisition by ``TRAIN``, a branch loss
                            through training, handover and crossfade, and the ``FIGURE`` lines
irregular                   random ``smp_valid`` spacing and one long pause, through a retrain
reset_core, reset_edges     ``rst_n`` alone in mid-traffic and in each cycle of a crossing transfer,
                            at minimum length, then a retrain. A beat offered 1 to 5 edges after
                            ``rst_n`` is first sampled low, with ``irq`` high, a write whose data
                            beat follows the reset, and ``aresetn`` with a B or R response waiting
                            or with ``irq`` high, then a READY or a beat at the next ``aclk`` edge
                            after the first AXI reset edge
reset_axi                   ``aresetn`` alone in mid-traffic, both resets together, and an access in
                            the first cycle after each reset
axi                         register map, byte strobes, unmapped addresses, back-to-back transfers
                            with READY held high, and random VALID and READY
blocks_sparse,              two and four blocks at a sparse pilot period, then four blocks at the
blocks_dense                shortest pilot period, with overruns
saturation                  weights driven to saturation, then 200 symbols of 2048-QAM at ``MU_SHIFT``
                            3 and a gain of 1.6 on branch 0, which reach the slicer's corner levels
orders                      every order, ``ORDER`` and ``MU_SHIFT`` written in traffic, pilot decisions,
                            ``MU_SHIFT`` 0 to 3 on each branch as the source, ``STATUS`` at the first
                            capture edge, a loss training with ``DELTA_EXP`` 0 and ``LAMBDA_M`` 12
strobes, copy_overlap       the strobe table in every state, held strobes, both branches lost, two
                            successive losses. A ``TRAIN`` of the source, then a training that
                            starts at every edge from ``V_m`` to ``V_h + 19`` by a held strobe, a
                            strobe or ``TRAIN``, with symbols 6 and 8 edges apart
slip, training_step,        markers that move the pairing. Then two trainings in which the carrier
training_turn               phase of both branches steps by 45 degrees between blocks, after block 1
                            at ``LAMBDA_M`` 4, ``DELTA_EXP`` 10 and four blocks (``d`` 30), and after
                            block 0 at the reset values. Then three trainings of two blocks at
                            ``LAMBDA_M`` 4 (``d`` 18), each with a further 90 degree turn after block 0
pilot_amp                   ``PILOT_AMP`` written with 2048, 3000 and 4095 under all 16 byte strobes
                            from five old values, a held 2047 among them, and read back after each
                            write, then acquisition, tracking and a loss training at the held 2047
training_table,             six RLS settings at noise levels from 0.05 to 2 LSB, each trained by a
training_range              ``TRAIN`` of the source and judged against the symbols sent, then the
                            ends and middle of the accepted ``LAMBDA_M``, ``DELTA_EXP`` and
                            ``BLOCKS``, ``DELTA_EXP`` below ``d_min``, and the reset values with
                            every ``BLOCKS``
==========================  =========================================================================

Every ``FADE_LOG`` appears in some crossfade (0 and 1 in irregular and
strobes, 2 in workload, 4 in reset_core). Every run also checks ``irq``
where the interface fixes it without the model: low while the AXI reset
acts, low while ``IRQ_ENABLE`` is zero, and high after a read of an enabled
``IRQ_STATUS`` bit.

The workload run prints ``FIGURE taps``, ``FIGURE rls_update_cycles`` and
``FIGURE rls_turnaround_cycles`` from the capability and measurement
registers and checks them against the training time seen at the ports.

The training cases judge training quality apart from the model's arithmetic,
which the RTL shares bit for bit. training_table and training_range train
branch 0 at every setting of a table at the top of their case, the first
training acquiring and each later one a ``TRAIN`` of the source, with
``MU_SHIFT`` 31 so that the LMS holds the copied vector. training_step
acquires branch 0 on a steady channel first and judges the ``TRAIN`` of the
source that follows, in which the carrier phase steps by 45 degrees right
after a capture edge, from 20 symbols after symbol ``m``. training_turn
judges three such trainings in a row, at ``LAMBDA_M`` 4 with two blocks and
a 90 degree turn after block 0 that adds to the turns before, so that the
double-precision weights pass 4 on the way and end inside the weight format.
The samples come from QPSK with pilots of amplitude 1024 through the
T/2-spaced channel
0.04 - 0.025j, 0.125 + 0.12j, 1, 0.2 - 0.075j, -0.05 + 0.05j, 0.04 + 0.015j,
scaled so that the main tap gives parts of 338, with Gaussian noise on each
part and a pilot block every 87 symbols. For the 300 output symbols from
symbol ``m`` on, the case lists the symbols sent (``expect_sent.hex``) and a
bar, and the testbench prints a ``TRAINING`` line for each setting with its
own slicer's decision errors and the SNR of ``sym_i`` and ``sym_q`` against
the symbols sent.

The bar comes from a double-precision exponentially weighted RLS on the same
captured blocks, with the same ``lambda``, start ``P = 2**-d * I`` (``d``
after the clamp to ``d_min``), regressors and pilots ("Stowage-EQ
interface", RLS engine), whose weights are rounded to the weight format and
applied through the block's filter arithmetic (same document, Filter). The
case generator stops if a part of the double-precision weights ends at 3.9
or above, because the copy saturates at 4 and the bar would then lie outside
the weight format, or reaches 48 at any update, three quarters of the
training's range of 64 (same document, Range of the arithmetic). Each
window's header holds the reference's largest part at any update and at the
end, and the ``TRAINING`` line prints both.
Below 50 dB the bar is that SNR less 1 dB. From 50 dB up it is 45 dB, well
above what the decisions need, so that the fixed-point matrix is not asked
to follow double precision at very low noise. A setting fails on any wrong
decision, on a symbol from another branch or in a fade, and on an SNR below
the bar. The other runs list no window, and a run whose name contains
``training`` fails without one.

Unit benches check the internal budgets by assertion. ``tb/unit/eq_unit_tb.sv``
holds the LMS loop and the visibility rule, ``tb/unit/rls_unit_tb.sv`` the
turnaround and interval, and ``tb/unit/axi_csr_tb.sv`` the crossing between
the slave and the registers under both resets. ``tb/unit/rls_dmin_tb.sv``
starts the sequencer once for each of the 2,048 settings of ``LAMBDA_M``,
``BLOCKS`` and ``DELTA_EXP`` and checks the starting ``E`` and ``m`` against
the ``d_min`` formula of the interface, which its generator also holds to
the printed table and to the model.

The lockstep testbench (``tb/lockstep_tb.sv``) runs two versions of the RTL
side by side on the same pins and compares every output in every ``clk``
cycle, so that a change meant to keep the function (clock gates, a smaller
datapath) can be checked where an equivalence proof ends undecided. It
replays every case of ``tests/cases/`` and runs seeded random stimulus: both
branches through a four-tap channel at every order or as full-scale noise,
sample spacings of three cycles and more with pauses, pilot blocks at
periods from ``64 + D`` pairs and stray markers, loss strobes on either branch,
reads and writes of every register and of random addresses (``TRAIN``,
``PILOT_AMP`` above 2047, step sizes and orders among them), and resets of
either domain of 8 cycles or more at random times. In two states the copies
start from different random register values, in four states from unknown
ones, and comparison begins once both resets have acted. The testbench
fails its own stimulus if samples come closer than three cycles or a reset
pulse is shorter than 8 cycles.

Both copies are built at one ``TAPS``, 12 unless ``LOCKSTEP_TAPS`` gives
another. A training then lasts longer by the ratio of the update intervals
(252 against 74 cycles at 26 taps), so the random core resets, strobes and
``TRAIN`` commands come less often by the same ratio, and about the same
share of trainings finishes as at 12 taps. The cases were made at 12 taps
and are replayed unchanged, which is legal at every accepted length because
their pilot periods are 74 pairs or more. Where ``TAPS`` is not a multiple
of three, the testbench counts the row sums of the copy under test that
close inside a read, to show that the split-row branch ran.

Our own scripts cover what the sign-off command does not measure:

- a scan shift simulation through every chain
- a four-state simulation in which no control output is unknown after reset
- the floorplan check (``scripts/check_floorplan.py``): utilization of the L,
  keep-outs, pin sides, macro orientation, chains and routing layers
- the weight-flop distance on the routed database
- the DC current density from the sign-off current files
