Run 33: the release layout at 6.0 ns and its whole sign-off
===========================================================

The review of the 6.0 ns plan (review table, SG-1 to SG-11) found that run
32 closed partly by useful skew that the routed repair put on the clocks of
late registers, 20 output port registers among them, and that the ``aclk``
registers sit 1.44 ns earlier than ``clk``'s, so that the AXI crossings carry
hold cells and the ``aclk`` edge's window shrinks. We tried each fix on the
routed stages, from run 32's scan or tree database, and judged it by the
flow's routed figure and, where it came near, by sign-off's timing alone.

Trials
------

=====  ==============================================================  ===============  ===============  ==========================
trial  change against run 32                                           flow, setup      sign-off setup   result
=====  ==============================================================  ===============  ===============  ==========================
X1     16 buffers at the ``aclk`` pin after the tree, until the means  -0.125 ns        -0.071 ns,       not kept: the routed
       of the two clocks' registers were 0.03 ns apart (2.22 ns and                     89 endpoints     repair ended short
       2.19 ns at the slow corner)
X2     X1, and the port registers' and synchronizers' clocks kept      -0.125 ns        not run          equal to X1: no clock
       out of the routed repair                                                                          moved in either
X3     X2 with a higher effort of the routed repair                    -0.125 ns        not run          equal to X2
Y1     the port registers' and synchronizers' clocks kept out of the   +0.047 ns        +0.110 ns        kept (commit ``639326d``)
       routed repair
Z1     Y1, and a higher price of area against period in every repair   +0.068 ns        not run          not kept: within the
       from placement on                                                                                 spread of single runs
=====  ==============================================================  ===============  ===============  ==========================

Hold stayed at +0.10 ns in every trial. Two more ways to delay the ``aclk``
tree, a target latency on its registers and letting the tree builder wait
for a later tree, changed nothing in the tree (tools notes, Log excerpts).
The flow's routed figure moved between -0.13 and +0.09 ns between trials
whose only change was elsewhere in the design, so a single run of the
routed stage decides little below 0.1 ns. X1 showed that the ``aclk`` delay
itself costs no ``clk`` path, since its worst path (``u_rls.u_seq.m[0]`` to
``u_rls.u_recip.af[19]``) is inside ``clk``. It lost because the routed repair
left a weak driver on that path. We kept Y1, which fixes SG-1 with a
0.04 ns smaller margin than run 32, and left SG-2 open with the crossing
window in the integration notes.

Clocks kept as built
--------------------

The routed stage marks the clock nets of the 113 port registers (traced from
each switching port through repeaters) and of the two reset synchronizers'
4 flops, 29 nets, as untouched for the routed repair. Its message counts 8
synchronizer cells, since it counts every instance of the synchronizers,
not only flops. Registers behind a clock that the
repair moved, counted on both layouts:

==========================  =========  ==============  ==============
registers                   count      run 32          run 33
==========================  =========  ==============  ==============
port registers              113        20              0
SRAM read registers         288        55              56
synchronizer flops          4          0               0
others                      13,921     626             625
==========================  =========  ==============  ==============

The port skew stays 0.360 ns in sign-off: its worst register is the first
flop of scan chain 4 (``u_eq1.u_weights.g_tap[9].weight[27]``, behind
``scan_in[4]``), 0.95 ns below its weight gate, which no repair moved.

Whole sign-off
--------------

The layout of Y1, rebuilt from commit ``639326d`` equal byte for byte
(``final.def``), went through the whole sign-off with the record, and then
every own check:

::

    make signoff SIGNOFF_FLAGS=--record

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1664 s
    PASS  drc          3 of 3 items passed, 1782 s
    PASS  rtl          7 of 7 items passed, 2311 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stowage_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 43 min with eight sign-off threads. Both goals pass: ``period_ns``
6.0 against at most 6.0, and ``power_mw`` 140.12 against at most 148.

=================================  ==============  ==============  ==============
figure                             release 1.2     run 32          run 33
=================================  ==============  ==============  ==============
period (ns)                        6.666           6.0             6.0
setup, slow (ns)                   +0.287          +0.151          +0.110
hold, fast (ns)                    +0.103          +0.102          +0.102
power, workload, typical (mW)      127.17          140.19          140.12
power of 1.2's layout at 6.0 ns    141.28          n/a             n/a
of which flops (mW)                57.69           63.39           63.39
of which clock network (mW)        20.48           22.60           22.52
of which combinational (mW)        43.27           47.84           47.84
port skew, ``clk``, slow (ns)      0.120           0.360           0.360
clock skew (ns)                    0.231           0.502           0.502
static drop, VDD / VSS             0.098 / 0.145%  not run         0.153 / 0.177%
cell area, routed (um2)            2,463,177       not run         2,484,768
wire length (m)                    7.98            not run         8.14
synthesized cells                  155,874         157,845         157,845
coverage, lines / branches         99.1 / 97.7%    not run         99.1 / 97.7%
mutants, all / control             27/30, 18/20    not run         27/30, 18/20
=================================  ==============  ==============  ==============

Release 1.2's column is run 29 at 6.666 ns, and its power at 6.0 ns is run
31's. The mutants drawn are those of run 25, since the RTL did not change,
with the same survivors: 1, 11, 17, 106 and 110 (review table; 17 is
proved equivalent, run 25). ``rtl`` leaves 1,994 of 44,061 compare points
on random cycles, as before.

Worst paths
-----------

==================================  ========  =====================================================================
check                               slack     path
==================================  ========  =====================================================================
setup, slow                         +0.110    ``g_lane[1].u_lane.cprod_im[49]`` to ``c_im[0]``, the lane's
                                              rounding shift
setup, slow, sequencer to a lane    +0.151    ``u_rls.u_seq.row[0][4]`` to ``g_lane[1].u_lane.op1_b[19]``
setup, slow, SRAM read              +0.161    ``A_DOUT[47]`` to ``rdata_q[47]``, lane 0, parity 1
setup, slow, SRAM inputs            +1.055    ``u_rls.u_seq.ld_slot[3]`` to ``u_capture.g_buf[0]`` ``A_ADDR[6]``
hold, fast, SRAM inputs             +0.147    ``A_DIN[37]``, lane 1, parity 1
gate enable, setup, slow            +0.524    ``u_axi.req_addr[8]`` (``aclk``) to ``u_csr.u_retrain_gate``
gate enable, hold, fast             +0.235    ``u_bank.read_q`` to its bank gate, lane 1, parity 0
``aclk`` to ``clk``, setup, slow    +0.298    ``u_axi.req_addr[8]`` to ``u_csr.rsp_rdata[5]``
``clk`` to ``aclk``, setup, slow    +0.553    ``u_core_reset.u_sync.q`` to ``u_axi.axi_wready``
hold, fast                          +0.102    scan input of ``u_eq1.u_weights.g_tap[3].weight[46]``
output setup, slow                  +0.510    ``scan_out[5]``
output hold, fast                   +0.168    ``axi_rresp[1]``
==================================  ========  =====================================================================

Every group that failed in run 31 passes:

=================  =========  =================  ===============  =============  ================
cause              endpoints  worst before (ns)  TNS before (ns)  missing after  worst after (ns)
=================  =========  =================  ===============  =============  ================
clock arrival      340        -0.379             -60.85           0              +0.110
wide operator      447        -0.359             -49.79           0              +0.159
logic depth        313        -0.291             -25.76           0              +0.190
clock gate enable  1          -0.038             -0.04            0              +0.524
=================  =========  =================  ===============  =============  ================

Clock tree and crossings
------------------------

``make clock-report`` on the routed layout, slow corner for setup and
arrival, fast for hold, the router's scaled extraction:

=============================================  =================
figure                                         run 33
=============================================  =================
``clk`` sinks, buffers and inverters, gates    14,170, 4,518, 131
of which the routed repair's useful skew       1,398
insertion, mean / max (ns)                     2.335 / 2.737
spread, all sinks (ns)                         0.803
subtree below the engine gate (ns)             2.008
subtree below a lane gate (ns)                 1.256 to 1.455
gate enables, worst setup / hold (ns)          +0.475 / +0.237
``aclk`` sinks, buffers, insertion (ns)        164, 31, 0.827
``clk`` to ``aclk``, setup / hold (ns)         +0.553 / +0.761
``aclk`` to ``clk``, setup / hold (ns)         +0.219 / +0.279
=============================================  =================

Cell growth against release 1.2 is run 32's, with 19 fewer useful-skew
inverters and 12 more rebuffering cells on the routed stage (23,956 cells
and 426,872 um2 added by layout, 8,130 cells resized for -10,727 um2).

Own checks
----------

Every own check passed: four-state reset (both runs), floorplan with the
frozen outline (60.0% at the floorplan), weight-flop distance (455.6 um at
most, limit 500), repeaters, scan (22 chains of 162 to 665 flops, every
chain shifts on the routed netlist), feed points, hand-off views (every port
group within 5 ps of sign-off at each corner) and current density (smallest
margin 55.5%, a Metal1 pin of a clock buffer, against 68.9% in release 1.2:
the current grows with the clock).

Release 1.3's layout timed at 6.666 ns
--------------------------------------

With ``CORE_PERIOD_NS=6.666`` the same constraints time the 150 MHz grade:

::

    CORE_PERIOD_NS=6.666 signoff run signoff/stowage_eq.toml --only slack -j 4 --out build/signoff_1_3_at_6666

::

    figures: period_ns=6.666 setup_slack_ns=0.7759 hold_slack_ns=0.10178

The layout of release 1.3 therefore also meets 150 MHz, with +0.776 ns.

Not checked here
----------------

The kit's extra DRC rules are left out of the whole sign-off at this size
and ran on this layout in run 36. The useful skew's share of each
register's clock was not tabled, only the count of moved clocks.

Layout picture
--------------

The layout picture and the global-route congestion map in ``runs/``
(``make picture``) are this layout's. Clear of the macros, 106 gcells are
over 100% of their tracks after global routing, the fullest at 132%
(Metal2 86, Metal3 24, Metal4 17, Metal5 8 gcells over on one layer), and
detailed routing ends with no violation. The busiest gcells lie at the
mouths of the P banks' channels and around the lanes, as in release 1.0
(113 over 100% in run 14).
