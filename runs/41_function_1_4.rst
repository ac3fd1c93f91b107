Run 41: release 1.4's function against release 1.2
==================================================

Release 1.4 rebuilt the RLS engine's arithmetic for area, and run 38 left
every restructured unit undecided in ``make equiv-release``, because the
checker pairs registers one to one and the product pipelines hold other
values in each release. This run decides what can be decided, keeps unit
benches for the rest, runs the top-level lockstep at 24 and 26 taps, and
closes release 1.4's open checks. The RTL, constraints and layout of release
1.4 (``563a898``) are unchanged: no proof or bench found a difference.
Release 1.2's RLS sources are kept in ``tests/release_1_2/`` (``make
check-release-sources`` compares them with ``2286e74``), so the benches and
cut proofs run without the history.

Proofs
------

The lane, gain and weight unit are feed-forward pipelines from their
operand registers to a register that both releases share (the lane's
``cprod``, the weight unit's ``prod``, and the gain's output port, behind
its rounding shift). ``make equiv-cut`` cuts both releases there: ``tests/cuts/`` turns
the product pipeline registers into wires, three stages in each release
(operands, partial or whole products, sums or delays), and the cut units
are proved equal from reset with registers free. The weight unit's cut cone
reads its mode, error and old weight from new ports, and release 1.2's
``yr_pipe[2]`` select in the same cone becomes that mode port, since it is
the mode three cycles late, as the cut stages are.

This is sound because each cut stage in both releases loads on every tick of
the unit's one clock with no enable, resets to zero, reads only the stage
before it, and maps all-zero inputs to zero. The uncut logic then sees the
cone's value of the inputs three ticks earlier in both releases, and zeros
before that, which the proof's free ports and reset cover. The current
lane's sums are widened from 49 and 48 to 51 bits in the patch; the range
claims of ``make lane-ranges`` show the narrow sums hold the same values.

================================  ===================  ========  ==============================================
proof                             result               time      method
================================  ===================  ========  ==============================================
``rls_lane``                      EQUIVALENT           103 s     cut at ``cprod``, sums widened (ranges)
``rls_gain``                      EQUIVALENT           6 s       cut through the products to the output
``rls_weight_unit``               EQUIVALENT           12 s      cut at ``prod``, cone fed from cut ports
``rls_shift_round``, four sets    EQUIVALENT           run 38    ``make equiv-shift-round``
``rls_recip``                     EQUIVALENT           4 s       ``part_high`` live, phase decoded, both by
                                                                 the invariants below
``rls_engine`` (control, row      INCONCLUSIVE (2)     1,151 s   both with release 1.4's arithmetic units, mode
sums, vector file, sequencer)                                    reset, registers free: 788 registers without
                                                                 partner, no relation found
``make lane-ranges``              8 unsat, 3 sat       0.1 s     controls one bit narrower sat
================================  ===================  ========  ==============================================

The reciprocal is no pipeline. Release 1.2 loads ``part_high`` with x times
the residue's upper half in phase 1 and reads it in phase 2, where release
1.4 forms the same product live. ``make recip-invariants`` proves by
k-induction in both releases (0.8 s each) that phase is zero or one-hot and
that phase 2 always follows phase 1 with ``x`` and ``prod_t`` held, with an
ideal clock gate whose disabled cycles change no register (also proved).
So ``part_high`` equals the live product whenever it is read, and decoding
phase as one-hot changes no reachable state. The cut patches make these two
changes, and nothing else, and the reciprocal is proved equal from reset.
Each invariant failed on a changed copy (two phase bits set, phase 2 loaded
directly, ``x`` or ``prod_t`` changed in phase 1, a gate enable term
removed). The invariant on ``part_high`` itself, with its multiplier, was
still undecided after 1,200 s and rests on the step above.

The lane's proof took 15 minutes and ended undecided when the cut went on
through ``cprod`` into the rounding shift, and ended undecided again with
release 1.4's narrow sums; keeping ``cprod`` and widening the sums took it
to 103 s. ``make equiv-cut-negative`` flips the least significant bit of
each of the eight products of the cut lane, gain and weight unit, and bit 17
of the reciprocal's shared product, and each proof then ends not equivalent
(exit 1):

========================  ==========  ========
product                   verdict     time
========================  ==========  ========
lane ``t1``               caught      768 s
lane ``t2``               caught      74 s
lane ``t3``               caught      757 s
gain ``p_re``             caught      115 s
gain ``p_im``             caught      95 s
weight ``p_common``       caught      44 s
weight ``p_b_re``         caught      81 s
weight ``p_b_im``         caught      80 s
reciprocal, bit 17        caught      7 s
reciprocal, bit 0         undecided   812 s
========================  ==========  ========

The reciprocal's product with bit 0 flipped ends undecided after 812 s, so
the target flips bit 17 instead; the reciprocal bench shows the bit-0 flip
at ``rm`` (cycle 46), so it is a difference the checker did not reach, and
the negative test is weaker there.

The engine's control words, pim rotation, largest-magnitude compare and row
counters were replaced by counts that rest on the sequencer's order of
reads (run 38), so its registers relate only through that order, which the
checker does not find. The engine bench below stands in for it.

The row sums' bound is in the solver file: a 24-bit entry times a 10-bit
sample lies within 2^32, a lane term within 2^33, and 26 terms with the
rounding constant fit 39 bits; the control at 38 bits is sat.

Unit lockstep benches
---------------------

``tb/unit/unit_lockstep_tb.sv`` drives release 1.2's and release 1.4's
lane, weight unit, gain, reciprocal and rounding shift side by side and
compares every output, and the gate enables, in every cycle. Operands are
random with random widths, aimed at the rounding points of the current
shift (half, half minus one and two, half plus one), at full scale (all
four complex operands at -2^23 about 31,000 times in 2 million lane
cycles), at every shift from -40 to 55 and at every reciprocal leading-one
position and exponent clamp. ``recip-sweep`` feeds the reciprocal every
one of its 32,769 mantissas.

==============  ==========  ============  ======  =========
unit            seeds       cycles        result  seconds
==============  ==========  ============  ======  =========
lane            1 to 4      8,000,000     PASS    117.0
weight unit     1 to 4      8,000,000     PASS    118.5
gain            1 to 4      8,000,000     PASS    104.7
reciprocal      1 to 4      8,000,000     PASS    101.7
recip-sweep     1 to 4      8,000,000     PASS    108.5
rounding shift  1 to 4      8,000,000     PASS    103.2
==============  ==========  ============  ======  =========

``make unit`` runs seeds 1 and 2 for 20,000 cycles each (about 4 s and 20 s
of build). ``make unit-lockstep-negative`` (318 s) flips the least
significant bit of each product of release 1.4 and of release 1.2's
``rls_mult``, and every flip is caught; the first catch comes at cycle 4 to
46. With write data compared only under its enable and every shift at least
12 bits right, the weight unit's flips are caught at cycles 367 to 1,651,
while the gain's single products are not: a flipped last bit moves an odd
value down and an even one up, so it never crosses a round-half-up point
after a right shift of two bits or more, and the gain shows it only at
``sk`` of 1 or less. A change of one in the gain's products is caught at
cycles 55 and 61 in the same setting. The reciprocal's ``part_low`` bit 0
never reaches ``rm`` (checked over every mantissa), and bit 17, the lowest
that does, is caught at cycle 250.

Engine lockstep bench
---------------------

``tb/unit/engine_lockstep_tb.sv`` runs release 1.2's and release 1.4's RLS
engine at the same ``TAPS`` from random register values on legal engine
traffic: trainings started, aborted and reset at random points of a pass,
every ``lambda_m``, ``delta_exp`` and ``blocks``, extreme pilots and block
data, and a capture model with refused grants. Every output is compared in
every cycle.

====  ======  ============  ==========  ====================  ======
taps  seeds   cycles        passes      trainings finished    result
====  ======  ============  ==========  ====================  ======
12    1 to 8  160,000,000   1,572,890   8,327 of 14,228       PASS
24    1 to 8  160,000,000   604,837     3,059 of 5,838        PASS
26    1 to 8  160,000,000   543,629     2,646 of 5,584        PASS
====  ======  ============  ==========  ====================  ======

The long target took 32 minutes on two threads. Its negative target catches
a flipped lane product bit (cycle 44,517), one added to a row sum (cycle
39,715) and a split-row change at 26 taps (cycle 2,530).

Top-level lockstep at 24 and 26 taps
------------------------------------

``make lockstep LOCKSTEP_TAPS=24`` and ``=26`` build both copies of the
block at the same length and compare every port in every cycle:

====  ===========================  ===========  ======  =========
taps  runs                         cycles each  result  seconds
====  ===========================  ===========  ======  =========
26    seeds 101 to 120             4,000,000    PASS    7,055
26    every case (12)              9,707 to     PASS    1 to 4
                                   31,095
24    seeds 101 to 112             4,000,000    PASS    3,924
24    every case (12)              as above     PASS    1 to 3
====  ===========================  ===========  ======  =========

At 26 taps, 3,987,637 rows closed inside a read in release 1.4's row sums
over 235,134 passes, so the split-row branch ran from the ports (review
item AR-9). The cases were made at 12 taps; seven of them finish no retrain
at 24 or 26 taps within their length, so for those only the engine's
effect on registers and AXI is compared. ``make lockstep-negative
LOCKSTEP_TAPS=26`` catches a split-row change (lane 2 left in the row that
lane 1 closes) in 5 of 13 runs, and one added below pim's least
significant bit in one run (seed 1, cycle 38,067).

Mutant survivors
----------------

========  ======================================================================
survivor  reached by
========  ======================================================================
12        the lane bench, cycle 249 (its change in lane ``c_re``'s rounding shift)
17        the reciprocal bench, cycle 15,629, with ``E + 54`` below -64; the
          engine bench never drives ``E`` there (-52 to 232 in every run)
99        no bench: the engine bench starts from random register values, but no
          engine clock runs between a reset and ``train_start``, which clears
          the valid bits
========  ======================================================================

Sign-off's RTL reader
---------------------

Sign-off's rtl check was run without the engine's ``[[retimed]]`` entry on
release 1.4's routed and synthesized netlists. It fails the same way on both
(783 and 771 s): 3,600 of 12,885 register next states and 60 of 1,616 macro
inputs differ. The cause is the engine's valid pipeline. ``valid_pipe`` is an
unpacked array of single bits (at 12 taps) and ``stage_valid`` an unpacked
copy of it, synthesis keeps ``u_rls.valid_pipe[1]`` to ``[10]`` by element,
and the reader pairs these names with the wrong registers, so the last stage
appears in the RTL only as ``stage_valid[0]``. The column and row-group
counters, write address, magnitude registers, lanes, row sums and the P
banks' address and enable pins all sit behind the clock gates that the valid
bits enable, so they fail with them. The counters are not recoded, as the
entry's old reason said.

The same logic written as packed vectors (``valid_pipe`` and ``stage_valid``
one vector each, stage s at ``[s*VALID_BITS +: VALID_BITS]``) passes the
check without the entry:

==============================  ===========  =====  ======  ==================
netlist                         RTL          entry  check   random points
==============================  ===========  =====  ======  ==================
release 1.4, routed (run 39)    1.4          yes    PASS    1,566 of 40,358
release 1.4, synthesized        1.4          yes    PASS    1,567 of 40,358
release 1.4, either             1.4          no     FAIL    n/a
packed vectors, synthesized     packed       no     PASS    1,557 of 40,362
release 1.4, routed             packed       no     PASS    1,563 of 40,362
==============================  ===========  =====  ======  ==================

The packed netlist keeps the same 12,869 registers by name, and ``make
equiv`` proves it equal to release 1.4's RTL. Synthesis rebuilds the logic
around them, though (127,828 cells against 128,651), so it is a new layout
and a new sign-off, and release 1.4's RTL stays as it is. The entry stays,
with its reason corrected, and the change waits for the block's next layout.

Release 1.4's open checks
-------------------------

The kit's extra DRC rules ran on release 1.4's layout, built from a clean
clone of ``563a898`` (run 39):

::

    signoff run signoff/stowage_eq_extra_rules.toml --only drc -j 8 --out ...
    PASS  drc          3 of 3 items passed, 4022 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
            note: density was not checked

862 rules ran with 0 markers, and the GDS held every shape of the database.

CI (``.ci/run``) was dry-run from a fresh clone with an empty HOME, twice:
``b84993b`` passed every step in 2,067 s on a machine shared with other
runs, and ``c537fe0``, which adds the reciprocal's invariants and cut proof,
passed every step in 2,008 s (33 minutes), the invariants in 1 s and the
four cut proofs in about 2 minutes of it. Sign-off's lock is not applicable
outside the project folder, and ``signoff lock`` passes in it (0 of 38
locked files changed).

Sign-off on the release's RTL
-----------------------------

``make signoff`` ran in a clean clone of ``4aaed78``, whose RTL, constraints,
flow and sign-off configuration are release 1.4's but for the corrected
reason of the engine's retimed entry, with release 1.4's build of run 39
in ``build/``. Every stage's digest matched, so only sign-off and the own
checks ran (1,810 s):

::

    PASS  rtl          7 of 7 items passed, 1700 s
            note: not a full proof: 1566 of 40358 compare points rest on 20000 random cycles (...)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stowage_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Not checked
-----------

- The engine's control and row sums stay undecided, and rest on the engine
  bench, the RLS unit bench and the top-level lockstep.
- The cut proofs rest on the cut argument above, which is checked by
  reading the patches, not by a tool, and the candidate of each is the cut
  copy's netlist from synthesis.
- The reciprocal's least significant product bit is not decided by the
  negative test, and its invariants take the clock gate as ideal.
- Mutant survivor 99 is reached by no bench.
- The unit benches drive each unit alone with inputs broader than the
  engine's, the weight unit only at 24 taps, and its aimed rounding points
  reach step shifts of 32 to 34 bits only.
- The engine bench's capture side is a model of ``pilot_capture``, not the
  unit, and it runs in two states only.
- The 24- and 26-tap lockstep's long-run logs were overwritten by later
  short runs; the figures above come from the saved make output.
