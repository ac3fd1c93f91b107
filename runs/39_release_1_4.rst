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
