Stowage-EQ design review
========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding comes with the case that fails, and
the plan was fixed before the specification was written. A later review of
the first count and of the 24-tap layout added the third table. Runs are
those of the top-level testbench, model tests are in ``model/test_model.py``,
and unit benches are in ``tb/unit/``. Every bench run and model test named
here runs at 12 taps and passes in run 15, and the numbered runs are those
of the run table.

First review
------------

=====  ========  ========================================  ========================================  ======================================
id     severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ======================================
DR-1   serious   one long ``smp_valid`` gap shortens the   the model takes the cycle of every        runs irregular and workload
                 LMS update delay, and a model with a      ``smp_valid`` and applies the ``V_m -
                 fixed delay in symbols diverges           V_n >= 15`` rule
DR-2   serious   a reset edge between clock edges          both resets synchronized in assertion     runs reset_core and reset_axi,
                 half-clears a crossing request, or lets   and release, crossing flops reset         ``tb/unit/axi_csr_tb.sv``
                 the slave take a beat into a core in      synchronously, the slave closes its
                 reset                                     channels and answers SLVERR
DR-3   serious   ``aresetn`` alone stopped samples and     ``aresetn`` resets the slave only         run reset_axi
                 shifted the pairing
DR-4   serious   after ``rst_n`` the first sample can be   every marker sets the pair phase, and a   runs reset_core and slip
                 a second one, so no retrain can start     move is counted as a slip
DR-5   serious   a saturated weight rounds to -8192 in 14  the rounded weight is saturated to 14     run saturation, model test
                 bits and the tap changes sign             bits
DR-6   serious   rows dealt to lanes give                  lanes take entries ``3c+l``, so a pass    run workload (``FIGURE
                 ``ceil(TAPS/3)*TAPS`` cycles a pass, an   is ``ceil(TAPS^2/3)`` cycles              rls_update_cycles`` 74 at 12 taps),
                 interval of 260 at 26 taps against 253.3                                            model test at 12, 25 and 26 taps,
                                                                                                     ``tb/unit/rls_unit_tb.sv`` at 12, 24
                                                                                                     and 26 taps (interval 74, 218 and 252,
                                                                                                     turnaround 26, asserted)
DR-7   serious   the last update of a block waits for the  the last update writes P without          runs blocks_sparse and blocks_dense
                 next block, so interval and turnaround    ``pi'``, a read-only pass starts the
                 read far above their limits, and dense    next block, waits are counted apart, and
                 pilots overrun the buffers                a marker without a free buffer is an
                                                           overrun
DR-8   serious   RREADY held high behind a pin register    AXI channel inputs go straight into the   run axi, ``tb/unit/axi_csr_tb.sv``
                 sends every response twice                handshake logic
DR-9   serious   ``irq`` launched on ``clk`` leaves 0.47   ``irq`` is driven by an ``aclk``          sign-off slack and sdc checks, func
                 ns of its 6.0 ns budget                   register                                  mode, 6.0 ns output budget on ``irq``
                                                                                                     (run 16)
DR-10  serious   a 650 um equalizer region sits near 75%   each equalizer gets 0.55 mm2 or more,     two lane fences a branch (run 13),
                 and collides with the capture buffers     only the weight file and lane registers   ``make check-distance-routed`` on the
                                                           are fenced, and the capture buffers       routed DEF, 367 um worst against 500
                                                           stand above the P column                  (run 16)
DR-11  serious   with no adder cells the multipliers       lanes synthesized alone, products with    first synthesis, cell count by unit
                 bring the count to 130,000 to 150,000     three multiplications where smaller,      (run 1), count at 12 taps (run 13),
                 cells                                     ``TAPS`` set from the count               sign-off size check (run 16)
DR-12  serious   12,900 to 14,400 flops do not fit 16      chains of at most 700 flops, their count  22 chains of at most 664 (run 14),
                 chains of 800                             set at first synthesis                    ``make check-scan``, shift simulation
                                                                                                     of every chain on the routed netlist
                                                                                                     (runs 14, 16)
DR-13  serious   the filter used ``w x`` while LMS and     ``y = w^H x`` in RTL and model            run workload, model test
                 RLS assume ``w^H x``, and the LMS
                 diverges
DR-14  minor     a copy of four weights a cycle takes      the copy writes ``LANES`` weights a       run workload, model test at 12 and 26
                 seven cycles at 26 taps, so one symbol    cycle, each in its lane's write slot      taps
                 sees half a copy
DR-15  minor     a write inside a symbol's update window   each register is taken at a defined       runs orders and strobes
                 splits it, and a fade length lowered      point
                 mid-fade overshoots
DR-16  minor     four terms of the ``lambda^-1`` series    range of ``m`` stated as 4 to 12, and     model test at ``m`` of 4 and 12
                 miss the last bit for ``m`` of 5 or less  eight terms taken
DR-17  minor     a sample arriving during a symbol's       a symbol's reads and its LMS update use   runs irregular and workload,
                 reads shifts groups 3 to 5 by one sample  its own window                            ``tb/unit/eq_unit_tb.sv`` (LMS loop
                                                                                                     assertion)
DR-18  minor     a pin register on ``scan_en`` would       clock, reset and test ports have no pin   ``scripts/check_floorplan.py
                 toggle it during shift                    register and are in no chain              --chains`` (no port register in a
                                                                                                     chain), sign-off crossings (no chain
                                                                                                     ends on a synchronizer), runs 14 and
                                                                                                     16
DR-19  minor     the P column needs 993 um of the lower    minimum ``H`` stated, and the top pair    ``make check-floorplan`` on the placed
                 band                                      moves up if the outline is smaller        design: a 999.52 um column in the
                                                                                                     lower band of 1,107.54 um (run 13)
DR-20  minor     the whole 3% drop was given to the        none. The block is one level and 3% is    sign-off ir at the assumed feed
                 block, though the drops of stacked        its own limit. The integration notes      points, ``make check-power-sources``,
                 levels add                                give the assumed feed pattern and the     "Stowage-EQ integration notes", Supply
                                                           measured drop.                            (run 16)
=====  ========  ========================================  ========================================  ======================================

Second review
-------------

The customer's reading of the revised plan found six more faults. Their
fixes are in "Stowage-EQ interface".

=====  ========  ========================================  ========================================  ======================================
no.    severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ======================================
1      serious   RLS training paired each pilot with the   decision delay ``D = TAPS/4``, pilot      runs workload, blocks_sparse and
                 window ending at its own pair, so a       ``p`` trained on the window ending at     blocks_dense, model test (run 15)
                 filter centred ``TAPS/4`` symbols back    pair ``p + D``, capture range moved
                 could not be trained                      ``2D`` samples later
2      serious   the tracking LMS sliced the QPSK pilots   pairs ``D`` to ``D+63`` use the pilot     run orders (run 15)
                 at the data order and pulled the weights  decision from the ``PILOT`` words, with
                 off                                       ``PILOT_AMP`` in the slicer's units
3      serious   after reset nothing trained the active    ``TRAIN`` command, ``STATUS.ACQUIRED``,   runs workload and reset_core (run 15)
                 equalizer, so the first output came from  and ``sym_valid`` held low until the
                 zero weights                              first copy
4      serious   a branch lost once had no way back, so a  after a fade the old branch is LOST with  run strobes, two successive losses
                 second loss left no standby               its LMS held, and a later loss of the     (run 15)
                                                           source always trains it
5      serious   an asynchronous core reset assertion      both resets synchronized in assertion     runs reset_core and reset_axi,
                 could lose an AXI beat taken in the same  and release, so the slave closes its      ``tb/unit/axi_csr_tb.sv`` (run 15)
                 ``aclk`` cycle                            channels at an ``aclk`` edge and answers
                                                           a taken beat with SLVERR
6      serious   the truncating LMS shift biased every     ``conj(e)*x`` is rounded half up before   model test of the mean weight error,
                 weight by half a step an update           the add                                   run orders (run 15)
=====  ========  ========================================  ========================================  ======================================

Review of the first count and the 24-tap layout
-----------------------------------------------

DR-21 concerns the plan. L-1 to L-8 concern the 24-tap layout of runs 10 to
12, and each was fixed at its cause when the block was rebuilt at 12 taps.

=====  ========  ========================================  ========================================  ======================================
id     severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ======================================
DR-21  serious   the plan read as keeping 24 taps when no  ``TAPS`` is the accepted length whose     first count by ``TAPS`` (run 1), count
                 length came near 105,000 cells, so the    count is nearest the planned size (12),   at 12 taps and sign-off size check
                 block was built at 207,935 cells while    and the planned size is corrected to      (runs 13, 16), rebuilt layout at 12
                 12 taps gave 162,067                      that count                                taps (runs 14, 16)
L-1    serious   the flow's routed timing read 0.13 ns     the flow times with sign-off's            before and after on the 24-tap layout,
                 worse than sign-off's, covered by a 0.2   standard-cell views and corner scaling,   endpoint by endpoint (run 14), flow
                 ns repair margin                          edges kept under 1.0 ns, margin 0.3 ns    against sign-off on the final layout
                                                           from the measured correlation             (run 16)
L-2    minor     a buffer chain drove a constant reset     a tie cell for each load, unloaded        ``make check-repeaters``, failing on
                 pin, and 33 repair buffers drove nothing  repeaters removed after each repair       the 24-tap layout and passing on the
                                                                                                     12-tap one (runs 14, 16)
L-3    minor     the layout grew the cell area by 22% of   cell growth by class, tree buffers sized  ``make cell-growth`` (run 14)
                 synthesis, to 72% of the L                for their load
L-4    minor     a mutant survivor had neither a test nor  a test for each survivor, or an           ``make mutant-proofs``, unit-bench
                 an argument                               equivalence proof                         checks, sign-off mutants (run 15)
L-5    minor     the layout picture did not show the       pictures by unit and of congestion        ``make picture`` (run 14)
                 floorplan
L-6    minor     the specification planned with estimates  as-built figures with their runs          "Stowage-EQ specification" (runs 13,
                 after they were measured                                                            14)
L-7    minor     ten chain regions borrowed an end flop    regions cut so that each holds a          scan stage log and shift simulation
                 up to 775 um away                         free-running flop                         (runs 14, 16)
L-8    minor     no spare cells for a metal-only ECO       spare groups by unit                      sign-off structure and equiv, ``make
                                                                                                     equiv-routed``, functional ECO trial
                                                                                                     (runs 16, 18)
=====  ========  ========================================  ========================================  ======================================

Release 1.1
-----------

R-1 was found in release 1.0 after RTL freeze, and it is the reason for the
change that release 1.1 makes with metal and vias only.

=====  ========  ========================================  ========================================  ======================================
id     severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ======================================
R-1    serious   ``PILOT_AMP`` took 2048 to 4095 as        a write whose merged value exceeds 2047   run pilot_amp and one read of run axi,
                 written, so the RLS engine trained at     leaves 2047, and bit 11 reads 0           failing on release 1.0's RTL and
                 that amplitude while the equalizers                                                 routed netlist and passing on 1.1's
                 read it with the sign flipped, and after                                            (run 21), model tests, AXI unit
                 a handover the tracking LMS steered                                                 testbench, sign-off equiv, frozen and
                 against the trained weights                                                         gatesim on the ECO layout (runs 21, 22)
=====  ========  ========================================  ========================================  ======================================

Clock gating review
-------------------

Release 1.2 adds clock gates for power (specification, Clock gating). The
changed plan went to one reviewer with only the requirements, while its
RTL was first written. The findings and what became of them:

=====  ========  ========================================  ========================================  ======================================
id     severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ======================================
CG-1   high      the control pipeline's gate, on the OR    the enable includes stage 0, the          RLS unit testbench (8 cases), all 12
                 of its own valid registers, is closed     sequencer's combinational ``lane_valid``  runs bit-exact on RTL and routed
                 when a pass issues its first entry, so    (the RTL had it, the plan now says so)    netlist (run 25)
                 no entry would ever enter
CG-2   high      a magnitude tracker inside a lane         no lane holds state: the largest-part     RLS unit testbench cases with
                 behind its gate misses its clear, and     registers stay on the engine gate, and    ``DELTA_EXP`` 0, 4, 10 and 31, runs
                 a stale block exponent follows            the row sums' running maximum clears      blocks_dense, blocks_sparse
                                                           under its unit gate's restart and Q
                                                           terms
CG-3   high      the copy port below the engine gate       the copy port is on the free ``clk``      runs workload, blocks_dense, orders
                 gets no edge once the engine is idle,     with its own gate on ``copy_rd``          (every handover copies)
                 so the target takes stale weights
CG-4   medium    gated output registers take 0.6 ns of     port registers stay on the free clocks,   sign-off clocks (port skew) and
                 the output budget and skew ``sym_*``      crossfade's symbol registers included     constrained (run 25)
                 against ``sym_valid``
CG-5   medium    gating the AXI request registers and      the AXI slave keeps no gate, and the      sign-off slack (run 25), clock report
                 the CSR write groups costs the one-       CSR gates' enables are timed as any       of gate enables (run 25)
                 period crossing about 1.4 ns              setup path
CG-6   medium    two gates in series deepen the lanes      kept: routed, sinks behind two gates      clock report after the tree and
                 by about 1 ns, costing setup on lane      arrive within 0.01 ns of the free         routed (runs 24, 25), sign-off slack
                 outputs and hold on lane inputs           sinks' mean, with a spread of 0.19 ns,    and hold (run 25)
                                                           as the builder balances them
CG-7   medium    no power estimate; the goal needs the     the engine's clock runs in 72% of the     run 23 (shares), run 24 (131.4 mW
                 engine clock on in at least 62% of the    workload cycles (run 23); a trial with    with engine gates only), run 25
                 workload cycles                           the engine's gates alone read 131.4 mW    (126.7 mW), run 29 (127.2 mW)
CG-8   medium    nothing checks the claim that load        ``make equiv-release`` proves each unit   run 25; the lockstep bench of
                 gates are provably equal to release 1.1   with only load gates against release      release 1.1 against 1.2, equal in
                                                           1.1's RTL; pipeline units are argued,     18.2 million cycles and every case
                                                           tested, and run in lockstep with 1.2      (run 37)
CG-9   medium    the release route is undefined, and the   1.2 is a new layout with its own          run 25, release table
                 frozen table of 1.1 would fail            sign-off configuration; the chip needs
                                                           all masks
CG-10  low       the enable budget left out the upstream   budget table rewritten with those         clock report (run 25)
                 gate, clock to Q and the derate           terms, 4.96 ns for logic
CG-11  low       the flop counts left 90 flops in no       counts taken from the 1.2 netlist         specification, Clock gating
                 group
=====  ========  ========================================  ========================================  ======================================

Mutant survivors
----------------

Sign-off's mutant bars pass on release 1.4 (93.3% and 90.0% in run 39,
drawn from release 1.4's RTL), and four survivors remain that the top-level
testbench does not catch. Release 1.2's survivors 1, 11 and 106 lay in
lines that release 1.4 rewrote, and its survivor 110 is 108 here. On
release 1.5 the bars pass at 93.3% and 95.0% (run 43), and three of these
survive again: 12, 17 as number 19, and 108 as number 107 at
``rtl/rls_engine.sv:584``. Survivor 99 was not drawn, and no bench catches
its change (runs 41, 42), so it stays listed. On release 1.6 the bars pass
at 93.3% and 95.0% (run 45), and the same three survive: 12 (now in lane 2's
34-bit ``c_re``), 17 as number 20, and 108 as number 107 at
``rtl/rls_engine.sv:589``. Releases 1.7 and 1.8 pass at the same figures
(runs 47 and 49) with the same three survivors, 107 now at
``rtl/rls_engine.sv:599``.

=====  ==========================================  ====================================================================
id     change                                      argument
=====  ==========================================  ====================================================================
12     ``rtl/rls_shift_round.sv:74``, bit 0 of     The lost-bit test then skips one bit after an even right shift, so a
       the shift read as 1 in lane 2's ``c_re``    value just out of range can pass unsaturated. No run of the
                                                   testbench saturates lane 2's coefficient there. The rounding shift's
                                                   own proof fails on the same change (run 38, and at release 1.6's
                                                   51 to 34 bits in run 44), and the lane lockstep bench caught it at
                                                   cycle 249 on release 1.5 (run 41). A test gap of the testbench.
17     ``rtl/rls_recip.sv:48``, bit 6 of           Every value from -64 to -1 already has bit 6 set, so the clamp
       ``q_shift`` read as 1                       changes only for ``E + 54`` below -64. No run of the testbench
                                                   reaches such an ``E``, nor do the lockstep bench's 16 runs with the
                                                   change (run 39) or the engine lockstep bench (E from -52 to 232).
                                                   The reciprocal lockstep bench drives such an ``E`` and catches it at
                                                   cycle 15,629 (run 41). A test gap of the locked testbench.
99     ``rtl/rls_engine.sv:204``, the control      The valid bits then start from their power-up state. Sign-off's
       pipeline's valid bits without reset         simulator starts every register at zero, so no run can show it. The
                                                   engine lockstep bench starts from random register values and does
                                                   not catch it either, since no engine clock runs between a reset and
                                                   ``train_start``, which clears the valid bits (run 41). A test gap.
108    ``rtl/rls_engine.sv:588``, bit 12 of        ``MEAS_INTERVAL`` changes only at the first read of an updating
       ``since_first`` inverted                    pass, which starts at the end of the pass before, 74 cycles after
                                                   its first read. Resets, aborts and ``TRAIN`` lead to a read-only
                                                   pass 0. The count is therefore always 74, which is even, and
                                                   the inverted bit reads right at every even count.
=====  ==========================================  ====================================================================

Speed grade review
------------------

Release 1.3 closes the block at 6.0 ns (specification, Timing at 6.0 ns).
The plan went to one reviewer with the requirements, the plan and runs 31
and 32, after run 32 had routed the first layout. The findings and what
became of them:

=====  ========  ========================================  ========================================  ======================================
id     severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ======================================
SG-1   high      the routed repair closed run 32 by        the plan describes the useful skew; the   count of moved clocks by register
                 delaying the clocks of 1,191 late         routed stage keeps port registers and     group, 0 of 113 port registers
                 registers, 20 ``sym_*`` port registers    synchronizers out of it; the port skew    (run 33); sign-off clocks, port skew
                 among them, which the plan did not say,   of 0.36 ns comes from a scan chain's      0.360 ns against 0.5 (run 33)
                 and the port skew rose from 0.12 to       first flop below a weight gate, not from
                 0.36 ns                                   the moves, and stays
SG-2   medium    ``aclk`` registers are clocked 1.44 ns    a delay of 16 buffers at the ``aclk``     clock report, crossings (run 33);
                 before ``clk``'s, so the crossings into   pin balanced the means (run 33, trial     sign-off slack (run 33); integration
                 ``u_csr`` carry hold cells and the        X1) but the routed repair then ended      notes, Clocks. Release 1.4: lead
                 ``aclk`` edge's window shrinks            0.07 ns short in sign-off, so it was not  0.50 ns, lag 0.85 ns (run 39)
                                                           kept in release 1.3; release 1.4 delays
                                                           ``aclk`` at its pin until the means meet
                                                           and repairs the crossings with wider
                                                           uncertainty
SG-3   medium    the enable budget was written for         rewritten for 6.0 ns with the measured    clock report, subtree below each gate
                 6.666 ns with a 0.7 ns subtree, while     subtrees (2.01 ns below the engine        and gate enables (run 33); sign-off
                 the engine gate's is 2.0 ns and a lane    gate, 1.46 ns below a lane gate)          slack (run 33)
                 gate's 1.1 to 1.5 ns
SG-4   medium    the setup margin halves (2.5% against     the margin is stated; retiming is         sign-off slack (run 33)
                 4.3%), the routed aim of 0.3 ns is not    triggered by a sign-off shortfall too;
                 reached, and the retiming trigger at      two trials for more (repair effort, area
                 placement cannot fire                     price) gained nothing beyond the spread
                                                           of single runs; the margin stays below
                                                           release 1.2's
SG-5   medium    the closure rested on a run of slack,     the whole sign-off and every own check    runs 33 and 35
                 clocks, electrical and power alone        on the release layout, and the release
                                                           from a clean clone
SG-6   medium    the synchronized core reset reaches       the reset structure stays, as the job     sign-off setup, +0.553 ns from
                 ``u_axi`` through the core reset tree on  asks; the path is timed every run         ``u_core_reset.u_sync.q`` to
                 one period, +0.112 ns on release 1.2's                                              ``u_axi`` (run 33); runs reset_core
                 layout at 6.0 ns                                                                    and reset_axi
SG-7   medium    the SRAM lead has no window, and the      the window is stated (0.16 ns shorter,    sign-off slack on the macros' input
                 inputs' reserve depends on the layout     1.05 ns longer), and moved read           pins and read paths (run 33)
                 (``A_MEN`` +0.094 ns on 1.2 at 6.0 ns)    registers count into the lead
SG-8   low       the cause rules call and-or-invert        the specification names the cells the     ``make endpoint-table`` reproduces
                 cells carry cells, and the wire share     rule counts and calls the wire share a    run 31
                 leaves out a wire's load                  lower bound
SG-9   low       the retiming reserve names no register    the registers that must not move and the  not exercised: no retiming was needed
                 it must leave                             checks are listed
SG-10  low       documents kept 150 MHz figures, and the   documents updated; power is an upper      run irregular, at uneven sample
                 workload's 3-cycle spacing is 55.6 MS/s   bound for 25 MBaud                        spacing
                 at 6.0 ns, above the 50 MS/s required
SG-11  low       the router warns of noise on the top of   release 1.4: double spacing on every      no noise warning on any tree in the
                 the core reset tree in both releases      tree net, triple on reset nets over       router's log of release 1.4 (run 39);
                                                           300 um, buffers beside far reset pins     releases 1.2 and 1.3 keep theirs
                                                           and stronger drivers on long reset nets
=====  ========  ========================================  ========================================  ======================================

Area review
-----------

Release 1.4 keeps release 1.2's function in less area (specification, Area
at 150 MHz). The plan went to one reviewer with the requirements, the
locked testbench, the budgets, run 37 and the changed RTL, before sign-off.
The findings and what became of them:

=====  ========  ========================================  ========================================  ======================================
id     severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ======================================
AR-1   high      the lockstep bench stands in for the      the lane, gain, weight unit and           ``make equiv-cut``, ``make
                 restructured products, but a wrong least  reciprocal are proved equal to release    equiv-cut-negative``, ``make
                 significant bit of a product shows at a   1.2's with both releases cut at the       recip-invariants``, unit and engine
                 port only next to a rounding boundary,    registers they share, and each proof      lockstep benches (run 41); the engine
                 and the bench runs at 12 taps only        fails on a flipped product bit; unit      rests on its bench
                                                           lockstep benches aimed at rounding
                                                           points are kept, and lockstep runs at 24
                                                           and 26 taps; the engine's control stays
                                                           undecided
AR-2   medium    the range claims are checked by nothing   ``make lane-ranges`` runs in CI, its      CI; ``make equiv-shift-round`` and its
                 that CI or sign-off runs, and the 39-bit  controls one bit narrower are sat; the    mutation (run 38); the row-sum bound
                 row sums rest on a comment                row sums' bound is in the solver file     (run 41)
                                                           with a 38-bit control; the rounding
                                                           shift's proof failed once on a mutated
                                                           copy
AR-3   medium    the engine's mutant proof edits a         the proof goes with the register; the     sign-off mutants, 93.3% and 90.0%
                 register that is gone, the pending rows   mutants were drawn again from release     (run 39); ``make equiv`` EQUIVALENT
                 cite old lines, and no netlist-to-RTL     1.4's RTL and the four survivors are      (run 39); the ``since_first`` proof
                 proof is recorded on this RTL             listed; the netlist is proved equal to    stays undecided
                                                           the RTL
AR-4   medium    the flat estimate meets 6.666 ns by       sign-off timing on the release layout;    sign-off setup +0.270 ns, hold
                 0.001 ns on a whole lane product, and     splitting a product back into two stages  +0.106 ns (run 39)
                 5% OCV is about 0.3 ns on that path       was held in reserve and not needed
AR-5   medium    whole products in one cycle may glitch    sign-off power and power by state         113.8 mW against 127.2 mW (run 39);
                 more, and the plan gives no power figure  against release 1.2                       power by state (run 40)
AR-6   medium    the saving is added from unit figures of  the specification gives the measured      runs 38 and 39
                 mixed bases, and the shift's instances    whole at synthesis, floorplan and
                 are miscounted                            routed, and 16 instances
AR-7   medium    the plan gives no size for the new L,     the outline is derived in the             ``make check-floorplan``, ``make
                 and the P column and weight flop          specification, with the P column's 8.6    check-distance-routed`` (worst 410.7
                 distances have less room                  um to spare                               um), run 39
AR-8   medium    the RLS unit bench's new checks were      each was seen to fail once on a broken    ``make unit-lockstep-negative``, every
                 never seen to fail                        copy of the RTL; the unit lockstep        product flip caught (run 41)
                                                           benches that catch a flipped product bit
                                                           are kept, with short runs in ``make
                                                           unit``
AR-9   low       the split-row branch (taps not a          lockstep builds both copies at 24 and 26  3,987,637 split-row closes over 80
                 multiple of three) runs in one unit case  taps; the engine lockstep bench runs 12,  million cycles at 26 taps, and a
                                                           24 and 26 taps                            split-row change caught (run 41)
AR-10  low       documents keep release 1.2's flop         specification, integration notes and      ``make check-scan``, 21 chains of 605
                 counts, chains and outline                README updated                            and 606 flops and one of 162 (run 39)
=====  ========  ========================================  ========================================  ======================================

Memory review
-------------

Release 1.5 puts the P banks on 64x64 macros at 12 taps (specification,
Memories at 12 taps). The plan went to one reviewer with the requirements
and the specification, before the RTL and the layout. The findings and what
became of them:

=====  ========  ========================================  ========================================  ======================================
id     severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ======================================
MR-1   medium    the requirements' P matrix fills six      the plan, the README and the              README, releases table; integration
                 256x48 banks; the plan treats the         integration notes state the departure     notes
                 64x64 as an internal choice               and that it needs the customer's
                                                           acceptance; release 1.4 stays the
                                                           release on 256x48 banks
MR-2   medium    13 taps, the deepest 64x64 case (word     the RLS unit bench runs 13 taps and       RLS unit bench at 12, 13, 24 and 26
                 56) and the only one with split rows,     checks every bank address against the     taps; lockstep against release 1.4 at
                 is never run, and the 6-bit address       depth; lockstep against release 1.4 at    12 and 13 taps; ``make
                 path is tested at 12 taps only; the       12 and 13 taps; every unit outside the    equiv-release``; bank lockstep bench
                 packed valid pipeline has no check        banks proved equal to release 1.4's       (run 42)
                 planned
MR-3   low       from 14 taps the 256x48 column with       the channel and orientations follow the   ``make check-floorplan`` (run 43)
                 100 um channels needs H >= 1.794 mm,      master: a 256x48 column keeps 80 um and
                 which the 24-tap outline need not have    R0/MX and the rule of P column
MR-4   low       the read cycle took the table's           the budget is stated at 0.19 ns clock     sign-off timing (run 43)
                 lightest point: at 0.19 ns clock slew     slew and 10 fF: 0.63 ns left for wire
                 and 10 fF, ``A_DOUT`` is 5.24 ns and      and skew against 0.51 in the 256x48;
                 the flop's setup 0.34 ns; ``A_DIN``       ``A_DIN`` setup is stated
                 setup is 0.08 ns longer, not within
                 0.03
MR-5   low       ``VSS!`` runs the macro's full height,    text corrected; each macro has its own    grid stage of run 43 (128, 280 and 476
                 ``VDDARRAY!`` is a band of 18.9 um, and   Metal5 grid at a fixed offset, so every   vias on each bank); sign-off ir (run
                 a stripe offset tied to the core could    bank gets the same vias, counted at the   43)
                 miss it in some rows; the average gain    grid stage; the gain is 200 um
                 of the turn is 200 um, not 180
=====  ========  ========================================  ========================================  ======================================

The reviewer worked without a fault through the bank depths, the
interval at 13 taps (83 against 84.3 cycles), the macro areas, the outline,
rows, sites, notch, L and die, the column with row snapping, the pin
sides after the turn, the unused bits against the macro's model, the BIST
pins and ``A_DLY``, the hold figures, the strap count over each macro, the
tracks at a channel's mouth (238 a layer for about 212 nets) and the energy
per access.

Repairs of release 1.6
----------------------

Four faults of release 1.5 were found after its release, three in the RTL
and one in a figure of the integration notes. Release 1.6 mends them in one
change of RTL, flow and documents, laid out and signed off once:

=====  ========  ========================================  ========================================  ======================================
id     severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ======================================
RR-1   serious   a training started from ``V_m`` to        the engine clears its weights at the      run copy_overlap (seven trainings from
                 ``V_h + 19`` clears the engine's weights  first pass of the new training,           ``V_m`` to ``V_h + 19``, symbols 6 and
                 while the copy still reads them, so the   ``S_0``; the row of Requests that meet    8 edges apart); fails on release 1.5,
                 branch keeps a vector with tap groups     now states it                             every symbol from ``m`` wrong (run 44)
                 cut to zero
RR-2   serious   training diverges at legal settings       ``DELTA_EXP`` below 10 acts as 10,        runs training_table and training_range
                 (``DELTA_EXP`` 0 and 4, ``LAMBDA_M`` 4    forgetting only while P's largest part    judged against the symbols sent, with
                 and 5, four blocks at high SNR): P in     is below ``2^-10``, ``c`` with 8          a bar from double-precision RLS; RLS
                 24-bit parts loses positive               fraction bits; the interface states the   unit bench; ``scripts/rls_study.py
                 definiteness and the trained branch       range and its reason                      --grid``; fail on release 1.5 at 9 of
                 gives 180 to 290 errors in 300 symbols                                              19 settings (run 44)
RR-3   minor     the slave takes a beat at the first       the core reset acts three ``clk`` flops   run reset_edges, per-edge port compare
                 ``aclk`` edge after the core has reset,   after its synchronizer and the slave      of the bench, AXI unit bench, four-state
                 and keeps its readies, valids and         closes from the synchronizer; the         runs; fail on release 1.5 (run 44)
                 ``irq`` one ``aclk`` edge after the       slave's flops reset asynchronously from
                 first AXI reset edge                      the AXI synchronizer
RR-4   eased     the published ``aclk`` window leaves out  the clock report adds the enables of      clock report, which stops on an enable
                 the 22 gate enables that ``aclk``         each clock's gates to the other clock's   left out (seen to fail); window
                 registers launch into ``clk`` gates       crossing ends and derives the window      published from run 45
=====  ========  ========================================  ========================================  ======================================

Repairs of release 1.7
----------------------

One fault of release 1.6's RTL was found after its release. Release 1.7
mends it in one change of RTL, layout and documents:

=====  ========  ========================================  ========================================  ======================================
id     severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ======================================
RR-5   serious   the update divides by lambda only while   the update divides by lambda in every     run training_step (``LAMBDA_M`` 4 with
                 P's largest part is below ``2^-10``       update; ``DELTA_EXP`` below               four blocks, and the reset values,
                 (RR-2's fix), so a training counts its    ``d_min(m, B)`` acts as ``d_min``, a      each with a 45 degree carrier step
                 blocks alike, and after a carrier step    36-entry table; reset ``DELTA_EXP`` 14;   between blocks), judged against
                 between blocks the trained branch gives   the interface states the range and its    double-precision RLS at the set
                 -5.5 to 13.5 dB and up to 227 errors in   reason                                    lambda; fails on release 1.6 (run 46);
                 300 symbols at ``LAMBDA_M`` 4                                                       RLS unit bench; ``scripts/rls_study.py
                                                                                                     --grid`` with and without the step
=====  ========  ========================================  ========================================  ======================================

Repairs of release 1.8
----------------------

One fault of release 1.7's RTL was found after its release. Release 1.8
mends it in one change of RTL, layout and documents:

=====  ========  ========================================  ========================================  ======================================
id     severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ======================================
RR-6   serious   the weight unit saturates ``wr`` at       ``wr`` holds 28-bit parts (+-64) during   run training_turn (three trainings at
                 parts of 4 in every update, so after a    a training; the engine saturates each     ``LAMBDA_M`` 4, two blocks, a 90 degree
                 carrier step between blocks, where the    part to 24 bits in front of the copy      turn after block 0), judged against
                 double-precision weights pass 4 on the    register; the a priori error takes the    double-precision RLS wherever its
                 way to a solution inside it, the          wide weights                              weights end inside the weight format;
                 trained branch gives -6.7 to -1.7 dB                                                fails on release 1.7 (run 48); RLS
                 and up to 255 errors in 300 symbols                                                 unit bench at half level; model tests;
                                                                                                     ``scripts/rls_study.py --grid`` with
                                                                                                     45, 90 and 180 degree steps
=====  ========  ========================================  ========================================  ======================================
