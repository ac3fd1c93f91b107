Run 32: the layout at 6.0 ns
============================

We ran the flow from synthesis to the GDS with the constraints at 6.0 ns and
release 1.2's RTL, unchanged (commit ``8fa5c4d``, ``make gds``, 5 min 38 s,
four threads). This was the plan's first measurement, before any retiming.
Synthesis, timing-driven placement, the tree and every repair then worked
against 6.0 ns. Commit ``f49b611`` set the routed repair's setup margin
from the period (5%, 0.3 ns as before) and rebuilt the tree and routed
stages: ``cts.def`` and ``final.def`` came out equal byte for byte, so the
sign-off figures below stand for that commit.

Synthesis estimated the 6.0 ns clock missed by 0.31 ns before layout. The
routed stage ended at +0.092 ns (flow's figure), after moving the clocks of
1,191 late registers, with no router violation. The log lines are in the
tools notes, section Log excerpts.

Stages
------

The flow's own figures, slow corner for setup and fast for hold, ideal
clocks up to the scan stage:

============================  ==================  ==================
stage                         release 1.2 (ns)    run 32 (ns)
============================  ==================  ==================
placement, setup              +0.438              -0.082
scan stitching, setup         +0.410              -0.491
tree, setup / hold            +0.157 / +0.100     +0.020 / +0.100
global route, setup / hold    +0.298 / +0.024     +0.057 / +0.083
routed, setup / hold          +0.198 / +0.100     +0.092 / +0.102
============================  ==================  ==================

Placed, the worst path lacks 0.082 ns, 1.4% of the period, against the 5%
allowed before routing. The scan stage's -0.491 ns is ``scan_out[1]``,
whose chain ends 1 mm from its pin, against the 3.3 ns output budget of the
functional mode. The tree stage's repair buffers that wire, and sign-off
gives the port +0.510 ns.

Sign-off timing and power
-------------------------

::

    signoff run signoff/stowage_eq.toml --only slack,clocks,electrical,power,goals --out build/signoff_a

::

    PASS  electrical   19 of 19 items passed, 360 s
    PASS  slack        36 of 36 items passed, 361 s
    PASS  power        4 of 4 items passed, 400 s
    PASS  clocks       16 of 16 items passed, 639 s
    figures: power_mw=140.19 period_ns=6 setup_slack_ns=0.15101 hold_slack_ns=0.10178

The goals check failed only on the bench and area figures that such a run
does not measure. Every group that failed in run 31 now passes:

=================  =========  =================  ===============  =============  ================
cause              endpoints  worst before (ns)  TNS before (ns)  missing after  worst after (ns)
=================  =========  =================  ===============  =============  ================
clock arrival      340        -0.379             -60.85           0              +0.161
wide operator      447        -0.359             -49.79           0              +0.159
logic depth        313        -0.291             -25.76           0              +0.190
clock gate enable  1          -0.038             -0.04            0              +0.524
=================  =========  =================  ===============  =============  ================

No RTL change was needed, so release 1.3's RTL is release 1.2's
(``git diff 2286e74 -- rtl`` is empty) and no cycle moves.
``make equiv-release`` proves each of the six top units equal to release
1.2's RTL (``csr_block``, ``crossfade``, ``pilot_capture``, ``eq_channel``,
``rls_engine``, ``axi_lite_slave``), and rejects a copy with one changed
increment in ``crossfade``.

Worst paths
-----------

==================================  ========  =====================================================================
check                               slack     path
==================================  ========  =====================================================================
setup, slow                         +0.151    ``u_rls.u_seq.row[0][4]`` to ``u_rls.g_lane[1].u_lane.op1_b[19]``
setup, slow, SRAM read              +0.161    ``u_bank.u_sram.u_macro/A_DOUT[47]`` to ``rdata_q[47]``, lane 0, parity 1
setup, slow, equalizer              +0.159    ``u_eq0.u_lms.error_q[1]`` to ``u_eq0.u_lms.prod_re[0][20]``
setup, slow, SRAM inputs            +1.055    ``u_rls.u_seq.ld_slot[3]`` to ``u_capture.g_buf[0]`` ``A_ADDR[6]``
gate enable, setup, slow            +0.524    ``u_axi.req_addr[8]`` (``aclk``) to ``u_csr.u_retrain_gate``
gate enable, hold, fast             +0.235    ``u_bank.read_q`` to its own bank gate, lane 1, parity 0
hold, fast                          +0.102    scan input of ``u_eq1.u_weights.g_tap[3].weight[46]``
output setup, slow                  +0.510    ``scan_out[5]``
output hold, fast                   +0.168    ``axi_rresp[1]``
==================================  ========  =====================================================================

Cell growth
-----------

``scripts/cell_growth.py`` on both layouts, cells that layout added after
synthesis by class:

=======================================  ==========  ===========  ==========  ===========
class                                    1.2 cells   1.2 (um2)    run 32      run 32 (um2)
=======================================  ==========  ===========  ==========  ===========
synthesized netlist                      155,882     2,035,599    157,853     2,057,896
clock tree                               3,043       50,901       4,568       58,284
reset and ``scan_en`` trees              4,098       44,609       4,096       44,591
scan links and outputs                   903         6,666        1,867       13,722
port buffers                             205         1,488        207         1,502
hold buffers                             3,251       27,214       2,864       25,993
rebuffering (placement, setup repair)    11,734      87,926       13,739      100,540
setup repair, rebuilt logic              5,222       50,226       4,637       43,870
design repair (fanout, slew, wire)       3,464       28,196       1,579       12,641
removed synthesized buffers and logic    -12,394     -107,280     -12,775     -106,267
resized cells                            7,241       -4,973       8,120       -10,758
all that layout added                    22,699      427,578      23,963      426,930
=======================================  ==========  ===========  ==========  ===========

Synthesis at 6.0 ns added 1,971 cells (1.3%) and 22,297 um2 (1.1%). Layout
added as much area as in release 1.2. Resizing took 10,758 um2 away in all
(10,289 cells up and 6,066 down in the global-route repair alone), so repair bought
no timing by blanket upsizing. The routed cell area is 3,008,903 um2 against
2,987,253 (+0.7%).

The routed repair moved the clocks of 1,191 late registers, with 1,417 small
inverters on their clock nets (``clkbuf_own*``, 922 of them
``sg13g2_inv_1``). That is the clock tree's growth above. 20 of them sit in
front of output port registers (``u_fade.sym_i``, ``sym_q``), which run 33
keeps as built, and 55 in front of SRAM read registers.

Clock tree
----------

``make clock-report`` on both routed layouts, with the 6.0 ns constraints
and the extraction scaled to the slow corner:

===========================================  =====================  ============================
``clk``                                      release 1.2            run 32
===========================================  =====================  ============================
sinks                                        14,168                 14,170
buffers and inverters                        3,008                  4,537 (3,120 after the tree)
gates                                        131                    131
insertion, mean / max (ns)                   2.389 / 2.532          2.335 / 2.736
spread, free / one gate / two gates (ns)     0.418 / 0.533 / 0.190  0.656 / 0.720 / 0.522
spread, all sinks (ns)                       0.533                  0.803
gate enables, worst setup / hold (ns)        -0.129 / +0.201        +0.475 / +0.237
``aclk`` insertion, spread (ns)              0.818, 0.011           0.826, 0.010
clock network power at 6.0 ns (mW)           22.75                  22.60
sign-off clock skew, port skew (ns)          0.231, 0.120           0.502, 0.360
===========================================  =====================  ============================

The spread grew with the useful skew of the routed repair. The port skew
(0.360 ns) passes sign-off's clocks check, whose bound with macros is
500 ps, but it is three times release 1.2's. Its worst register is the first
flop of scan chain 4 (``u_eq1.u_weights.g_tap[9].weight[27]``, behind
``scan_in[4]``, a port in the functional mode), 0.95 ns below its weight
gate.

Power
-----

=================================  ===============  ===============  ===============
figure                             1.2, 6.666 ns    1.2, 6.0 ns      run 32, 6.0 ns
=================================  ===============  ===============  ===============
power, workload, typical (mW)      127.17           141.28           140.19
of which flops (mW)                57.69            64.09            63.39
of which clock network (mW)        20.48            22.75            22.60
of which combinational (mW)        43.27            48.07            47.84
SRAM macros (mW)                   n/a              6.37             6.36
=================================  ===============  ===============  ===============

Release 1.2's columns are runs 29 and 31. Run 32 reads 1.09 mW under
release 1.2's layout at the same clock and 7.81 mW under the goal of
148 mW.

Not checked here
----------------

The whole sign-off (DRC, LVS, function, mutants, IR drop) and the own
checks did not run on this layout. Run 33 changed the routed stage after a
review of the plan and signed off that layout instead.
