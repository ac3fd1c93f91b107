Run 31: release 1.2's layout timed at 6.0 ns
============================================

Before any change for the 6.0 ns grade, we timed release 1.2's routed
layout (run 29's build of commit ``2286e74``) with sign-off alone and the
functional constraints at 6.0 and 12.0 ns (commit ``8fa5c4d``):

::

    signoff run signoff/stowage_eq.toml --only slack,clocks,power,goals -D flow=rel12 --out build/signoff_base60

::

    FAIL  slack        35 of 36 items passed, 380 s
            fail setup/func/slow_1p08V_125C: -0.37892 ns (at least 0), u_rls.u_seq.sc[7]$_DFFE_PP0P_/Q to
            u_rls.g_lane[0].u_lane.c_im[14]$_DFF_PP0_/D; 1101 of 28741 endpoints miss, by 136.4 ns in all
    PASS  power        4 of 4 items passed, 422 s
    PASS  clocks       16 of 16 items passed, 640 s
    figures: power_mw=141.28 period_ns=6 setup_slack_ns=-0.37892 hold_slack_ns=0.10283

Only the functional mode's setup at the slow corner fails. Hold (+0.103 ns
at the fast corner), the shift mode, the typical and fast corners and the
clock checks pass. The goals check cannot judge the bench figures in a run
that leaves the bench out, as expected.

Failing endpoints
-----------------

``make endpoint-table`` grouped the failing endpoints and timed each group's
worst path again on the layout (``FINAL_DIR=build/rel12``). The cause is
the script's rule, read off that path (specification, section Timing at
6.0 ns). ``skew`` is the capture clock less the launch clock after
pessimism removal, so OCV on the divergent part of the tree counts in it.

1101 of 28741 setup endpoints miss, worst -0.379 ns, total -136.43 ns, at 6.0 ns

==================================  =========  ==========  ========
unit                                endpoints  worst (ns)  TNS (ns)
==================================  =========  ==========  ========
``u_rls.g_lane[*].u_lane``          393        -0.379      -59.13  
``u_rls.u_vec``                     125        -0.291      -11.21  
``u_rls.u_weights``                 56         -0.309      -10.52  
``u_rls.u_recip``                   105        -0.359      -10.20  
``u_eq0.u_fir``                     38         -0.253      -5.10   
``u_rls.g_lane[*].u_lane.u_mult1``  43         -0.351      -5.09   
``u_rls.u_rows``                    44         -0.258      -4.82   
``u_eq0.u_lms``                     35         -0.292      -4.53   
``u_rls.g_lane[*].u_lane.u_mult2``  41         -0.263      -4.35   
``u_eq1.u_lms``                     24         -0.304      -3.43   
``u_rls.g_lane[*].u_lane.u_mult3``  36         -0.211      -2.96   
``u_eq1.u_fir``                     35         -0.245      -2.89   
``u_fade``                          24         -0.131      -2.06   
``u_rls.u_weights.u_mult_rr``       13         -0.324      -2.03   
``u_rls.u_weights.u_mult_ir``       15         -0.263      -1.98   
``u_rls.u_weights.u_mult_ii``       14         -0.297      -1.77   
``u_rls.u_seq``                     23         -0.140      -1.55   
``u_rls.u_weights.u_mult_ri``       9          -0.290      -1.44   
``u_eq1.u_weights``                 15         -0.074      -0.50   
``u_rls.u_gain.u_mult_re``          5          -0.213      -0.43   
``u_rls.u_gain.u_mult_im``          6          -0.112      -0.39   
``u_csr.u_retrain_gate``            1          -0.038      -0.04   
``u_rls.u_gain``                    1          -0.018      -0.02   
==================================  =========  ==========  ========

The 15 groups with the largest total negative slack:

============================================  =========  ==========  ========  ======  ==========  ==========  =========  =======================
register group                                endpoints  worst (ns)  TNS (ns)  stages  cells (ns)  wires (ns)  skew (ns)  cause of the worst path
============================================  =========  ==========  ========  ======  ==========  ==========  =========  =======================
``u_rls.g_lane[*].u_lane.c_im``               76         -0.379      -19.95    31      5.66        0.05        -0.174     clock arrival          
``u_rls.g_lane[*].u_lane.c_re``               76         -0.277      -17.06    36      5.55        0.04        -0.183     clock arrival          
``u_rls.u_weights.step_re``                   25         -0.269      -5.88     42      5.61        0.04        -0.153     clock arrival          
``u_rls.u_recip.af``                          64         -0.157      -5.82     29      5.51        0.02        -0.125     logic depth            
``u_rls.u_weights.step_im``                   22         -0.309      -4.06     34      5.64        0.07        -0.146     wide operator          
``u_rls.g_lane[*].u_lane.op1_b``              19         -0.355      -3.65     31      5.67        0.04        -0.179     clock arrival          
``u_rls.g_lane[*].u_lane.prod_ri``            29         -0.229      -3.47     33      5.65        0.05        -0.035     logic depth            
``u_rls.g_lane[*].u_lane.prod_ir``            26         -0.304      -3.22     40      5.80        0.05        +0.005     wide operator          
``u_rls.g_lane[*].u_lane.u_mult2.part_low``   26         -0.263      -3.05     31      5.76        0.02        -0.019     wide operator          
``u_rls.g_lane[*].u_lane.u_mult1.part_high``  23         -0.351      -2.87     28      5.66        0.03        -0.061     wide operator          
``u_rls.u_recip.part_low``                    12         -0.359      -2.43     35      5.83        0.04        -0.032     wide operator          
``u_rls.g_lane[*].u_lane.prod_ii``            22         -0.197      -2.43     36      5.61        0.05        -0.045     wide operator          
``u_rls.g_lane[*].u_lane.u_mult1.part_low``   17         -0.344      -2.18     30      5.70        0.03        -0.054     wide operator          
``u_rls.g_lane[*].u_lane.pm_new``             52         -0.128      -1.98     35      5.44        0.09        -0.098     logic depth            
``u_rls.g_lane[*].u_lane.prod_rr``            25         -0.172      -1.91     37      5.58        0.06        -0.057     logic depth            
============================================  =========  ==========  ========  ======  ==========  ==========  =========  =======================

96 more groups hold 587 endpoints and -56.47 ns.

By cause:

=================  =========  ==========  ========
cause              endpoints  worst (ns)  TNS (ns)
=================  =========  ==========  ========
clock arrival      340        -0.379      -60.85  
wide operator      447        -0.359      -49.79  
logic depth        313        -0.291      -25.76  
clock gate enable  1          -0.038      -0.04   
=================  =========  ==========  ========

No failing path starts at an SRAM or a port, and none spends more than
0.10 ns in wires: the read paths pass with the macros' 0.3 ns clock lead,
and every port has its pin register. The worst paths spend 5.4 to 5.8 ns in
cells, 28 to 42 stages.

Power at 6.0 ns
---------------

Sign-off's power reads the workload's activity as toggles per second: the
activity file gives ``clk`` 3.333e8 and ``aclk`` 1.667e8 toggles a second.
The workload run takes its period from the design file (``+period_ns=6``),
so the time base of the run sets the frequency, and the SDC's period does
not enter the activity. With the same layout and the same cycles, every
dynamic figure scales by 6.666 / 6.0 = 1.111:

=================================  ==================  ==================  =====
figure                             6.666 ns, run 29    6.0 ns, run 31      ratio
=================================  ==================  ==================  =====
power, workload, typical (mW)      127.17              141.28              1.111
of which flops (mW)                57.69               64.09               1.111
of which clock network (mW)        20.48               22.75               1.111
of which combinational (mW)        43.27               48.07               1.111
leakage (mW)                       0.034               0.034               1.00
=================================  ==================  ==================  =====

141.28 mW is release 1.2's figure at 6.0 ns, the baseline for the goal of
148 mW. The clock network's power rises with the frequency on the unchanged
tree, as expected.

Clock-pin energy
----------------

We read the flop clock-pin energy again in this sign-off version (1.6d), as
the pending row ``own:power:clock_pins`` asks. A flop on the free ``clk``
(``loss_branch_q``) reads 7.17 uW at 6.0 ns, 6.5 uW scaled by the clock
ratio, against 3.6 uW from the Liberty alone, so the clock-pin table is
still counted on top of the state's table. The row stays open with its
``tool:`` reason.
