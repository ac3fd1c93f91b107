Run 39: release 1.4 laid out in its own outline, and its sign-off
=================================================================

Release 1.4's RTL (run 38) was laid out at 6.666 ns in a new L drawn by the
first outline's rule from its own netlist: 1,730,615 um2 of cells and
524,076 um2 of SRAMs at the floorplan give 453 rows and 5,351 sites at
61.0% (specification, Outline). The macro places, fences, pin edges and grid
follow the same rules as before, and the P column fits the lower band with
8.6 um to spare.

First routed pass
-----------------

``make gds`` placed the design with +0.370 ns of setup in the flow's
estimate at the slow corner, within 5% of the period, and routed it with
+0.211 ns of setup, +0.105 ns of hold and no router violation. The RTL froze
here. Two review items were still open on this pass:

- SG-11: the router warned of noise on one reset net,
  ``core_reset_tree_0_1_5_0_net`` (0.65 of the supply). It is driven by a
  ``buf_16`` and runs about 880 um on Metal5 to far leaf buffers and reset
  pins, already at double spacing.
- SG-2: the clock report gave ``aclk`` to ``clk`` setup +0.406 ns and hold
  +0.209 ns, so the ``aclk`` edge could lead by 0.21 ns and lag by 0.41 ns,
  short of release 1.2's 0.53 ns. The worst request path, ``u_axi.req_addr``
  to ``u_csr.delta_exp``, carried 3.2 ns of hold cells, because the ``aclk``
  registers sat 1.5 ns ahead of ``clk``'s and the hold repair padded the
  shared end of long paths.

Second pass
-----------

Both fixes went into the tree and routed stages together:

- Reset nets whose pins span more than 300 um get triple spacing (57 nets).
- A chain of ``buf_8`` at the ``aclk`` pin delays its tree until the
  registers' mean arrival meets ``clk``'s (18 buffers, 2.364 against
  2.357 ns in the tree stage's estimate), and the cts and routed repairs
  time the crossings with a setup uncertainty of 0.8 ns and hold
  uncertainties of 0.35 ns (``aclk`` to ``clk``) and 0.7 ns (``clk`` to
  ``aclk``). Reports and views keep the SDC's uncertainty.

=====================================  ============  ============
figure (flow, slow setup, fast hold)   first pass    second pass
=====================================  ============  ============
placed setup                           +0.370 ns     +0.370 ns
routed setup                           +0.211 ns     +0.221 ns
routed hold                            +0.105 ns     +0.107 ns
router noise warnings on trees         1             0
``aclk`` to ``clk`` setup / hold       +0.406 /      +0.946 /
                                       +0.209 ns     +0.496 ns
``clk`` to ``aclk`` setup / hold       +1.399 /      +0.840 /
                                       +0.877 ns     +0.850 ns
``aclk`` edge, lead / lag bound        0.21 / 0.41   0.50 / 0.85
router violations                      0             0
=====================================  ============  ============

The global-route map of the second pass (``runs/congestion.png``) has 181
gcells over 100% of their capacity outside the macros, 121% at most, at the
mouths of the P pairs' channels and beside the capture pair, and detailed
routing left no violation. The layout picture is ``runs/layout.png``.

Layout adds
-----------

``make cell-growth`` on the second pass, against the synthesized netlist:

=======================================  ======  ========  ==========
class                                    cells   area um2  % of synth
=======================================  ======  ========  ==========
scan swap (12,869 flops)                      0   186,796       10.79
rebuffering (placement, setup repair)    11,114    82,372        4.76
reset and scan_en trees                   4,177    64,580        3.73
clock tree (with the ``aclk`` chain)      2,870    45,017        2.60
setup repair, rebuilt logic               3,019    28,717        1.66
hold buffers                              3,276    26,654        1.54
spare cells                               1,504    23,536        1.36
design repair (fanout, slew, cap, wire)   1,689    14,165        0.82
tie cells                                 1,410    10,233        0.59
scan links, ports, antennas               1,157     8,597        0.50
removed synthesized cells                -9,064   -72,079       -4.16
resized cells (4,871)                         0     9,018        0.52
total                                    21,152   427,605       24.71
=======================================  ======  ========  ==========

=====================================  ===========  ===========  ========
figure                                 release 1.2  release 1.4  change
=====================================  ===========  ===========  ========
synthesized cells                      155,874      128,651      -17.5%
cell area, synthesized, flat (um2)     2,034,842    1,730,044    -15.0%
cell area at the floorplan (um2)       2,035,599    1,730,615    -15.0%
cell area added by layout (um2)        427,578      427,605      0.0%
cell area, routed (um2)                2,463,177    2,158,220    -12.4%
die area (um2)                         5,225,309    4,491,342    -14.0%
=====================================  ===========  ===========  ========

Layout adds as much area as in release 1.2 to a smaller netlist, because the
reset trees' fixes for SG-11 cost 20,000 um2 more and repair works harder
on a netlist synthesized at the period. The 10% goal is met at synthesis
and at the floorplan, where the outline rule measures it.

Sign-off
--------

The first whole run on the second pass failed two checks, both set up for
the old outline or the old netlist rather than faults of the layout:

- ir: the assumed chip feed points (``signoff/power_sources.toml``) were
  still those of the large outline, so two of them lay on no strap.
  ``make power-sources`` wrote 629 and 595 points for the new straps, and
  the drop came to 0.108% on ``VDD`` and 0.132% on ``VSS``.
- rtl: 3,600 registers' next states differed from the RTL, all of them fed
  by the engine's new column and row-group counters, read registers and
  valid bits, which the check's RTL reader recodes or names by the engine's
  nets and so pairs with nothing. The synthesized netlist keeps them by name,
  and ``make equiv`` proves it equal to the RTL with registers free. Listed
  as retimed, the check passes with 1,566 of 40,358 compare points left to
  20,000 random cycles (release 1.2: 1,994 of 44,061, run 33).

Both checks passed alone on the same layout before the whole run with
``--record``:

::

    PASS  ir           2 of 2 items passed
    note: not a full proof: 1566 of 40358 compare points rest on 20000 random cycles
    SIGNOFF PARTIAL stowage_eq (not signed off): 1 passed

Worst paths in sign-off (both modes, every corner):

==============================  ===========  ========================================================
figure                          slack        path
==============================  ===========  ========================================================
setup, slow                     +0.270 ns    ``u_rls.g_lane[1].u_lane.pm_new[46]`` to ``prod_ii[32]``
output setup, slow              +0.702 ns    ``u_eq1.u_fir.prod_re[1][21]`` to ``scan_out[11]``
hold, fast                      +0.106 ns    ``u_eq1.u_weights.g_tap[7].weight[27]`` to
                                             ``g_tap[9].weight[25]`` (scan data pin)
output hold, fast               +0.170 ns    ``u_axi.axi_rresp[0]`` to ``axi_rresp[0]``
gate enable, setup (flow)       +0.667 ns    ``valid_q`` to the gain unit's gate
gate enable, hold (flow)        +0.270 ns    a bank's ``read_q`` to its gate
port skew, ``clk`` / ``aclk``   0.378 /      at most 0.5 ns
                                0.009 ns
==============================  ===========  ========================================================

The clock trees (flow's report on the routed layout, slow corner):

=============================  ======  =======  =====  =================  ========
clock, sinks behind            sinks   buffers  gates  insertion (ns)     spread
=============================  ======  =======  =====  =================  ========
``clk``, no gate               1,999   2,823    131    2.067 to 2.443     0.376
``clk``, one gate              2,826                   1.953 to 2.841     0.888
``clk``, two gates             8,076                   2.224 to 2.444     0.220
``aclk``                       164     47       0      2.414 to 2.428     0.014
=============================  ======  =======  =====  =================  ========

The subtree below the engine gate is 2.006 ns deep, below a lane gate 1.13
to 1.23 ns.

At 6.0 ns, for the record and not as a goal, sign-off's slack check on the
same layout (``CORE_PERIOD_NS=6.0``) misses setup by 0.396 ns on the same
lane path, with 1,200 of 26,275 endpoints failing by 177.3 ns in all, and
holds +0.106 ns. Release 1.3 meets 6.0 ns in the large outline.

Mutant survivors 12, 17, 99 and 108 are argued in the review table. With
survivor 17's change in the RTL, the lockstep bench against release 1.2
passed all 16 runs (every case and seeds 1 to 4), so its random stimulus
does not reach an ``E`` below -118 either.

Record and release
------------------

The whole sign-off of the second pass with ``--record`` (``make signoff
SIGNOFF_FLAGS=--record``) passed, 36 minutes on 8 cores, and every own
check passed after it:

::

    SIGNOFF PASS stowage_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=1.2865e+05 die_area_um2=4.4913e+06 cell_area_um2=2.1582e+06
      power_mw=113.79 period_ns=6.666 setup_slack_ns=0.26996 hold_slack_ns=0.10625

Sign-off refuses ``--release`` and ``--record`` in one run, so the release
ran after the record was committed, from a fresh clone of commit
``563a898`` with an empty build folder (``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=12``). The rebuild gave the same
synthesized netlist and routed DEF as the record's layout, byte for byte,
and passed with the record's 19 figures matched:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stowage_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock was not applicable in the clone, which lies outside the project
folder; ``signoff lock`` passes in the project. The kit's extra DRC rules
were not run on this layout.
