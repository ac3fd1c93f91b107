Run 15: function checks and mutants at 12 taps
==============================================

The block is now built with ``TAPS = 12``. We brought the reference model,
the case files and the testbenches to that length and ran sign-off's
function checks on the RTL, once before and once after the better tests:

::

    signoff run signoff/stowage_eq.toml --only lock,design,bench,coverage,mutants -j 4

Testbenches at 12 taps
----------------------

The model now defaults to 12 taps, and ``make cases`` writes every case at
that length. All eleven runs of the top-level testbench match the model bit
for bit. The RLS unit testbench runs five cases at 12 taps (among them an
abort and restart, ``LAMBDA_M`` 1 and 15, and four blocks with overruns),
two at 24 and one at 26. It now takes the expected interval and turnaround
of each length as parameters, checks every update against them, and prints
its figures from the measurement registers instead of from constants. The
equalizer unit testbench keeps its committed vectors at 12 taps and also
runs at 24 and 26.

=====================  ====  ======================  ==========  ==========
testbench              taps  ``rls_update_cycles``   turnaround  goal
=====================  ====  ======================  ==========  ==========
top level, workload    12    74                      26          74 - 48 = 26
RLS unit, 5 cases      12    74                      26          26
RLS unit, 2 cases      24    218                     26          26
RLS unit, 1 case       26    252                     26          26.7
=====================  ====  ======================  ==========  ==========

The goal column is the interval less ``TAPS^2/3``, with a limit of 28. The
workload run saw 10,526 cycles from the loss strobe to the crossfade, where
two blocks need at least 9,620. The interval and turnaround checks failed as
they should when the expected values were set to 217 cycles at 24 taps and
to a turnaround of 27.

Results
-------

==========  =================================  =================================
check       first run                          after the better tests
==========  =================================  =================================
lock        pass                               pass
design      pass (14 items)                    pass
bench       pass (15 items, 17 s)              pass (15 items, 23 s)
coverage    lines 99.1%, branches 97.5%        lines 99.1%, branches 97.5%
mutants     26 of 30 (86.7%), control 18 of    27 of 30 (90%), control 18 of
            20 (90%), 504 s                    20 (90%), 476 s
==========  =================================  =================================

::

    PASS  mutants      2 of 2 items passed, 476 s
    figures: bench_taps=12 bench_rls_update_cycles=74 bench_rls_turnaround_cycles=26

Coverage counts 1,555 of 1,569 lines and 624 of 640 branches. In both runs
the draw had one mutant proved equivalent (``u_eq1.u_delay.hold_base``
without reset) and one set aside. Each run took 8 minutes.

Survivors
---------

Six mutants survived the first draw. One was a gap in the tests, two are
proved equivalent, and three are unreachable by argument but not proved.

**7, caught.** ``rtl/eq_slicer.sv:114``, bit 5 of ``-level_i`` stuck at 0 in
``u_eq0``. Only 2048-QAM has levels beyond 31, and the fault drops the
corner cut for a decision with I at -33 or below. At 24 taps the saturation
run reached such a decision. At 12 taps the model finds one on branch 0, at
``MU_SHIFT`` 14, where it changes no output. The saturation run now ends with
200 symbols of 2048-QAM at ``MU_SHIFT`` 3 with a gain of 1.6 on branch 0. The
model counts five such decisions there and 73 output symbols that change
under the fault. Sign-off now catches it in ``test=saturation``::

    ERROR edge 12603: symbol 1185 i -1711 q -1027 branch 0 fade 0, expected i -1709 q -1029 branch 0 fade 0

**16, proved equivalent.** ``rtl/rls_shift_round.sv:31``, a right clamp of
55 in place of 51 in ``u_c_im`` of lane 1. The input has 51 bits, so a shift
by 50 or by 54 leaves only the sign. ``make mutant-proofs`` synthesizes the
mutated module at the instance's parameters and proves the netlist equal to
the mutated RTL and to the original RTL (mode strict). A clamp of 49 is
found different by the same job.

**1, unreachable at 12 taps.** ``rtl/rls_engine.sv:340``, the zero that
``lane_mag_q[2]`` takes after a cycle without a write becomes 4. At 12 taps
the 144 entries fill 48 cycles exactly, so the three lanes write together or
not at all, and the magnitudes are read only in the cycle after a write. The
same holds at 24 taps (576 entries). Only 26 taps has a last cycle with
fewer lanes. The equivalence checker found no relation between the
registers of the engine within 300 s. The RLS unit testbench now checks in
every engine clock cycle that a lane without a write offers a zero
magnitude, and that at 12 and 24 taps the lanes write all or none. On the
mutated RTL it fails::

    FAIL lane 2 magnitude 4 after a cycle without a write (cycle 65)

**109, unreachable at 12 taps.** ``rtl/rls_engine.sv:459``, bit 12 of
``since_first`` inverted. Every first read of a pass, read-only passes
included, comes one interval after the one before, and the interval is even
(74). With the bit inverted the count reads n and n + 4096 in turn, and it
is right at every even n, so ``MEAS_INTERVAL`` still reads 74. The unit
testbench on the mutated RTL printed ``FIGURE rls_update_cycles 74``. The
equivalence checker found no answer within 300 s. The unit testbench now
follows ``since_first`` cycle by cycle and fails on the mutant::

    FAIL since_first 4105, 9 cycles since the last first read (cycle 12)

**20, proved equivalent.** ``rtl/rls_gain.sv:52``, ``u_rls.u_gain.b``
without reset. ``b`` is loaded in every engine clock cycle, and a gain is
written three edges after the issue whose ``b`` it multiplies, so the reset
value never reaches a written gain. The vector file takes the gain only with
its write enable, so ``tools/mutants/gain_seen.sv`` masks the gain with that
enable. The equivalence checker gave no answer within 1,800 s through the
real multipliers, and a k-induction property check of the two designs side
by side gave none within 15 minutes. With a stand-in multiplier
(``tools/mutants/mult_operands.sv``) that hands on its two operands in the
product's place, the proof from reset passes in 7 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free

A product is a function of the operands that the stand-in delivers, reset
included, and with ``rd_pim`` at zero and ``sk`` at -7 the gain shows the
operand ``b`` whole. Equal gains for every input therefore mean equal
operands, and equal products, wherever a gain is written. The same job finds
a ``b`` off by one in its lowest bit different.

**99, not resolved.** ``rtl/crossfade.sv:295``, the tag queue written in
every cycle. The slot at ``tag_wr`` is rewritten until the next pair, but a
tag is read only with ``y_valid``, which follows its own pair by a fixed
latency, so the queue is never empty when it is read. This is the argument
of run 3. Note that it rests on the input rule that samples come at most
once in three cycles: the queue holds four tags, and with pairs closer than
six cycles it could fill up, and the rewritten slot could then be one still
waiting to be read. No proof was tried, and no legal input can show it.

Equivalence jobs
----------------

``make mutant-proofs`` runs ``tools/mutants/prove.py`` (output in
``build/mutant_proofs``). Each job writes the mutant into a copy of its
file, synthesizes it, and proves the netlist against the mutated and the
original RTL.

========================  ========  ==========  ==========================
job                       mutant    expected    result
========================  ========  ==========  ==========================
``shift_round_right``     16        equivalent  pass, 1.4 s
``shift_round_control``   control   different   pass, 2.6 s
``gain_operand_reaches``  20        equivalent  pass, 6.6 s
``gain_operand_control``  control   different   pass, 8.3 s
``lane_mag_unwritten``    1         equivalent  no answer within 300 s
``since_first_bit12``     109       equivalent  no answer within 300 s
========================  ========  ==========  ==========================

The two engine jobs stay in as misses, so the target fails until they are
decided. It takes about 12 minutes, most of it in their budgets.

Not done
--------

- No proof of mutants 1, 99 and 109. Sign-off counts all five as
  survivors, since its proof gave no answer in its time and its bench sees
  only the ports. The new assertions on 1 and 109 are in the RLS unit
  testbench, which sign-off does not run.
- The ceiling check of the RLS unit testbench (interval at most
  ``TAPS^2/3 + 28``) was not seen to fail.
- Gate-level simulation, equivalence and every layout check were not run.
