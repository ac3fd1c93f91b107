Sign-off timing and layout checks on the routed design
======================================================

Five sign-off checks were run on the routed design of the first routed
run (``--only slack,electrical,routing,antenna,clocks``). The command
extracted its own parasitics and timed both modes at its three corners.

=============  =============  ===============================================
check          result         note
=============  =============  ===============================================
slack          36 of 36 pass  setup +0.434 ns, hold +0.128 ns
electrical     19 of 19 pass  slew, capacitance, fanout, port buffers
antenna        pass
routing        6 of 6 pass    wire length 10.87 m
clocks         15 of 16       port skew at the slow corner, func mode
=============  =============  ===============================================

The report's lines::

    FAIL  clocks       15 of 16 items passed, 1036 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.57467 ns (at most 0.5),
            u_eq0.u_weights.g_tap[19].weight[8]$_DFF_PP0_/CLK at 2.627, mean 2.053;
            2 of 129 port registers over
    figures: wire_length_um=1.0868e+07 period_ns=6.666 setup_slack_ns=0.43415 hold_slack_ns=0.12847

The two registers over the limit are the last flops of scan chains, which
drive ``scan_out`` and so count as port registers in functional mode. Both
sit behind a weight's clock gate, whose branch arrives about 0.57 ns after
the mean. The fix is to end every chain on an ungated flop in the scan
stage; it is listed open until then.

The router's own checker still reports the 46 markers at the notch pins,
which sign-off's routing check passes (see the first routed design).

Not run: the other checks of a whole sign-off (DRC and LVS on the GDS,
equivalence and RTL checks of the routed netlist, gate simulation,
crossings, power and IR drop).
