Stowage-EQ interface
====================

Stowage-EQ equalizes two diversity branches and hands the output over to the
standby branch when the front end reports the active branch lost. This note
gives what is seen at the ports and registers, with every rule that a
testbench or reference model needs. The design parameter is ``TAPS`` (12),
from which ``LANES = ceil(TAPS/6)`` (2) and the decision delay
``D = floor(TAPS/4)`` (3) follow.

Notation
--------

All arithmetic is on two's-complement integers of unbounded width unless a
width is given. A complex value is a pair (re, im) and every operation below
acts on both parts.

- ``rnd(x, s)`` is ``(x + 2**(s-1)) >> s`` for ``s >= 1`` and ``x`` for
  ``s = 0``, with ``>>`` the arithmetic (flooring) shift. This is round half up.
- ``sh(x, s)`` is ``rnd(x, s)`` for ``s >= 1`` and ``x << -s`` for ``s <= 0``.
- ``sat(x, n)`` clamps ``x`` to ``[-2**(n-1), 2**(n-1)-1]``.
- ``conj(a) * b`` for complex ``a`` and ``b`` is
  ``(ar*br + ai*bi, ar*bi - ai*br)``.
- ``lead(x)`` for ``x > 0`` is ``floor(log2(x))``, and ``lead(0) = -1``.
- An edge is a rising edge of ``clk``, numbered from any origin. "Edge c"
  is the edge at which a pin register captures an input. Events at the ports
  are given by their edge.

Ports
-----

Data inputs pass through a register at the pin. Every output is driven by a
register of its own clock. AXI channel inputs go straight into the slave's
handshake logic, and clock, reset and test ports have no register.

======================  =====  ======  =====  ==========================================
port                    dir    width   clock  function
======================  =====  ======  =====  ==========================================
``clk``                 in     1              core clock, 150 MHz (release 1.8), 166.7 MHz (1.3)
``rst_n``               in     1              core reset, active low
``aclk``                in     1              AXI clock, ``clk``/2, rising edges aligned
``aresetn``             in     1              AXI reset, active low
``smp_valid``           in     1       clk    one sample on each branch
``smp_pilot``           in     1       clk    first sample of a pilot block
``smp0_i``, ``smp0_q``  in     10      clk    branch 0 sample, signed
``smp1_i``, ``smp1_q``  in     10      clk    branch 1 sample, signed
``loss_strobe``         in     1       clk    one-cycle branch-loss report
``loss_branch``         in     1       clk    branch that ``loss_strobe`` reports
``sym_valid``           out    1       clk    one output symbol
``sym_i``, ``sym_q``    out    12      clk    output symbol, signed
``sym_branch``          out    1       clk    source branch of the symbol
``sym_fade``            out    1       clk    symbol lies in a crossfade
``axi_awvalid``         in     1       aclk   write address valid
``axi_awready``         out    1       aclk
``axi_awaddr``          in     12      aclk   byte address
``axi_wvalid``          in     1       aclk
``axi_wready``          out    1       aclk
``axi_wdata``           in     32      aclk
``axi_wstrb``           in     4       aclk
``axi_bvalid``          out    1       aclk
``axi_bready``          in     1       aclk
``axi_bresp``           out    2       aclk   OKAY 0, SLVERR 2
``axi_arvalid``         in     1       aclk
``axi_arready``         out    1       aclk
``axi_araddr``          in     12      aclk
``axi_rvalid``          out    1       aclk
``axi_rready``          in     1       aclk
``axi_rdata``           out    32      aclk
``axi_rresp``           out    2       aclk
``irq``                 out    1       aclk   level, from an ``aclk`` register
``scan_en``             in     1              scan shift enable
``scan_mode``           in     1              scan test mode, holds resets released
``scan_in``             in     22             chain inputs (0 to 20 on ``clk``, 21 on ``aclk``)
``scan_out``            out    22             chain outputs, tied low before stitching
======================  =====  ======  =====  ==========================================

Each cycle with ``loss_strobe`` high is one report, and reports may come in
consecutive cycles. In functional mode ``scan_en`` and ``scan_mode`` are held
at 0.

Samples and pairing
-------------------

``smp_valid`` is high for at most one cycle in any three, on both branches
together. Every sample taken is shifted into its branch's delay line. Two
consecutive samples form a pair, and a pair completes a symbol. ``x_t`` of a
symbol is the t-th most recent sample at the pair's second sample
(``x_0`` is that sample). The pin edge of the pair's second sample is the
symbol's edge ``V``.

``smp_pilot`` marks the first sample of pair 0 of a pilot block. Every
marker makes its sample the first of a pair. A marker that falls on what
the pairing held to be a second sample is a slip: ``CNT_SLIP`` counts it,
and the unpaired sample before it stays in the delay line but ends no
symbol. After ``rst_n`` no symbol is formed until the first marker, which
is not counted as a slip. Samples keep being shifted into the delay line
from the end of reset on.

A symbol's filter reads and its later LMS update use that symbol's own
window ``x_0 .. x_{TAPS-1}``, whatever samples arrive meanwhile.

Symbol ``k`` of a pilot block is the k-th pair from the marker (the marker's
pair is 0). The transmitter sends pilot ``p`` (0 to 63) in pair ``p``. The
equalizer output of pair ``k`` estimates the symbol sent in pair ``k - D``,
so pairs ``D`` to ``D + 63`` carry the pilot decisions. A later marker
restarts the count.

Filter
------

Each branch holds ``TAPS`` complex weights ``w_t`` of 24+24 bits. For a symbol::

    v_t = sat(rnd(w_t, 10), 14)                      # per part
    acc = sum over t of conj(v_t) * x_t
    y   = sat(rnd(acc, 11), 12)                      # per part

A weight of ``2**22`` is a gain of two from sample to output. A tap's gain is
at most 8191/2048, about 4, so through one dominant tap the outer points of
``ORDER`` 3, 5 and 7 need samples of 448, 480 and 496.

Slicer
------

``ORDER`` selects the constellation. Each part of ``y`` is sliced alone onto
odd multiples of ``2**k``, then corners are removed for cross orders.

=====  ======  ====  ===  ===  =================
ORDER  points  L     k    s    outer level
=====  ======  ====  ===  ===  =================
0      4       2     10   0    1024
1      16      4     9    0    1536
2      32      6     8    1    1280
3      64      8     8    0    1792
4      128     12    7    2    1408
5      256     16    7    0    1920
6      512     24    6    4    1472
7      1024    32    6    0    1984
8      2048    48    5    8    1504
=====  ======  ====  ===  ===  =================

``ORDER`` values 9 to 15 act as 8. For each part ``v``::

    a = 2 * (v >> (k + 1)) + 1                        # odd level
    a = min(max(a, -(L - 1)), L - 1)

For ``s > 0`` the four corner squares of ``s`` by ``s`` points are removed.
With ``K = L - 1 - 2*s``, a point whose ``|a_i| > K`` and ``|a_q| > K`` moves
to ``|a_q| = K`` (sign kept) if ``|y_q| <= |y_i|``, else to ``|a_i| = K``.
The decision is ``d = a << k`` per part.

In a tracking equalizer, pairs ``D`` to ``D + 63`` of a pilot block use the
pilot decision instead (below).

Pilots
------

``PILOT0`` to ``PILOT3`` hold 128 bits, ``PILOT0`` bits 1:0 for pilot 0 and so
on. For pilot ``p``, bit ``2p`` gives the real part and bit ``2p+1`` the
imaginary part: 0 is ``+PILOT_AMP``, 1 is ``-PILOT_AMP``. The pilot amplitude
is the transmitter's, in the slicer's units. For equal mean power it is 1024
at every order of the table, within 17%. It is at most 2047, the slicer's
largest level, because the tracking equalizers carry the pilot decision in
12 signed bits. A write is merged with the held value by its byte strobes
first, and a merged value above 2047 leaves 2047, so bit 11 always reads 0.
For example, 2048 written with ``axi_wstrb`` 0001 on top of a held 0x7FF
leaves 0x700, and 0xB00 with 0010 on top of 0x0A5 leaves 0x7FF. The write
gets OKAY either way. Release 1.0 held the written bits as they came, so 2048
to 4095 trained the RLS engine at that amplitude while the equalizers read it
with the sign flipped.

LMS
---

The error is ``e = d - y`` (13 bits a part, never saturating, because
``|d| <= 2047``). With ``mu`` =
``MU_SHIFT`` (0 to 31), every tap of an LMS-enabled branch is updated::

    w_t = sat(w_t + rnd(conj(e) * x_t, mu), 24)       # per part

The product is rounded half up before it is added.

Weight update timing
--------------------

A symbol's six reads happen in six consecutive cycles, tap group ``g``
(taps ``6l + g`` of every lane ``l``) in cycle ``g``. The LMS writes the
groups in the same order, one a cycle. The update of symbol ``n`` is seen
by symbol ``m`` if and only if ``V_m - V_n >= 15``, and then by all of its
taps. At the regular sample spacing the update delay is three symbols.
Gaps that lengthen two consecutive pair spacings by three cycles or more
together make it two, and a long pause makes it one.

A handover copy into a branch behaves exactly as an LMS update whose result
is the RLS weight vector (below).

``ORDER``, ``MU_SHIFT``, ``PILOT_AMP`` and the ``PILOT`` words for symbol
``n`` are the values held after edge ``V_n``. A register write takes effect
at an edge ``X`` (see AXI transfers) and is seen by symbol ``n`` if
``X <= V_n``.

Roles and handover
------------------

Each branch has a role. The source branch is the one whose symbols leave
the block (``sym_branch``).

=========  ===========  ========================================
role       LMS          meaning
=========  ===========  ========================================
ACTIVE     enabled      source, tracking
STANDBY    enabled      tracking, ready for handover
TRAINING   held         being trained by the RLS engine
LOST       held         reported lost, or replaced after a fade
=========  ===========  ========================================

``STATUS.ACQUIRED`` is 0 after ``rst_n``, with both branches LOST and branch 0
the source. No symbol leaves while it is 0. A training started by the
``TRAIN`` command is the only way to set it. Both equalizers filter every
symbol in every role.

Branch-loss strobes, by engine state, with ``S`` the source branch and ``O``
the other:

=====================  =========================  ===========================================
state                  strobe for                 outcome
=====================  =========================  ===========================================
not acquired, the      either                     counted only (``CNT_LOSS``, ``LOSS``)
acquiring training's
HANDOVER included
IDLE                   ``S``                      ``S`` LOST, loss training of ``O`` starts
IDLE                   ``O``                      ``O`` LOST
CAPTURE or TRAIN (T)   ``T``                      training aborted, ``T`` LOST, state IDLE
CAPTURE or TRAIN (T)   ``S``, ``S != T``          ``S`` LOST, training becomes a loss training
CAPTURE or TRAIN (T)   ``O``, ``T = S``           ``O`` LOST
HANDOVER or FADE       either                     held, one per branch, applied at IDLE
=====================  =========================  ===========================================

A strobe for a branch already LOST changes no role, except that a strobe
for the source during a ``TRAIN`` of the other branch always makes it a loss
training. Held strobes act at the first edge after the fade ends (at ``V_m``
without a fade), which is then the start edge of any training they start.
They act as IDLE strobes, the one for the other branch first and then the
one for the source, whatever their arrival order. After a fade the old
source is LOST already, so a held strobe for it changes nothing. Both
branches can be LOST with the engine IDLE. The next strobe for the source
then trains the other branch, and the ``TRAIN`` command trains either one.

A change of role or state caused at edge ``X`` (a strobe's pin edge, or a
``TRAIN`` command's effect edge) is seen by symbol ``n`` if ``X < V_n``. A symbol
updates its branch's weights if the branch's LMS is enabled for it. The
state is CAPTURE or TRAIN from the training's start edge to ``T_end - 1``,
HANDOVER from ``T_end`` to ``V_m - 1``, FADE from ``V_m`` to
``V_{m+N-1}`` where there is a crossfade, and IDLE after that, or from
``V_m`` without one. Roles, ``SOURCE`` and ``ACQUIRED`` change at ``V_m``.

A training ends with the copy into the target's weight file. Then:

- loss training: handover and crossfade. The target becomes ACTIVE and the
  source, and the old source becomes LOST.
- ``TRAIN`` of the source, or of any branch while not acquired: the target
  becomes ACTIVE and the source, ``ACQUIRED`` is set, no crossfade.
- ``TRAIN`` of the other branch while acquired: the target becomes STANDBY.

Capture
-------

A training captures ``BLOCKS`` pilot blocks of the target branch. Block
``b`` holds the samples ``s_j`` of its marker's block, ``s_0`` the marker
sample, for ``j`` from ``-H`` to ``2*(63 + D) + 1`` with
``H = TAPS - 2 - 2*D`` (4), which is ``2*64 + TAPS - 2`` samples (138).

Block ``b`` goes into buffer ``b mod 2``. Capture arms it at edge ``A_b``:
the training's start edge for ``b = 0`` and ``max(C_{b-1}, F_{b-2})`` after
that, where ``F_{b-2}`` is the edge at which block ``b-2`` frees the buffer
(see Engine timing; none for ``b = 1``). A marker is taken if an armed buffer exists and
at least ``H`` target samples arrived after ``A_b`` and before the marker.
A marker after ``C_{b-1}`` and not after ``A_b``, while blocks remain, is an overrun
(``CNT_OVERRUN``). A marker with a buffer armed but too little history is
passed over without count. Markers inside a block being captured are
ignored by capture. The pilot period must be at least ``64 + D`` symbols
(67).

The block's capture edge ``C_b`` is the pin edge of its last sample.

RLS engine
----------

Training runs exponentially weighted RLS with ``m = LAMBDA_M`` (4 to 12,
smaller values act as 4, larger as 12), ``lambda = 1 - 2**-m`` in every
update, and ``P = 2**-d * I`` at the start, with
``d = max(DELTA_EXP, d_min)``. ``d_min`` depends on ``m`` and the number of
blocks ``B`` (see Range of the arithmetic)::

    g     = 64 * B * log2(1 / lambda)          # growth of P, bits
    d_min = max(10, ceil(g) + min(m, 8) + 2)

    m        4   5   6   7   8   9 to 12
    B = 1   12  10  10  10  11  11
    B = 2   18  13  11  11  11  11
    B = 3   24  16  13  12  12  11
    B = 4   30  19  14  12  12  11

A smaller ``DELTA_EXP`` acts as ``d_min``; the reset values (``LAMBDA_M``
6, ``DELTA_EXP`` 14) are at or above it with every ``BLOCKS``. ``m``,
``DELTA_EXP``, ``BLOCKS``, ``PILOT_AMP`` and the ``PILOT`` words of a
training are the values held after its start edge, and a later write is
used from the next training on. The field reads back as written.

For pilot ``p`` of a block, the regressor is ``u_j = s_{2(p+D)+1-j}``
(``j`` = 0 to ``TAPS-1``) and the desired value ``d_p`` is pilot ``p``.

State: ``Pm[i][j]`` (24+24 bits), exponent ``E`` with ``P = Pm * 2**E``;
``pim[i]`` (24+24 bits); weights ``wr[i]`` (28+28 bits, the equalizer's
scale with four more integer bits, parts to +-64); the a priori error ``e``
(16+16 bits); ``M``, the largest part magnitude of the stored ``Pm``.

At a training's start::

    Pm = 2**21 * I,  E = -d - 21,  M = 2**21,  wr = 0

A read-only pass starts each block::

    pim[i] = sat(rnd(sum over j of Pm[i][j] * u_j, 14), 24)     # u of pilot 0
    e      = sat(d_0 - yr(u), 16)

with ``yr(u) = rnd(sum over i of conj(wr[i]) * u_i, 21)``. ``Pm * u`` is the
plain complex product. Then update ``t`` with regressor ``u`` and next
regressor ``u'`` (none for pilot 63) is::

    Q   = max(0, sum over j of (Re u_j * Re pim[j] + Im u_j * Im pim[j]))
    af  = min(2**40 - 2**(40 - m) + sh(Q, -(E + 54)), 2**64 - 1)
    la  = lead(af)
    am  = af >> (la - 15)                              # 2**15 <= am < 2**16
    X   = SEED[(am >> 9) & 63]
    X   = (X * (2**33 - am * X) + 2**31) >> 32         # twice
    rm  = min(X >> 1, 2**16 - 1)
    er  = 24 - la                                      # 1/alpha = rm * 2**er
    mp  = largest part magnitude over all pim
    sk  = lead(mp) - 6
    kap[i] = sat(sh(rm * pim[i], sk), 24)              # rm * pim is real * complex
    sc  = -(er + E + 36 + sk)
    sw  = -(er + E + 35 + sk)
    n   = min(max(21 - lead(M), -1), 15)

    wr[i]  = sat(wr[i] + sat(sh(kap[i] * conj(e), sw), 26), 28)
    for every i, j:
        c   = sat(sh(kap[i] * conj(pim[j]), sc), 34)   # plain product, 8 fraction bits
        z0  = (Pm[i][j] << 8) - c
        z1  = z0 + (z0 >> m)                          # divide by lambda
        z2  = z1 + (z1 >> 2*m)
        z   = z2 + (z2 >> 4*m)
        Pm'[i][j] = sat(sh(z, 8 - n), 24)
    Pm = Pm',  E = E - n,  M = largest part magnitude over all Pm'
    if u' exists:
        pim[i] = sat(rnd(sum over j of Pm[i][j] * u'_j, 14), 24)
        e      = sat(d' - yr(u'), 16)

``lead(0)`` is -1. ``SEED[k] = (2**25 + 129 + 2*k) // (258 + 4*k)``, that is
``2**24 / (129 + 2k)`` rounded half up. ``z`` is within 1/32 of a least
significant bit of ``(Pm * 2**8 - c) / lambda`` for ``m`` from 4 to 12, so
``Pm'`` is within one unit of the rounded exact quotient. ``n`` is taken
from the ``M`` and ``E`` of the matrix that the update reads. The last
update of a block forms no ``pim`` or ``e``; the next block's read-only
pass does. After the last block ``sat(wr[i], 24)`` (per part) is copied
into the target's weight file.

Range of the arithmetic
~~~~~~~~~~~~~~~~~~~~~~~

We hold ``P`` in 24-bit parts under one exponent, normalized so that the
largest part is ``2**21`` to ``2**22``, so its spread (largest over
smallest eigenvalue) has to stay well below ``2**21``.

- ``d_min``. A T/2 equalizer of ``TAPS`` taps sees ``TAPS/2 + 2`` symbols
  of a channel three symbols long, so the other directions of the regressor
  carry only noise. In them
  ``P`` grows as ``lambda**-t`` from ``2**-d``, by ``g`` bits over the
  ``64 * B`` updates of a training (23.8 bits at ``m`` 4 and four
  blocks), and noise bounds it only near ``2**-m / 0.2``. In the excited
  directions ``P`` settles near ``2**-min(m, 8)`` over the regressor's
  largest eigenvalue (about ``2**20.5`` at the nominal level). The RLS
  study (``--thresholds``, 12 taps) finds that the arithmetic holds from
  ``d - g = m + 0.6`` at ``m`` 4 to 7 and from 8.6 above, and fails
  outright below its threshold (``P`` indefinite, SNR near -5 dB).
  ``d_min`` is at least two bits above every threshold found. The reset ``DELTA_EXP`` is 14, ``d_min`` of ``m`` 6 with four
  blocks.
- ``d_min`` at least 10. The first update leaves a spread of about
  ``Q = |u|**2 * 2**-d``, and the reciprocal's 16-bit ``rm`` is within
  ``2**-17`` above and ``2**-15`` below ``1/alpha``. At ``d`` = 10, ``Q`` is
  at most ``2**12.6`` with full-scale samples at 12 taps and ``2**13.7`` at
  26 taps, so this error stays below 0.1 lambda; misses start at ``d`` = 6.
- Fraction bits of ``c``. When ``c`` is rounded to the mantissa's LSB
  before the divide by lambda, an entry with ``|Pm - c|`` below
  ``2**(m-1)`` LSB loses the factor ``1/lambda`` to rounding, and the
  smallest eigenvalues fall steadily at ``m`` 12. Eight fraction bits make
  this rounding unbiased.
- Weights. ``wr`` holds parts to ``+-64`` during a training and is
  saturated to the equalizer's ``+-4`` only at the copy. A training whose
  data disagree, such as a channel that changes between its blocks, drives
  the double-precision weights past ``+-4`` on the way to a solution inside
  it, to parts of 17.0 in the study's step trials whose weights end below
  3.9 (45, 90 and 180 degree steps). ``+-64`` leaves a factor of 3.8 above
  that. A training whose double-precision weights end outside the weight
  format ends saturated, as the equalizer must. The range above holds for
  trainings whose double-precision weights end with every part below 3.9.

Measured with the RLS study script (``scripts/rls_study.py --grid``) on a
mild T/2 channel (taps 0.04 - 0.025j, 0.125 + 0.12j, 1, 0.2 - 0.075j,
-0.05 + 0.05j and 0.04 + 0.015j) and two variations of it, at every
``LAMBDA_M`` from 4 to 12, ``BLOCKS`` 1 to 4, ``DELTA_EXP`` of ``d_min``,
20 and 31, sigma 0.05, 0.6 and 2 LSB, with the main tap at 338, 400 and 440
of 511, and again at 338 with a carrier step of 45, 90 or 180 degrees
before the second or the third block. The reference is double-precision RLS with the same
``lambda`` and ``d`` on the same blocks, its weights rounded to the weight
format and applied through the block's filter. The bar is the reference
less 1 dB where that is below 50 dB, and 45 dB where it is above. Results
are in the specification, Forgetting factor.

The range is that of the arithmetic, not of a useful prior. A large
``DELTA_EXP`` with ``LAMBDA_M`` near 12 keeps the start value in charge of
the solution: at ``DELTA_EXP`` 31, ``LAMBDA_M`` 12 and one block, double
precision and the block both give 0.1 dB.

Engine timing
-------------

A pass reads three matrix entries a cycle and takes ``ceil(TAPS**2/3)``
cycles (48), and 26 cycles without a matrix read separate passes, so an
update interval is 74 cycles. Block ``b``'s read-only pass starts at
``S_b = max(C_b + 4, F_{b-1})``, with ``F_{-1}`` the training's start edge.
Its 64 updates follow at intervals of 74 cycles, and the engine and the
block's buffer are free again at ``F_b = S_b + 65*74``. The last block ends
the training at ``T_end = F_last``.

The handover is aligned to symbol ``h``, the first symbol with
``V_h >= T_end``. The copy acts as an update of symbol ``h``, so symbol ``m``
is the first to use the copied weights, the first with ``V_m - V_h >= 15``.
The target's LMS is enabled from symbol ``m`` on. The copy reads the engine's
weights in cycles ``V_h + 15`` to ``V_h + 20``, and a new training clears them
only at ``S_0``, so a training that starts at ``V_m`` or later leaves the copy
whole.

``MEAS_INTERVAL`` holds the longest number of cycles between the first
matrix reads of consecutive passes of one block (74). ``MEAS_TURNAROUND``
holds the longest number of cycles without a matrix read between two passes
of one block (26). Waits between blocks count only in ``MEAS_WAIT``, which
adds ``S_b - F_{b-1}`` for every block, and read-only passes only in
``MEAS_ROPASS``. A training aborted at edge ``X`` while it waits for block
``b`` adds ``X + 1 - F_{b-1}``. ``MEAS_INTERVAL``, ``MEAS_TURNAROUND`` and
``MEAS_ROPASS`` hold a block's values from ``F_b``, and the edge at which
each changes within the block is free.

Crossfade
---------

``N = 16 << FADE_LOG`` (``FADE_LOG`` 0 to 4, larger values act as 4), with
the value held after edge ``V_h``. For symbols ``m + k - 1`` with ``k`` from
1 to ``N``, each part is::

    out = sat(y_old + rnd((y_new - y_old) * k, 4 + FADE_LOG), 12)

``sym_branch`` is the new source and ``sym_fade`` is 1 for these ``N``
symbols. At ``k = N`` the output equals ``y_new``. Strobes held during the
handover and the fade act after its last symbol.

Output
------

``sym_valid`` is high for one cycle for every symbol while ``ACQUIRED`` is 1
(from symbol ``m`` of the acquiring training on). ``sym_i`` and ``sym_q``
carry the source's ``y``, or the crossfade's ``out``. The latency from
``V`` to ``sym_valid`` is 14 cycles: ``sym_valid`` is high in cycle
``V + 14``. The outputs hold their values between symbols.

Configuration registers
-----------------------

Addresses are byte offsets of 32-bit words. Unlisted bits read 0. Every
access outside the map gets SLVERR, with read data 0, and changes nothing.
A write to a read-only register is ignored with OKAY. ``axi_wstrb`` selects
the bytes written.

=======  ===============  ====  ==========  ==============================================
offset   name             type  reset       fields
=======  ===============  ====  ==========  ==============================================
0x000    CAPS             RO    0x320C      [7:0] TAPS, [11:8] LANES, [15:12] D
0x004    EQ_CFG           RW    0x00000A08  [3:0] ORDER, [12:8] MU_SHIFT
0x008    RLS_CFG          RW    0x00010E06  [3:0] LAMBDA_M, [12:8] DELTA_EXP,
                                            [17:16] BLOCKS (0 to 3 for 1 to 4), [26:24] FADE_LOG
0x00C    PILOT_AMP        RW    0x400       [11:0], held at most 2047 (Pilots)
0x010    PILOT0           RW    0           pilots 0 to 15
0x014    PILOT1           RW    0           pilots 16 to 31
0x018    PILOT2           RW    0           pilots 32 to 47
0x01C    PILOT3           RW    0           pilots 48 to 63
0x020    CMD              WO    0           [0] TRAIN, [1] TRAIN_BRANCH, [4] CLEAR_MEAS,
                                            [5] CLEAR_COUNT; reads 0
0x024    STATUS           RO    0x3C        [0] ACQUIRED, [1] SOURCE, [3:2] ROLE0,
                                            [5:4] ROLE1, [8:6] STATE, [9] TARGET
0x028    IRQ_STATUS       W1C   0           [0] DONE, [1] LOSS, [2] REJECT, [3] OVERRUN,
                                            [4] SLIP
0x02C    IRQ_ENABLE       RW    0           same bits
0x030    CNT_RETRAIN      RO    0           trainings completed (copy done)
0x034    CNT_OVERRUN      RO    0           overruns
0x038    CNT_SLIP         RO    0           marker slips
0x03C    CNT_LOSS         RO    0           strobes received while not in reset
0x040    MEAS_INTERVAL    RO    0           longest update interval, cycles
0x044    MEAS_TURNAROUND  RO    0           longest turnaround, cycles
0x048    MEAS_WAIT        RO    0           wait cycles between blocks
0x04C    MEAS_ROPASS      RO    0           read-only passes
=======  ===============  ====  ==========  ==============================================

CAPS reads ``TAPS | LANES << 8 | D << 12`` (0x320C at 12 taps). Roles are
coded ACTIVE 0, STANDBY 1, TRAINING 2, LOST 3. STATE is IDLE 0, CAPTURE 1
(no block captured yet), TRAIN 2, HANDOVER 3, FADE 4. Counters are 16 bits
wide, saturate at 0xFFFF, and are cleared by ``CLEAR_COUNT``; measurements
are 16 bits, saturating, cleared by ``CLEAR_MEAS``. A ``TRAIN`` write
starts a training of branch ``TRAIN_BRANCH`` at its effect edge. A
``CMD`` write with both a clear and ``TRAIN`` does both.

STATUS.TARGET holds the last training's target (0 after reset). STATUS shows
a change of ``ACQUIRED``, ``SOURCE``, a role, STATE or TARGET from the edge
after the one at which it happens, except STATE's change to TRAIN at
``C_0`` and to IDLE at the end of a fade.
IRQ_STATUS bits are set by: DONE at the copy, LOSS at every strobe counted
in ``CNT_LOSS``, REJECT at a rejected ``TRAIN``, OVERRUN and SLIP with their
counters. A counter or an IRQ_STATUS bit changes at the edge after its event
(the pin edge of a strobe or marker, ``V_h`` for the copy, the effect edge
of a rejected ``TRAIN``). ``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)`` through
one ``aclk`` register, and is low while the AXI reset acts.

AXI transfers
-------------

The slave holds one transfer at a time. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are high while it is idle and out of reset. After the B or R
handshake at edge ``Z`` they are high again from that edge, so the next beat
can be taken at the following ``aclk`` edge. It takes the address and data
beats of a write in either order, or together, then lowers all three
readies until ``axi_bvalid`` has been taken. With a write and a read open
together, the readies return after the later of the two handshakes. A read is taken likewise and
answered on the R channel. Each beat is taken exactly once, also with the
masters' READY held high. A read returns the register state after edge
``X - 1`` (``X = A + 1``), with earlier writes applied. An address inside
the map that is not word-aligned gets SLVERR.

A write or read request reaches ``u_csr`` one ``clk`` edge after the
``aclk`` edge ``A`` at which the slave took its last beat: the register
write's effect edge is ``X = A + 1`` (in ``clk`` edges). The response is
registered at the next ``aclk`` edge, so ``axi_bvalid`` or ``axi_rvalid`` is
high from edge ``A + 2`` and the response handshake comes at edge ``A + 4``
at the earliest.

Requests that meet
------------------

Where two requests can meet on one register, weight or resource, the
outcome is as below. ``A`` is the ``aclk`` edge at which the slave takes the
last beat of a request, and ``X = A + 1`` the ``clk`` edge at which the
request takes effect.

==========================================  ==========================================================
requests                                    outcome
==========================================  ==========================================================
AXI write completed and read address        The write takes effect at ``A + 1`` and the read at
taken at the same edge ``A``                ``A + 3``, so the read returns the written value.
                                            ``axi_bvalid`` is high from ``A + 2`` and ``axi_rvalid``
                                            from ``A + 4``.
read address taken at the same edge as      The read goes first. The other beat of the write is
only one beat of a write                    taken after the R handshake.
read address while one beat of a write is   Not taken: ``axi_arready`` stays low until the B
held                                        handshake.
AXI read with effect edge ``X`` and a       The read returns the value before the change.
change of that register at ``X``
``CLEAR_COUNT`` at ``X`` and an event at    The clear wins and the count is lost.
``X - 1``, which would count at ``X``
write-one-to-clear of an IRQ_STATUS bit at  The set wins and the bit stays 1.
``X`` and an event at ``X - 1`` that sets
it
``CLEAR_MEAS`` at ``X``                     The measurements are cleared at ``X + 1``, and a change
                                            due at that edge is lost. With ``TRAIN`` in the same
                                            write, ``MEAS_WAIT`` therefore misses the first cycle of
                                            the new training.
register write during a training            The training keeps the values held after its start
                                            edge (RLS engine) and after ``V_h`` (Crossfade).
                                            Symbols use the new ``ORDER``, ``MU_SHIFT``,
                                            ``PILOT_AMP`` and ``PILOT`` from the first
                                            ``V_n >= X``.
``TRAIN`` while the state is not IDLE,      Rejected. IRQ_STATUS.REJECT is set, clears in the same
the last edge of a fade included            write act, and nothing else changes.
``TRAIN`` and a strobe at the same edge     The strobe acts first. ``TRAIN`` is rejected if the state
                                            was not IDLE or the strobe starts a loss training, and
                                            otherwise acts on the roles that the strobe left, so it
                                            can train a branch that the strobe has just made LOST.
strobe or ``TRAIN`` at ``T_end`` or at      The change of state at that edge acts first. At
``V_m``                                     ``T_end`` the strobe is held and ``TRAIN`` is rejected.
                                            At ``V_m`` with a fade the same holds, and without one
                                            both act on the new roles in IDLE, after any held
                                            strobes.
strobe during a training or retrain         As in the strobe table (Roles and handover).
two or more strobes held over a handover    One per branch is kept. They act together at the first
or fade                                     IDLE edge, the other branch's first.
copy write and LMS write on one weight in   The copy wins. This cannot happen in operation, because
one cycle                                   the target's LMS is held during training and the copy.
copy of the RLS weights and a new training  The copy delivers the whole vector. From ``T_end`` to
                                            ``V_m - 1`` ``TRAIN`` is rejected and strobes are held,
                                            and a training that starts at ``V_m`` or later clears
                                            the engine's weights only at ``S_0`` (Engine timing).
filter read and LMS write of one weight     By the visibility rule (Weight update timing).
register write at ``X`` and the symbol      The symbol uses the new value.
with ``V_n = X``
role change caused at ``X`` and the symbol  The symbol sees the old role, and the next symbol the
with ``V_n = X``                            new one.
request and a reset of either domain        As in Resets.
==========================================  ==========================================================

Resets
------

Both resets are asserted and released through two-stage synchronizers in
their own domains, so the internal resets change only at clock edges. The
core reset acts three ``clk`` edges after its synchronizer, and the AXI
slave closes its channels from the synchronizer's output, so that it takes
no beat once the core reset acts.

``rst_n`` alone clears every register, weight and the datapath, stops
``sym_valid``, stops taking samples, strobes and requests, and closes the AXI
channels (all READY low). A request taken but not answered before the
internal core reset gets SLVERR, with read data 0, once the slave can
answer. A write with one beat taken before a core reset and the other after
it gets SLVERR and is not performed. The pairing restarts from the next
marker, and ``ACQUIRED`` is 0.

``aresetn`` alone resets the AXI slave only. A transfer in flight is dropped
without a response, and no channel takes a beat while it is asserted.
Samples, symbols, registers and training go on. A request that reached
``u_csr`` before the reset is performed.

The synchronizers make the timing exact:

- ``clk`` edge ``e`` acts as a core reset edge (all core state cleared after
  it) if ``rst_n`` was sampled low at edge ``e - 4`` or ``e - 5``, and the
  first normal edge after release is five edges after the first edge that
  samples it high. IRQ_STATUS and IRQ_ENABLE clear at the edge after the
  first core reset edge, so ``irq`` falls up to one ``aclk`` edge later than
  the rest.
- ``aclk`` edge ``e`` acts as an AXI reset edge if ``aresetn`` was sampled low
  at ``aclk`` edge ``e - 1`` or ``e - 2``, and the first normal ``aclk`` edge
  after release is two ``aclk`` edges after the first that samples it high.
  ``axi_bvalid``, ``axi_rvalid``, the readies and ``irq`` are low after the
  first AXI reset edge, so no beat or response is taken after it. At that
  edge itself they still hold the values registered at the edge before, so
  the master must hold its VALIDs low from the first ``aclk`` edge that
  samples ``aresetn`` low, as AXI asks of a master in reset, and a READY
  high at that edge takes the response still shown.
- The slave takes a beat at ``aclk`` edge ``A`` only if ``rst_n`` was sampled
  high at ``clk`` edges ``A - 7`` to ``A - 4``, so every beat is taken before
  the first core reset edge. A request taken at ``A`` is answered SLVERR with
  read data 0 at the usual edge, valid from ``A + 2``, if ``A + 1`` is a core
  reset edge, and is performed otherwise.
- After a reset the readies rise at the first ``aclk`` edge that is a normal
  edge of both resets, so the next beat can be taken at the ``aclk`` edge
  after it.

Each reset must be held for at least 8 ``clk`` cycles (4 ``aclk`` cycles),
with both clocks running, because assertion also passes through the
synchronizers. The first access may start at the first ``aclk`` edge after
release, and is taken once the slave shows READY. The internal core reset
ends 5 ``clk`` cycles after the pin is released, and the AXI reset 2 ``aclk``
cycles. With ``scan_mode`` at 1 both internal resets are released.
