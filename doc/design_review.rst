Stowage-EQ design review
========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding comes with the case that fails, and
the plan was fixed before the specification was written. Runs are those of
the top-level testbench, model tests are in ``model/test_model.py``, and unit
benches are in ``tb/unit/``.

First review
------------

=====  ========  ========================================  ========================================  ======================================
id     severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ======================================
DR-1   serious   one long ``smp_valid`` gap shortens the   the model takes the cycle of every        runs irregular and workload
                 LMS update delay, and a model with a      ``smp_valid`` and applies the
                 fixed delay in symbols diverges           ``V_m - V_n >= 15`` rule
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
DR-6   serious   rows dealt to lanes give                  lanes take entries ``3c+l``, so a pass    run workload
                 ``ceil(TAPS/3)*TAPS`` cycles a pass, an   is ``ceil(TAPS^2/3)`` cycles              (``FIGURE rls_update_cycles``), model
                 interval of 260 at 26 taps against 253.3                                            test at 12, 25 and 26 taps,
                                                                                                     ``tb/unit/rls_unit_tb.sv`` (turnaround
                                                                                                     assertion)
DR-7   serious   the last update of a block waits for the  the last update writes P without          runs blocks_sparse and blocks_dense
                 next block, so interval and turnaround    ``pi'``, a read-only pass starts the
                 read far above their limits, and dense    next block, waits are counted apart, and
                 pilots overrun the buffers                a marker without a free buffer is an
                                                           overrun
DR-8   serious   RREADY held high behind a pin register    AXI channel inputs go straight into the   run axi, ``tb/unit/axi_csr_tb.sv``
                 sends every response twice                handshake logic
DR-9   serious   ``irq`` launched on ``clk`` leaves 0.47   ``irq`` is driven by an ``aclk``          sign-off slack and sdc checks, func
                 ns of its 6.0 ns budget                   register                                  mode, 6.0 ns output budget on ``irq``
                                                                                                     (runs 8, 11)
DR-10  serious   a 650 um equalizer region sits near 75%   each equalizer gets 0.55 mm2 or more,     lane fences (run 5), ``make
                 and collides with the capture buffers     only the weight file and lane registers   check-distance-routed`` on the routed
                                                           are fenced, and the capture buffers       DEF, 427 um worst against 500 (run 10)
                                                           stand above the P column
DR-11  serious   with no adder cells the multipliers       estimate raised to 113,000, lanes         first synthesis, cell count by unit
                 bring the count to 130,000 to 150,000     synthesized alone, products with three    and the ``TAPS`` decision (run 1),
                 cells                                     multiplications, shared multipliers,      sign-off size check
                                                           ``TAPS`` set from the count
DR-12  serious   12,900 to 14,400 flops do not fit 16      chains of at most 700 flops, their count  30 chains of at most 667 (run 10),
                 chains of 800                             set at first synthesis                    ``make check-scan``, shift simulation
                                                                                                     of every chain (runs 6, 10)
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
DR-18  minor     a pin register on ``scan_en`` would       clock, reset and test ports have no pin   ``scripts/check_floorplan.py --chains``
                 toggle it during shift                    register and are in no chain              (no port register in a chain),
                                                                                                     sign-off crossings (no chain ends on
                                                                                                     a synchronizer), runs 10 and 11
DR-19  minor     the P column needs 993 um of the lower    minimum ``H`` stated, and the top pair    ``make check-floorplan`` on the placed
                 band                                      moves up if the outline is smaller        design (runs 2, 10)
DR-20  minor     the whole 3% drop was given to the        none. The block is one level and 3% is    sign-off ir at the assumed feed
                 block, though the drops of stacked        its own limit. The integration notes      points, ``make check-power-sources``,
                 levels add                                give the assumed feed pattern and the     "Stowage-EQ integration notes",
                                                           measured drop.                            Supply (run 11)
=====  ========  ========================================  ========================================  ======================================

Second review
-------------

The customer's reading of the revised plan found six more faults. Their
fixes are in "Stowage-EQ interface".

=====  ========  ========================================  ========================================  ======================================
no.    severity  failing case                              fix                                       covered by
=====  ========  ========================================  ========================================  ======================================
1      serious   RLS training paired each pilot with the   decision delay ``D = TAPS/4``, pilot      runs workload, blocks_sparse and
                 window ending at its own pair, so a       ``p`` trained on the window ending at     blocks_dense, model test
                 filter centred ``TAPS/4`` symbols back    pair ``p + D``, capture range moved
                 could not be trained                      ``2D`` samples later
2      serious   the tracking LMS sliced the QPSK pilots   pairs ``D`` to ``D+63`` use the pilot     run orders
                 at the data order and pulled the weights  decision from the ``PILOT`` words, with
                 off                                       ``PILOT_AMP`` in the slicer's units
3      serious   after reset nothing trained the active    ``TRAIN`` command, ``STATUS.ACQUIRED``,   runs workload and reset_core
                 equalizer, so the first output came from  and ``sym_valid`` held low until the
                 zero weights                              first copy
4      serious   a branch lost once had no way back, so a  after a fade the old branch is LOST with  runs strobes (two successive losses)
                 second loss left no standby               its LMS held, and a later loss of the
                                                           source always trains it
5      serious   an asynchronous core reset assertion      both resets synchronized in assertion     runs reset_core and reset_axi,
                 could lose an AXI beat taken in the same  and release, so the slave closes its      ``tb/unit/axi_csr_tb.sv``
                 ``aclk`` cycle                            channels at an ``aclk`` edge and answers
                                                           a taken beat with SLVERR
6      serious   the truncating LMS shift biased every     ``conj(e)*x`` is rounded half up before   model test of the mean weight error,
                 weight by half a step an update           the add                                   run orders
=====  ========  ========================================  ========================================  ======================================
