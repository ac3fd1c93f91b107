Stowage-EQ integration notes
============================

Stowage-EQ is hardened as one flat block on IHP SG13G2 at ``TAPS = 12``.
Its outline is an L, a 3:2 bounding box less the north-east 40% by 40%,
where the digital front end that drives the samples is placed. The samples
and the branch-loss strobe enter on the two notch edges, symbols leave on the
south edge towards carrier recovery, and the configuration bus and the test
ports sit on the west edge. The functions of the ports and registers are
given in "Stowage-EQ interface".

The layout described here is release 1.8 (commit ``7960b91``, run 49), the
150 MHz derivative for a product that stays at 12 taps. Its six P banks are
the kit's 1P 64x64 macro (``RM_IHPSG13_1P_64x64_c2_bm_bist``, 784.48 by
64.36 um) in place of the 256x48 (specification, Memories at 12 taps), as in
release 1.5, whose outline, pins, macros and grid it keeps. It keeps
release 1.6's repairs of the handover copy, RLS arithmetic and AXI reset
edges, divides by lambda in every update of a training, and holds a
training's weights to +-64 until the copy (see "Release 1.6", "Release
1.7" and "Release 1.8" below). The 64x64 banks depart from the requirements' memory
plan, whose P matrix fills six 256x48 banks, and need the customer's
acceptance. Release 1.4 (commit ``563a898``, runs 39 and 40) stays the
release on 256x48 banks, and releases 1.2 (6.666 ns) and 1.3 (6.0 ns) keep
the large outline. Where a
section still gives the figures of an earlier release, it names that
release. Coordinates are in um from the south-west corner of the die.

Outline
-------

The die is the L itself, so the notch edges are block edges. The rows fill
the core, which keeps 10.08 um from the die on the west and east edges and
11.34 um on the south and north edges, notch edges included. The core is
440 rows high and 5,198 sites wide, with 264 rows below the notch and 176
rows of 3,119 sites beside it.

====================  =====================  =====================
corner                die                    core
====================  =====================  =====================
south-west            (0, 0)                 (10.08, 11.34)
south-east            (2515.20, 0)           (2505.12, 11.34)
notch, east           (2515.20, 1020.60)     (2505.12, 1009.26)
notch, inner          (1517.28, 1020.60)     (1507.20, 1009.26)
notch, north          (1517.28, 1685.88)     (1507.20, 1674.54)
north-west            (0, 1685.88)           (10.08, 1674.54)
====================  =====================  =====================

The bounding box is 2515.20 by 1685.88 um (4,240,325 um2), and the L
covers 3,576,429 um2 (the DEF's DIEAREA polygon). The notch is 997.92 by
665.28 um. Release 1.4 has a box of 2588.64 by 1735.02 um and releases 1.0
to 1.3 one of 2792.64 by 1871.10 um.

Ports
-----

Every signal pin is a rectangle of 0.72 by 0.20 um, its long side across the
edge. Pins on the west and south edges touch the die edge. Pins on the two
notch edges end 0.21 um inside the L, to keep Metal2 and Metal3 spacing to
the notch, so a chip wire must reach 0.21 um into the outline. Bit 0 of every
bus is its southernmost or westernmost pin.

==========================================  ===================  ======  ================================
ports                                       edge                 layer   span of pin centres
==========================================  ===================  ======  ================================
``aclk``, ``aresetn``                       west                 Metal3  y 1024.80 to 1029.00
``axi_ar*``, ``axi_aw*``, ``axi_b*``,       west                 Metal3  y 1033.20 to 1481.34
``axi_r*``, ``axi_w*``
``irq``                                     west                 Metal3  y 1485.54
``scan_en``, ``scan_in[21:0]``,             west                 Metal3  y 1489.74 to 1681.68
``scan_mode``, ``scan_out[21:0]``
``clk``, ``loss_branch``, ``loss_strobe``,  notch, facing west   Metal3  x 1516.71, y 1060.50 to 1076.46
``smp_pilot``, ``smp_valid``
``smp0_i[9:0]``, ``smp0_q[9:0]``            notch, facing west   Metal3  x 1516.71, y 1080.66 to 1156.68
``rst_n``                                   notch, facing north  Metal2  x 1557.12, y 1020.03
``smp1_i[9:0]``, ``smp1_q[9:0]``            notch, facing north  Metal2  x 1561.44 to 1637.28, y 1020.03
``sym_branch``, ``sym_fade``,               south                Metal2  x 1302.72 to 2470.08
``sym_i[11:0]``, ``sym_q[11:0]``,
``sym_valid``
==========================================  ===================  ======  ================================

On every edge the ports follow one another in alphabetical order, from south
to north or from west to east, in the same order and on the same layers as
in release 1.4. Pins are 4.20 to 4.62 um apart on the west edge, 3.78 to
4.32 um on the notch edges and 44.64 to 45.12 um on the south edge (about
46 um in release 1.4). The exact positions are those of the DEF's PINS
section and of the abstract.

Layers and blockages
--------------------

- Signal wires run on Metal2 to Metal5. On Metal1 they only drop vias onto
  the cells' pins, and Metal1 otherwise holds the cells and the supply rails.
- TopMetal1 carries only the supply straps, which are the block's supply
  pins.
- TopMetal2 is not used anywhere over the block and is left to the chip.
- The eight SRAMs block Metal1 to Metal4 over their area. Metal5 signal
  wires and Metal5 supply stripes run over them.
- The DEF holds a placement blockage over the notch and routing blockages on
  Metal1 to TopMetal2 that stop 1 um short of the notch edges. The notch
  lies outside the die polygon in any case, and the block puts nothing there.

The abstract gives the bounding box as its SIZE and the L as an OVERLAP
polygon equal to the DIEAREA. Its obstructions cover the L on Metal1 to
Metal5 and TopMetal1 and are cut back to the L, so the notch is free on
every layer.

Supply
------

``VDD`` and ``VSS`` are POWER and GROUND pins made of the TopMetal1 straps:

==========================================  =====================  =====================
figure                                      ``VDD``                ``VSS``
==========================================  =====================  =====================
straps, running north to south              42                     41
width                                       2.2 um                 2.2 um
pitch                                       60.48 um               60.48 um
x of the first and last strap               25.20 and 2504.88 um   55.44 and 2474.64 um
straps west of the notch, y 11 to 1675 um   25                     25
straps below the notch, y 11 to 1019 um     17                     16
==========================================  =====================  =====================

Each ``VSS`` strap lies 30.24 um east of a ``VDD`` strap. The pitch and the
offset from the core's origin are release 1.4's, which has 43 and 42 straps
in its wider outline. Under the straps the grid has Metal1 rails along the
rows and Metal5 stripes over each SRAM. The notch has no grid.

The static drop limit of 3% on each rail is the block's own. The chip's drop
down to the TopMetal1 straps adds to it, so the chip must share its own budget
between its grid and the block's measured drop. We analyse the block's drop
with an assumed chip feed (``signoff/power_sources.toml``, generated by
``scripts/power_sources.py`` from the routed DEF):

- TopMetal2 straps run east to west over the L.
- ``VDD`` straps lie at ``y = 25 + 100k`` um and ``VSS`` straps at
  ``y = 75 + 100k`` um (``k = 0, 1, ...``).
- Every crossing of a chip strap with a block strap of the same net is an
  ideal source at the nominal supply, 595 points on ``VDD`` and 585 on
  ``VSS`` (release 1.4: 629 and 595).

=======  ======  ==================
rail     limit   static drop
=======  ======  ==================
VDD      3%      0.155% (1.86 mV)
VSS      3%      0.097% (1.17 mV)
=======  ======  ==================

Sign-off computed this drop for release 1.8 at 116.0 mW, the typical
corner's power on the testbench's workload run at 6.666 ns (run 49).
Release 1.7 had 0.105% and 0.124% at 116.8 mW (run 47), release 1.6
0.112% and 0.138% at 115.1 mW (run 45), release 1.5
0.130% on ``VDD`` and 0.124% on ``VSS`` at the same feed
points and 114.5 mW (run 43), and release 1.4 0.108% and 0.132% at its own
feed points and 113.8 mW (run 39). A chip whose feed is sparser
than this pattern must repeat the analysis with its own.

Clocks
------

``clk`` runs at 150 MHz (6.666 ns) and ``aclk`` at 75 MHz (13.332 ns) in
releases 1.8, 1.7, 1.6, 1.5, 1.4 and 1.2, 166.7 and 83.3 MHz in release 1.3. The chip
must derive ``aclk`` from the source of ``clk`` by division by two, so that
every rising edge of ``aclk`` falls on a rising edge of ``clk`` at the block's
pins. The block times both clocks as one family with their edges at the pins
at the same instant, and the requests and responses between ``u_axi`` and
``u_csr`` cross on paths of one ``clk`` period. The ends of these crossings
are the other clock's registers and the enables of its clock gates: 22 gate
enables of ``u_csr`` (``u_rsp_gate``, the 16 pilot-byte gates, ``u_amp_gate``
and the four counter gates) are launched from ``aclk`` registers, and no
``clk`` register reaches a gate on ``aclk``, which has none. On the routed
layout of release 1.8 these paths leave the following margin, so the
``aclk`` edge at its pin may lead the ``clk`` edge by at most 0.51 ns and
lag it by at most 0.82 ns:

=================================  ============  ===========  ==================================
paths                              setup, slow   hold, fast   bound on the ``aclk`` edge
=================================  ============  ===========  ==================================
``clk`` to ``aclk`` registers      +0.826 ns     +0.821 ns    leads by 0.83 ns, lags by 0.82 ns
``aclk`` to ``clk``, registers     +0.991 ns     +0.511 ns    leads by 0.51 ns, lags by 0.99 ns
and gate enables
of which the 22 gate enables       +1.388 ns     +0.524 ns    leads by 0.52 ns, lags by 1.39 ns
=================================  ============  ===========  ==================================

These slacks are the clock report's (``make clock-report``, run 49), timed
in the router on the routed database of release 1.8 with its scaled
extraction. The uncertainty of 200 ps (setup) and 50 ps (hold) is already
taken off. The lag is bound by the hold of the ``clk`` to ``aclk``
registers. Release 1.7 gave 0.49 and 0.83 ns, release 1.6 0.49 and
0.79 ns. Windows before release 1.6 counted registers only: release 1.5
gave 0.51 and 1.00 ns, release 1.4 0.50 and 0.85 ns, release 1.2 0.23 and
0.53 ns, release 1.3 0.28 and 0.22 ns.
Release 1.8 delays ``aclk`` at its pin by a chain of 17 buffers (release
1.7: 12), so that the ``aclk`` registers' mean arrival meets the ``clk``
registers' (2.24 and 2.19 ns at the slow corner in sign-off, run 49), and
the flow repairs the crossings with a setup uncertainty of 0.8 ns and a hold
uncertainty of 0.35 ns (``aclk`` to ``clk``) and 0.7 ns (``clk`` to
``aclk``), which widens both bounds. In releases 1.2 and 1.3 the ``aclk``
registers sat about 1.4 ns earlier than ``clk``'s, and the hold cells on the
requests narrowed the lag.

Both trees are built inside the block from their pins. ``clk`` drives 13,137
sinks through 2,732 buffers and inverters and 131 clock gates, 8,307 of the
sinks behind two gates (the RLS engine's gate and a group's own), and
``aclk`` drives 164 sinks through 55 buffers and inverters, the 17 of the
delay chain among them (release 1.8). Release 1.7's ``clk`` tree had 12,950
sinks and 2,750 buffers and inverters. On the routed layout of release 1.8
the arrival is:

==============================================  ==================  ==================
figure                                          ``clk``             ``aclk``
==============================================  ==================  ==================
all sinks, slow corner, routed                  1.909 to 2.736 ns   2.347 to 2.409 ns
mean at the port registers, slow (run 49)       2.185 ns            2.241 ns
mean at the port registers, typical (run 49)    1.385 ns            1.429 ns
mean at the port registers, fast (run 49)       0.929 ns            0.996 ns
==============================================  ==================  ==================

The first row is the flow's own report of the flops' and SRAMs' clock pins
on its scaled extraction, without derates. The mean is the arrival to which
sign-off refers the port budgets. Sign-off's clock check passes at every
corner, so every register on a port path lies within 0.5 ns of that mean
(0.081 ns at most, slow corner, a weight flop of ``u_eq1``, and 0.012 ns
on ``aclk``, run 49). The ``aclk`` mean lies 1.46 ns later than in
releases 1.2 and 1.3 (0.774 and 0.783 ns at the slow corner, runs 29 and
33), and the port budgets of the timing views move with it. In release
1.7 the spread was 0.286 ns on ``clk`` (a weight flop of ``u_eq1`` that
ends a scan chain) and 0.013 ns on ``aclk``, and the ``aclk`` mean lay
1.26 ns later than in releases 1.2 and 1.3 (run 47). In release 1.6 the
spread was 0.106 ns on ``clk`` and 0.010 ns on ``aclk``,
and the ``aclk`` mean lay 1.52 ns later than in releases 1.2 and 1.3 (run
45). In release 1.5 the spread was 0.124 ns on ``clk`` and 0.005 ns on ``aclk``. In release 1.4 the spread was
0.378 ns on ``clk`` and 0.009 ns on ``aclk``, and the ``aclk`` mean lay
1.5 ns later than in releases 1.2 and 1.3 (run 39).

Port budgets
------------

Every data input passes a register at its pin, and every output is driven
by a register of its own clock. The AXI channel inputs are the exception, as
they go straight into the slave's handshake logic. The budgets below are the
specification's. Each counts from the mean clock arrival at the block's port
registers given above, not from the clock pin. An input budget is the
latest arrival of the data at the input pin after that instant, and an
output budget is the time that the chip needs after the output pin before
the next such instant. The minimum is 0 everywhere, so the chip must hold
its inputs up to that instant and can rely on the outputs until it.

=================================================  ========  ==========  ===========
ports                                              clock     input max   output max
=================================================  ========  ==========  ===========
``smp_valid``, ``smp_pilot``, ``smp0_*``,          ``clk``   2.7 ns
``smp1_*``
``loss_strobe``, ``loss_branch``                   ``clk``   3.0 ns
``sym_*``                                          ``clk``               3.3 ns
``axi_*`` inputs                                   ``aclk``  6.0 ns
``axi_*`` outputs, ``irq``                         ``aclk``              6.0 ns
``scan_in[20:0]``, ``scan_en``, ``scan_mode``      ``clk``   2.7 ns
``scan_out[20:0]``                                 ``clk``               3.3 ns
``scan_in[21]``                                    ``aclk``  2.7 ns
``scan_out[21]``                                   ``aclk``              3.3 ns
=================================================  ========  ==========  ===========

For example, at the slow corner a sample that the block takes at a ``clk``
edge must reach its pin no later than 4.75 ns after the previous edge at the
clock pin (2.05 + 2.7 ns) and stay until 2.05 ns after the edge itself. A chip
that clocks the front end and carrier recovery from a tree balanced to the
block's port registers meets this directly. Otherwise the chip must time the
ports with the block's timing model, which contains the insertion delay.

All budgets hold at the slow corner (1.08 V, 125 C) with a setup uncertainty
of 200 ps and a hold uncertainty of 50 ps. The block was timed with every
input driven by an ``sg13g2_buf_2`` and every output loaded with 20 fF. A
weaker driver or a larger load must be checked with the timing model.

``rst_n`` and ``aresetn`` are asynchronous. The block bounds the wire from
each pin to its synchronizer to half a period of its own clock and has no
hold requirement on them. In functional mode ``scan_en`` and ``scan_mode``
must be held at 0.

Resets and start-up
-------------------

``rst_n`` and ``aresetn`` are active low and may be asserted and released
asynchronously at the pins. Each passes a two-stage synchronizer in its own
domain, in assertion as in release, so both clocks must run while a reset is
asserted, or the reset is not seen.

- Each reset must be held low for at least 8 ``clk`` cycles (48.0 ns at
  6.0 ns, 53.3 ns at 6.666 ns, 4 ``aclk`` cycles), alone or together with the other. That length lets the
  ``aclk`` side of either reset act at three ``aclk`` edges at least, which
  clears every register of the crossing between the domains.
- The internal core reset ends 5 ``clk`` cycles after the pin is released,
  and the AXI reset 2 ``aclk`` cycles.
- The first AXI access may start at the first ``aclk`` edge after release,
  and is taken once the slave shows READY.
- ``rst_n`` alone clears the whole block and closes the AXI channels.
  ``aresetn`` alone resets only the AXI slave, while samples, symbols,
  registers and training go on.

After ``rst_n`` the block is not acquired (``STATUS.ACQUIRED`` is 0), both
branches are LOST and no symbol leaves. A training started by the ``TRAIN``
command is the only way to acquire. The chip's start-up sequence is:

1. Run both clocks, hold both resets low for at least 8 ``clk`` cycles and
   release them.
2. Deliver samples, with pilot markers on ``smp_pilot`` at least 67 symbols
   apart.
3. Write ``PILOT0`` to ``PILOT3``, ``PILOT_AMP``, ``EQ_CFG`` and ``RLS_CFG``,
   and ``IRQ_ENABLE`` with DONE set if the interrupt is used.
4. Write ``CMD`` with TRAIN set and TRAIN_BRANCH naming the branch.
5. Wait for DONE (``irq``) or poll ``STATUS.ACQUIRED``. The trained branch is
   then the source, and symbols leave from the first symbol that uses the
   copied weights.
6. A second ``TRAIN`` of the other branch makes it STANDBY, ready for a
   handover on a branch loss.

A training of ``BLOCKS`` pilot blocks needs at least ``BLOCKS`` x 4,810
``clk`` cycles (28.9 us a block at 6.0 ns, 32.1 us at 6.666 ns) of engine time, and each block waits for its
marker. In the testbench's workload run one block took 35.7 us at 6.666 ns from the
``TRAIN`` command's effect edge to the handover, at a pilot period of 100 to
300 symbols (run 17), the same cycles as at 6.0 ns. ``TRAIN`` is rejected while a training, handover or
crossfade is running (IRQ_STATUS.REJECT).

Scan
----

Scan replaces every flop by a mux-D scan flop, and the chains are stitched
by location after the first global placement.

========  ==========  ========  =======================================
chains    flops       clock     ports
========  ==========  ========  =======================================
0 to 20   604 to 605  ``clk``   ``scan_in[20:0]``, ``scan_out[20:0]``
21        162         ``aclk``  ``scan_in[21]``, ``scan_out[21]``
========  ==========  ========  =======================================

==============  =====  ======  =================================================
port            dir    width   function
==============  =====  ======  =================================================
``scan_en``     in     1       shift enable, also the test enable of every clock
                               gate
``scan_mode``   in     1       test mode, holds both internal resets released
``scan_in``     in     22      chain inputs
``scan_out``    out    22      chain outputs, each from a buffer beside the
                               chain's last flop
==============  =====  ======  =================================================

In shift mode ``scan_en`` and ``scan_mode`` are held at 1 and both clocks run
at 25 MHz (40 ns) with aligned rising edges, with a budget of 10 ns each way
on every port. Shifting is not inverting. The scan ports have no pin
register and are in no chain, and no chain ends on a synchronizer's first
stage or behind a clock gate. There is no memory BIST, and the SRAMs' BIST
pins are tied off inside the block.

The flow writes the chain map as ``scan_chains.txt`` beside the routed
layout (``build/flow``), one line a flop: chain, position, instance and
clock, with position 0 next to ``scan_in``. The shift simulation of every
chain on the routed netlist passes (22 of 22, runs 14, 16, 39, 43, 45, 47
and 49). Release 1.8 has 13,101 flops, 12,939 of them on ``clk``, so 19
``clk`` chains would do, but the chain count is the width of ``scan_in``
and ``scan_out`` and stays 22. Its chains hold 162 to 618 flops.

Power
-----

We give the power at the typical corner (1.2 V, 25 C) for two operating
states, each a window of the testbench's workload run simulated at 6.666 ns
on the routed netlist of release 1.4 (run 40). The states were not simulated
on releases 1.5 to 1.8, so the table and the retrain figures below are
release 1.4's:

- tracking: both equalizers ACTIVE or STANDBY with LMS on, the RLS engine
  idle, samples at the regular spacing (18.0 us)
- retrain: from the loss strobe of the source branch through capture of two
  pilot blocks, training, handover and a crossfade of 64 symbols, until the
  state is IDLE again (72.6 us)

=====================  ========  ========
unit                   tracking  retrain
=====================  ========  ========
``u_eq0``              18.99     17.15
``u_eq1``              18.81     18.31
``u_rls.g_lane[0]``    0.00      18.48
``u_rls.g_lane[1]``    0.00      18.98
``u_rls.g_lane[2]``    0.00      18.35
``u_rls.u_vec``        0.44      3.12
``u_rls``, the rest    0.79      10.25
``u_capture``          0.34      0.40
``u_fade``             0.61      0.58
``u_axi``, ``u_csr``   0.46      0.47
clock tree             10.32     19.32
other                  0.43      0.43
total                  51.20     125.84
of which leakage       0.029     0.030
=====================  ========  ========

Figures are in mW. Each unit holds the cells named by its path and the unnamed
cells that most of their neighbours assign to it. The RLS lanes include their
two P banks each, and ``u_capture`` its two buffers. The clock tree is the
buffers and gates that the tree builder, the routed repair and the RTL
placed. Other is the rest: the reset and ``scan_en`` trees, the reset
synchronizers, port buffers and spare cells. The engine's clock is off while
it is idle, and inside it each group's clock runs only while the group
loads or holds an entry in flight.

A retrain of two blocks therefore draws about 75 mW above tracking for about
73 us (5.4 uJ over the window), and the block returns to the tracking figure
when the crossfade ends. Release 1.2 drew 53.1 mW while tracking and
140.1 mW in the retrain (run 26), release 1.3 at 6.0 ns 56.7 and 155.0 mW
(run 34).

Sign-off's power check puts the whole workload run at 116.0 mW on release
1.8 (run 49), 116.8 mW on release 1.7 (run 47), 115.1 mW on release 1.6
(run 45), 114.5 mW on release 1.5
(run 43) and 113.8 mW on release 1.4
(run 39), against 97.7 mW for
release 1.4 from the same session as the table. The difference is in the
flops: sign-off adds each clocked flop's default clock-pin table on top of
the table for its state and so counts the clock-pin energy twice (run 23),
while the table above follows the Liberty's conditions, which a
transistor-level run of the flop confirmed.
For release 1.4 the chip can plan on the table's figures with the usual
margin, and on sign-off's 113.8 mW as an upper bound for the workload's
average. For release 1.8 that bound is sign-off's 116.0 mW, which counts
forgetting in every update of a training. The workload
delivers a sample every 3 cycles (50 MS/s at 6.666 ns).

Hand-off views
--------------

``make views`` writes the block's views from the released layout into
``build/views`` (``FINAL_DIR`` and ``VIEWS_DIR`` choose other folders), and
``make check-views`` checks them against the routed DEF and against the
sign-off run in ``VIEWS_SIGNOFF``: pins, layers and positions, each port
group's boundary timing within 30 ps of sign-off's at each corner, and each
SDC against sign-off's constraints. Every group passes on release 1.8
(run 49), 1.7 (run 47), 1.6 (run 45), release 1.5 (run 43) and release 1.2 (run 29). A long net from an input pin to its
first cell made the model pessimistic by up to 44 ps, because the model
lumps it into one pin capacitance, so the tree stage puts that buffer beside
the pin (run 28).

===============================  ==================================================================
file                             content
===============================  ==================================================================
``stowage_eq.gds``               the streamed layout
``stowage_eq.lef``               abstract with the L as its outline
``stowage_eq.v``                 netlist without filler and decap cells
``stowage_eq_CORNER.lib``        timing model of one corner
``stowage_eq_CORNER.spef``       parasitics of one corner
``stowage_eq_func.sdc``          the func mode's constraints, as sign-off reads them
``stowage_eq_shift.sdc``         the shift mode's constraints
===============================  ==================================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
The SRAMs' fast view is characterized at -55 C, and the fast timing model
uses it.

- Each timing model is written in a session with only its corner loaded,
  and from the func mode without its input driving cells, because the chip
  adds its own drivers.
- The models contain the block's insertion delay, so the chip must time
  them with propagated clocks.
- The kit's extraction rules hold one nominal model. As in sign-off, the
  slow SPEF carries 12% more capacitance and the fast SPEF 12% less.
  Resistance is nominal at every corner.
- ``stowage_eq_func.sdc`` and ``stowage_eq_shift.sdc`` refer their port
  budgets to a register clock pin inside the block, so they are read with
  the block's netlist.

Release 1.1
-----------

Release 1.1 holds ``PILOT_AMP`` at most 2047 ("Stowage-EQ interface",
Pilots). A chip that has taken release 1.0 needs new masks for Metal1 to
Metal5 and Via1 to Via4 only:

- the cells, their places, the fill, the pins and their order, the outline,
  the ports, the clock tree and ``TopMetal1`` with ``TopVia1`` are those of
  release 1.0, as sign-off's ``frozen`` check shows (run 21)
- 21 spare cells join the write logic of ``PILOT_AMP``, and 47 nets are
  rerouted, all inside the block near the configuration registers
- the views of release 1.1 replace those of 1.0, with the same pins, and
  their port timing is held to sign-off's on the 1.1 layout (run 21)

Software that wrote a value above 2047 now reads 2047 back, and the block
trains and tracks at that amplitude.

Release 1.2
-----------

Release 1.2 cuts the workload power from 156.3 to 127.2 mW (sign-off's
figure) with clock gates on registers that load rarely. The function, the
ports and the registers do not change. It is a new layout, so a chip that
has taken release 1.1 needs every mask:

- the outline, the notch, the pins and their order and the macro places are
  release 1.1's, and the views keep the same pins
- the cells, their places, the clock tree and all routing are new
- the port budgets of the timing views follow the new mean clock arrival
  (Clocks), and the bounds on the ``aclk`` edge are 0.23 ns lead and
  0.53 ns lag

Release 1.3
-----------

Release 1.3 is the 6.0 ns speed grade (``clk`` 166.7 MHz, ``aclk``
83.3 MHz). Its RTL, function, ports, registers and cycles are release 1.2's.
It is a new layout against 6.0 ns, so a chip that has taken release 1.2
needs every mask:

- the outline, the notch, the pins and their order and the macro places are
  release 1.2's, and the views keep the same pins
- the cells, their places, the clock tree and all routing are new
- the port budgets stay in ns, and the timing views carry the new mean clock
  arrival (Clocks); the bounds on the ``aclk`` edge are 0.28 ns lead and
  0.22 ns lag
- sign-off's workload power is 140.1 mW at 6.0 ns (run 33), against
  141.3 mW for release 1.2's layout at the same clock and 127.2 mW at
  6.666 ns

The 6.666 ns grade stays release 1.2, built from its own commit. Release
1.3's layout also meets 6.666 ns (README, Targets).

Release 1.4
-----------

Release 1.4 is the compact derivative of the 150 MHz grade (``clk``
150 MHz, ``aclk`` 75 MHz). Its function, ports, cycles, port budgets and
memories are release 1.2's, in 15% less cell area (specification, Area at
150 MHz). It is a new layout in a smaller outline, so a chip that has taken
release 1.2 or 1.3 needs every mask and a new place for the block:

- the die is 2588.64 by 1735.02 um with the notch corner at (1561.44,
  1050.84) and an L of 3,788,552 um2, with every port group on the same
  edge and in the same order as before, at the positions of release 1.4's
  own DEF and abstract (commit ``563a898``)
- the supply straps keep their width, pitch and offset, fewer of them (43
  on ``VDD`` and 42 on ``VSS``), and at 629 and 595 assumed feed points the
  static drop is 0.108% on ``VDD`` and 0.132% on ``VSS`` (run 39)
- the ``aclk`` tree is delayed inside the block by 18 buffers to meet
  ``clk``'s, so the ``aclk`` edge may lead by 0.50 ns and lag by 0.85 ns at
  the pins, and the ``aclk`` ports' timing views carry a mean arrival 1.5 ns
  later than release 1.2's (2.299 ns at the slow corner, against 2.229 ns
  on ``clk``, run 39)
- sign-off's workload power is 113.8 mW at 6.666 ns (run 39), against
  127.2 mW for release 1.2

Release 1.5
-----------

Release 1.5 is release 1.4 with the six P banks on the kit's 1P 64x64
macro (``RM_IHPSG13_1P_64x64_c2_bm_bist``, 784.48 by 64.36 um) in place of
the 256x48 (specification, Memories at 12 taps). Its ports, function,
cycles, constraints, clocks and modes are release 1.4's. In lockstep
simulation against release 1.4 at 12 taps (12 cases and 8 random seeds)
every output is equal in every cycle, and every unit outside the P banks is
proved equivalent to release 1.4's (run 42). It is a new layout in a
smaller outline, so a chip that has taken release 1.4 needs every mask and
a new place for the block:

- the die is 2515.20 by 1685.88 um in place of 2588.64 by 1735.02 um, and
  the notch corner moves from (1561.44, 1050.84) to (1517.28, 1020.60)
  (Outline)
- every pin moves, though it stays on its edge and layer and in its order
  (Ports)
- the supply straps keep their width, pitch and offset from the core's
  origin, 42 on ``VDD`` and 41 on ``VSS`` within the new outline (Supply),
  and the assumed feed has 595 and 585 points, so a chip that repeats the
  drop analysis must place its feed against the new straps
- the timing views are new and carry the mean clock arrival of Clocks, and
  the ``aclk`` edge may lead by 0.51 ns and lag by 1.00 ns at the pins
- sign-off's workload power is 114.5 mW at 6.666 ns (run 43), against
  113.8 mW for release 1.4

The 64x64 banks depart from the requirements' memory plan, whose P matrix
fills six 256x48 banks, so a chip can take release 1.5 only once the
customer has accepted the departure. Release 1.4, built from commit
``563a898``, stays the release on 256x48 banks.

Release 1.6
-----------

Release 1.6 repairs three faults of release 1.5's RTL and keeps its
outline, pins, macros, straps and feed points (design review, rows RR-1 to
RR-4). It is a new layout, so a chip that has taken release 1.5 needs every
mask, but not a new place for the block. What changes at the ports:

- The handover copy delivers the whole RLS weight vector also when a
  training starts at ``V_m`` or up to ``V_h + 19``. Release 1.5 left tap
  groups at zero there, and the trained branch kept them.
- ``DELTA_EXP`` below 10 acts as 10, forgetting applies only while P's
  largest part is below ``2^-10``, and the update keeps 8 more bits of
  ``c``. Release 1.7 replaces the forgetting bound (see below).
- The core reset acts at the fourth ``clk`` edge after the first edge that
  samples the pin low, three edges later than before, and ends five cycles
  after release, in place of two. The slave closes its
  channels ahead of it, takes its first beat after a core reset one
  ``aclk`` edge later than before, and its outputs, ``irq`` included, are
  low right after the first AXI reset edge ("Stowage-EQ interface",
  Resets). The minimum reset length stays 8 ``clk`` cycles.
- The ``aclk`` window now counts the gate enables and is narrower: lead at
  most 0.49 ns, lag at most 0.79 ns (Clocks).
- The timing views are new. Sign-off's workload power is 115.1 mW at
  6.666 ns (run 45), against 114.5 mW for release 1.5.

Release 1.7
-----------

Release 1.7 mends one fault of release 1.6's RLS engine and keeps its
outline, pins, macros, straps and feed points (design review, row RR-5). It
is a new layout, so a chip that has taken release 1.6 needs every mask,
but not a new place for the block. What changes at the ports:

- Every update of a training divides by lambda. Release 1.6 did so only
  while P's largest part was below ``2^-10``, so a training whose channel
  moved between its blocks gave a wrong vector.
- ``DELTA_EXP`` below ``d_min(LAMBDA_M, BLOCKS)`` acts as ``d_min``, from 10
  to 30 ("Stowage-EQ interface", RLS engine). Software that wrote a smaller
  value gets the training of ``d_min``, and the field reads back as
  written.
- ``RLS_CFG`` resets to 0x00010E06 (``DELTA_EXP`` 14, was 10), which is
  accepted with every ``BLOCKS``.
- The timing views are new. Sign-off's workload power is 116.8 mW at
  6.666 ns (run 47), against 115.1 mW for release 1.6, and the ``aclk``
  window is lead at most 0.49 ns, lag at most 0.83 ns (Clocks).

Release 1.8
-----------

Release 1.8 mends one fault of release 1.7's RLS engine and keeps its
outline, pins, macros, straps and feed points (design review, row RR-6). It
is a new layout, so a chip that has taken release 1.7 needs every mask,
but not a new place for the block. What changes at the ports:

- A training holds its weights in parts to +-64 and saturates them to the
  weight file's +-4 only at the copy. Release 1.7 saturated them in every
  update, so a training whose channel turned between its blocks could copy
  a wrong vector although the double-precision solution fit the weight
  format.
- A training whose weights end outside +-4 copies them saturated, as
  before, but from the unclipped recursion, so such a vector differs from
  release 1.7's.
- The timing views are new. Sign-off's workload power is 116.0 mW at
  6.666 ns (run 49), against 116.8 mW for release 1.7, and the ``aclk``
  window is lead at most 0.51 ns, lag at most 0.82 ns (Clocks).

What the chip must check
------------------------

The block's sign-off leaves these to the chip:

- DRC ran the kit's deck on release 1.8's layout (run 49), 1.7's (run
  47), 1.6's (run 45), 1.5's (run 43) and 1.4's (run 39). Its extra rules
  ran once each, with no marker, on release 1.0's layout (run 19), 1.2's
  (run 30), 1.3's (run 36), 1.4's (run 41), 1.5's (run 43), 1.6's (run
  45), 1.7's (run 47) and 1.8's (run 49). Release
  1.1's metal-only change was not run with them.
  Density was not checked. The block has filler cells but no metal
  fill, so the chip must fill and run the full deck with density over the
  block.
- DRC and LVS treat the eight SRAMs as black boxes and check only their
  edges. The kit's macro views are taken as they are.
- The drop analysis is static, at the assumed feed and at the typical
  corner's average power. Peak and RMS currents, the dynamic drop and the
  drop at the chip's real feed were not analysed. The block has no decap
  cells, because they break Metal1 spacing (M1.b), so a retrain's step from
  about 51 mW to 126 mW (release 1.4, run 40) must be covered by the chip's
  decoupling.
- Our current density check of the grid uses the typical corner's average
  currents only, against the technology LEF's average limits (1 mA/um on
  Metal1, 2 mA/um on Metal2 to Metal5, 15 mA/um on TopMetal1, 0.4 mA a via
  cut, 1.4 mA a TopVia1 cut). These equal the maximum current densities of
  the SG13G2 process specification (section 2.15), which hold for 11 years
  at 105 C. Neither the LEF nor the kit gives a derating to 125 C, so we
  state no margin there. At the LEF limits the smallest margin is 70.8%, on
  a Metal1 pin of a ``scan_en`` tree buffer (run 49; 62.3% in release 1.7,
  52.7% in release 1.6,
  75.9% in release 1.5, 70.8% in release 1.4, 55.5% in release 1.3 at 6.0
  ns, 68.9% in release 1.2, 66.4% in release 1.1). The specification also
  caps Metal1 lines of 0.16 to 0.36 um at 0.36 mA, and the pin with the
  smallest margin carries 0.076 mA (release 1.7: 0.098 mA, release 1.6:
  0.123 mA, release 1.5: 0.063 mA, release 1.4: 0.076 mA, release 1.3:
  0.116 mA, release 1.2: 0.081 mA, release 1.1: 0.087 mA).
  Signal nets and RMS or peak currents were not checked for
  electromigration.
- Scan shift is timed and simulated. The capture cycle (``scan_mode`` 1,
  ``scan_en`` 0) is not a timed mode, no test patterns were generated and no
  fault coverage was measured.
- The offset between the ``clk`` and ``aclk`` pins, the port budgets against
  the chip's real drivers and loads, and the chip's share of the 3% drop.
