Run 14: findings on the 24-tap layout, fixed at 12 taps
=======================================================

The review of the 24-tap layout (runs 10 to 12) raised eight findings. Each
was fixed at its cause in the flow, and the flow was run again from the
floorplan at 12 taps. The final layout of this run is the one that run 16
signs off. Figures are at the slow corner with sign-off's wire
scaling unless a line says otherwise.

Correlation with sign-off
-------------------------

The flow read run 10's layout at +0.217 ns and sign-off at +0.323 ns. We
timed run 10's routed database in router sessions, changing one input at a
time, and compared slack endpoint by endpoint with sign-off's 39,356 setup
ends. Fed with sign-off's own inputs, the router's timer gives +0.3227 ns
against +0.3234 ns, with register endpoints within 10 ps. Derates,
uncertainty, clock propagation and the reading of the constraints agree,
so the gap lies in the inputs:

======================  ====================  ===========
standard cells          parasitics            ``clk`` WNS
======================  ====================  ===========
kit's, 0.1.4            flow, nominal         +0.217
platform's, 0.1.3       flow, nominal         +0.473
kit's, 0.1.4            flow, 1.12 C          +0.019
platform's, 0.1.3       flow, 1.12 C          +0.260
kit's, 0.1.4            sign-off, slow        +0.098
platform's, 0.1.3       sign-off, slow        +0.323
======================  ====================  ===========

- The flow timed the standard cells with the kit's newer Liberty, and
  sign-off with the OpenROAD platform's. The newer slow view is 4 to 11 ps
  slower a stage, 0.256 ns on the worst path.
- The route stage reported on nominal wires, while sign-off's slow corner
  carries 12% more capacitance and its fast corner 12% less. That costs the
  worst path 0.213 ns and paths with long wires up to 0.33 ns.
- The two extractions differ by 2 to 7% on small data nets, so the flow
  reads the worst path 0.063 ns worse than sign-off with both fixes in.

The flow now takes the platform's standard-cell Liberty at both corners in
every stage and in the hand-off views (the SRAMs keep the kit's views), and
the route stage reads its SPEF scaled by 1.12 and 0.88 for the two corners.
On run 10's layout:

===================  =========  =============  ============  ==========
check                group      flow, before   flow, after   sign-off
===================  =========  =============  ============  ==========
setup, slow (ns)     clk        +0.217         +0.260        +0.323
setup, slow (ns)     aclk       +1.157         +1.073        +1.080
hold, fast (ns)      clk        +0.100         +0.131        +0.131
hold, fast (ns)      aclk       +0.122         +0.135        +0.134
===================  =========  =============  ============  ==========

Within 1 ns of the worst, the flow now reads ``clk`` endpoints between
0.131 ns worse and 0.048 ns better than sign-off (median 0.057 worse). The
routed repair still works on the nominal extraction, which reads the worst
path 0.150 ns above sign-off, +0.055 ns at the median of the 1,736
endpoints within 0.5 ns of it and +0.35 ns at most. Its margin is now
0.3 ns, which covers all but 11 of them, and the stage's scaled report
shows those.

The first 12-tap layout with these fixes still lost 0.37 ns between the
repair's nominal reading and the scaled report on one path. A
``nand2b_1`` and two small inverters drove 0.16 to 0.22 pF into an SRAM
enable with 1.2 to 1.5 ns edges, which the library's 2.5 ns limit allows,
and such a path grows by the full 12%. The flow's repairs now keep every
edge under 1.0 ns (sign-off's limits are unchanged):

==============================  ==============  ============
figure                          without limit   with limit
==============================  ==============  ============
repair's setup, nominal (ns)    +0.348          +0.515
stage's setup, slow (ns)        -0.023          +0.307
stage's hold, fast (ns)         +0.104          +0.102
routed area with macros (mm2)   2.988           2.990
==============================  ==============  ============

Repair leftovers
----------------

Synthesis tied the reset pins of the 222 flops without reset to one
``tiehi``, and the 24-tap layout ended with a buffer and inverter chain on
that net and 33 repair buffers that drove nothing. The place stage now
takes the repeaters off every tie net and gives each load a tie cell of its
own (``repair_tie_fanout``), and each stage removes repeaters and tie cells
left without a load after its repairs (34 after the clock tree's repairs in
this run). ``make check-repeaters`` reads the routed DEF and fails on a
repeater or tie cell without a load, or a repeater behind a tie cell:

::

    24-tap layout (run 10):
    FAIL unloaded: 33 repeaters or tie cells drive nothing ['_201197_', ...]
    FAIL constants: 2 repeaters take a tie cell's output ['rebuffer230', 'rebuffer246']
    this run:
    327954 instances, 1409 tie cells outside the spares, fanout of a tie cell 1 to 1
    PASS unloaded: every repeater and tie cell drives a load
    PASS constants: no repeater on a tie cell's output

The structure check of sign-off stays clean, and the routed netlist proves
equivalent to the synthesized one.

Cell growth
-----------

``make cell-growth`` sorts the cells that layout added after synthesis by
the names that the flow and the repairs give them, and by the stage that
first holds them. The rows must add up to the difference between the two
netlists, or the script fails. On the 24-tap layout:

=======================================  =======  ========  ==========
class                                    cells    area um2  % of synth
=======================================  =======  ========  ==========
clock tree                               3,140    54,276    1.97
reset and scan_en trees                  5,852    153,926   5.60
scan links and outputs                   823      6,223     0.23
port buffers                             220      1,597     0.06
hold buffers                             3,269    33,712    1.23
rebuffering (placement, setup repair)    17,323   126,585   4.60
setup repair, rebuilt logic              11,859   111,132   4.04
design repair (fanout, slew, cap, wire)  4,332    33,617    1.22
tie cells and antenna diodes             1,210    8,749     0.31
removed synthesized cells                -22,418  -196,663  -7.15
scan swap (19,449 flops)                 0        282,306   10.26
resized cells                            0        -7,221    -0.26
total                                    25,610   608,239   22.11
=======================================  =======  ========  ==========

The scan swap is the largest by area, and it is what mux-D scan costs
(14.5 um2 a flop). The rebuffering is the largest by count, but it mostly
replaces synthesis's own buffering: timing-driven placement took out 13,497
synthesized buffers and put in 14,769 of its own, for 23,600 um2 net. Its
chains start at drivers with 0 to 16 loads in synthesis, not at
high-fanout selects. The largest class that a layout choice set was the
reset and scan_en trees, 5.6% of the synthesized area. Every leaf was a
``buf_8`` and every upper buffer a ``buf_16``, whatever its load. A leaf
drives eight pins close by and an upper buffer eight leaves, so they now
take ``buf_2`` and ``buf_8``. That took 47,783 um2 off the placed 12-tap
design (2,987,016 to 2,939,233 um2 with the macros), and the trees' recovery
and removal paths keep more than 1.1 ns of slack.

The same table for this run's layout at 12 taps:

=======================================  =======  ========  ==========
class                                    cells    area um2  % of synth
=======================================  =======  ========  ==========
clock tree                               2,387    42,845    2.04
reset and scan_en trees                  4,102    44,645    2.12
scan links and outputs                   583      4,309     0.21
port buffers                             215      1,560     0.07
hold buffers                             1,155    10,627    0.51
rebuffering (placement, setup repair)    13,707   101,797   4.85
setup repair, rebuilt logic              7,287    70,342    3.35
design repair (fanout, slew, cap, wire)  1,966    15,720    0.75
tie cells and antenna diodes             1,422    10,297    0.49
spare cells                              1,824    28,544    1.36
removed synthesized cells                -16,825  -150,317  -7.15
scan swap (14,097 flops)                 0        204,621   9.74
resized cells                            0        -10,592   -0.50
total                                    17,823   374,398   17.82
=======================================  =======  ========  ==========

Layout grew the cell area by 17.8% of the synthesized area, spares
included, against 22.1% at 24 taps, and the L is at 69.7% when routed
(2.999 mm2 of 4.303).

Scan chain ends
---------------

A chain may not end on a synchronizer or behind a clock gate, and 82% of
the ``clk`` flops are gated (the RLS engine and the weight files wholly).
At 24 taps ten regions held no free-running flop and borrowed one up to
775 um away, and at 12 taps the old cuts left four regions borrowing up to
748 um. The chain regions are now cut along the axis on which the fewest
one-chain slices lack a free-running flop, and each cut leaves every part
at least one such flop per chain, moving off the equal split as little as
it must. The walk of each region may then end on either side, so it ends
beside its free-running flop:

==========================================  ==========  ==========
figure                                      before      after
==========================================  ==========  ==========
regions that borrow an end flop             4           0
farthest borrowed end flop (um)             748         none
longest link to a chain's end flop (um)     n/a         283
``clk`` chain length (flops)                662 to 665  663 to 664
==========================================  ==========  ==========

The shift simulation of every chain on the routed netlist passes (22 of 22),
and so does the chain check.

Spare cells
-----------

The place stage adds spare groups after global placement, one for every
1,500 placed cells. Only the registers keep their unit's name in the flat
netlist, so the groups are shared among the units by register count, and
each unit's registers are cut into sets of equal size, with a group at the
register nearest the middle of each set. A group holds four ``inv_2``, two
``nand2_1``, two ``nor2_1``, two ``mux2_1`` and two ``sdfrbpq_1``, and
every input is tied by the group's own tie cells of at most eight loads.
The gates and ties are dont_touch. The flops take their unit's clock, so
that the tree builder balances them (a tied clock pin reads as an
unclocked register), and stay off the chains.

::

    spare groups by unit: u_axi 1 u_capture 1 u_csr 2 u_eq0 14 u_eq1 14 u_fade 2 u_rls 80
    spare cells: 1368 in 114 groups, 25235 um2, and 456 tie cells, 3309 um2

The spares take 28,544 um2, 0.66% of the L. An earlier try in this run put
92 groups on a 200 um grid, with the flops all on ``clk`` and 16 loads on a
tie cell, and left the flops' clock pins open, which sign-off's structure
and constraint checks found.

Pictures
--------

``make picture`` draws ``runs/layout.png``: the L and its notch, the eight
SRAMs, the cells coloured by unit from their instance names, the lane
fences and the pin edges, with rows, straps and wires left out. It also
draws ``runs/congestion.png``, the global routing's usage of each gcell.
Clear of the macros, 113 of 73,717 gcells are over 100% and the fullest is
at 132%, most of them on Metal2 along the SRAM channels and at the notch
corner. Detailed routing ends with 0 markers.

Not done
--------

- The extractions still differ by 2 to 7% on small nets, and we have not
  found why.
- The cut of the chain regions looks one level ahead only, so a later
  layout can still leave a region without a free-running flop. The stage
  then borrows the nearest one and prints how far it is.
- Rebuffering by placement was left as it is, since it mostly replaces
  synthesis's buffers.
