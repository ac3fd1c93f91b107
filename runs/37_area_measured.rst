Run 37: release 1.2's area measured, synthesis and reset tree trials
====================================================================

Release 1.4 is to keep release 1.2's function in at least 10% less
standard-cell area. Before any change we measured where release 1.2's area
lies, what layout adds to it, and what the synthesis settings alone give.

Area by unit and class
----------------------

``make area-table AREA_COMMIT=2286e74 AREA_SETTINGS="SYNTH_EFFORT=medium
SYNTH_LATE_DERATE=1.10 CORE_PERIOD_NS=6.666"`` synthesizes release 1.2's
RTL with its own settings and every module kept apart, and tabulates the
cells by unit and class. Registers are flip-flops, multipliers and shifters
are the cells of the ``rls_mult`` and ``rls_shift_round`` instances, and
other logic is the rest, the products written inline (FIR, LMS, P'u', row
sums, reciprocal) among them. Keeping modules apart reads 2,157 um2 (0.1%)
above the flat netlist.

===================  =======  =========  ===========  ===========  ========  ===========  =========
unit (um2)           cells    registers  clock gates  multipliers  shifters  other logic  total
===================  =======  =========  ===========  ===========  ========  ===========  =========
stowage_eq           156,453    691,923        4,041      353,696   167,581      819,758  2,036,999
  rls_engine         118,407    480,932        2,097      353,696   167,581      501,863  1,506,170
    rls_lane x3       23,055     61,430            0       81,626    43,237       81,048    267,341
    rls_vector_file    9,187    126,603        1,573            0         0       62,621    190,797
    rls_weight_unit   13,886     57,130           31       72,708    22,556       25,234    177,658
    rls_row_sum        7,651     20,278           31            0         0       68,631     88,940
    rls_recip          7,947     11,224           31            0         0       71,707     82,962
    rls_gain           5,897     14,862           31       36,305    15,924          446     67,567
    rls_sequencer      1,395     10,725            0            0         0       10,662     21,387
    pmatrix_bank x6       96      2,400           31            0         0          359      2,790
  eq_channel x2       16,693     85,335          463            0         0      141,478    227,276
    eq_fir             6,610     16,801            0            0         0       59,800     76,601
    eq_lms             6,602     14,254            0            0         0       59,619     73,873
    eq_weight_file     1,596     28,218          370            0         0        9,452     38,040
    eq_delay_line      1,195     17,440           31            0         0        8,109     25,580
    eq_slicer            537      3,772            0            0         0        4,063      7,836
  crossfade            2,210     11,634          216            0         0       18,501     30,351
  csr_block            1,018     13,374          679            0         0        6,526     20,579
  axi_lite_slave         569      7,838            0            0         0        3,463     11,301
  pilot_capture          491      4,654          123            0         0        3,398      8,175
===================  =======  =========  ===========  ===========  ========  ===========  =========

A repeated unit shows one copy, so the engine's lanes count three times in
its total. The RLS engine holds 74% of the area, the three lanes 39%.
Registers are 34% of all, since every flop of the library has a reset
(49 um2 a flop). The word-level stage of the same synthesis counts 81
products, 307 adders and subtractors, 440 compares, 1,057 selects and 86
shifts. The largest products, as synthesis planned them before mapping:

===========================================================  =====  ============
product                                                      count  planned um2
===========================================================  =====  ============
24 x 13, radix-4 digits, built for speed (lane and weight        18       193,247
unit halves of ``rls_mult``)
14 x 10 and 14 x 10 summed, radix 4, for speed (FIR, LMS)         8        85,532
13 x 10 and 13 x 10 summed, radix 4, small (FIR, LMS)             8        74,002
24 x 10, radix 4, for speed (P'u')                                3        23,669
18 x 17, radix 4, for speed (reciprocal)                          2        22,873
18 x 16, radix 4, for speed (reciprocal)                          1        10,724
===========================================================  =====  ============

What layout adds
----------------

Release 1.2 rebuilt from its commit (``make gds`` in a worktree of
``2286e74``), then ``make cell-growth``. Release 1.2 has 155,882 cells and
2,035,599 um2 at the floorplan:

=======================================  ======  ========  ==========
class                                    cells   area um2  % of synth
=======================================  ======  ========  ==========
scan swap (14,102 flops)                      0   204,693       10.06
rebuffering (placement, setup repair)    11,734    87,926        4.32
clock tree                                3,043    50,901        2.50
setup repair, rebuilt logic               5,222    50,226        2.47
reset and scan_en trees                   4,098    44,609        2.19
design repair (fanout, slew, cap, wire)   3,464    28,196        1.39
spare cells                               1,776    27,793        1.37
hold buffers                              3,251    27,214        1.34
tie cells                                 1,410    10,233        0.50
scan links, ports, antennas               1,119     8,214        0.40
removed synthesized cells               -12,418  -107,454       -5.28
resized cells (7,241)                         0    -4,973       -0.24
total                                    22,699   427,578       21.01
=======================================  ======  ========  ==========

So release 1.2 routes at 2,463,177 um2 of cells. Half of what layout adds
is the scan flops, which every release pays alike.

Synthesis settings
------------------

Release 1.2's RTL at 6.666 ns, flat, with the functional constraints
(``tools/synth.tcl`` with the settings varied):

======  ===========  =======  ==========  ===================  =========
effort  late derate  cells    cell um2    estimate at 6.666    change
======  ===========  =======  ==========  ===================  =========
medium  1.10         155,882  2,034,842   met, 0.01 ns spare   release 1.2
high    1.10         152,138  1,997,703   met, 0.02 ns spare   -1.8%
max     1.10         152,138  1,997,703   as high              -1.8%
high    1.05         150,550  1,990,015   met, 0.00 ns spare   -2.2%
high    1.00         148,859  1,969,747   met, 0.004 ns spare  -3.2%
======  ===========  =======  ==========  ===================  =========

A smaller area at synthesis can come back in layout repair, so the two
settings at 1.10 and 1.00 went through the whole flow at 6.666 ns in a
trial outline by the 61% rule (477 rows, 5,635 sites):

===============================  ==================  ==================
figure                           high, derate 1.10   high, derate 1.00
===============================  ==================  ==================
placed setup (flow)              +0.547 ns           +0.436 ns
routed setup / hold (flow)       +0.300 / +0.111 ns  +0.116 / +0.106 ns
cells at the floorplan (um2)     1,998,404           1,970,453
layout adds (um2)                439,417             455,371
routed cell area (um2)           2,437,821           2,425,824
against release 1.2, routed      -1.0%               -1.5%
===============================  ==================  ==================

Aiming at the period itself costs more repair but still ends smaller when
routed, so release 1.4 synthesizes at effort high with a late derate of
1.00. Both layouts routed with 0 router violations.

Reset tree noise
----------------

The router warned in release 1.3 that switching neighbours could flip
reset pins on ``core_reset_tree_0_net`` (0.69 of the supply), review item
SG-11. We ran the routed stage alone on trial layouts with changes to the
trees. The first four rows ran on a layout that was placed at 6.0 ns by
mistake (below), the others on the two layouts at 6.666 ns above:

=================================================  ============  ========  ============  ===========
change                                             layout        warnings  worst net     setup, flow
=================================================  ============  ========  ============  ===========
double spacing on the upper tree nets              6.0 ns        2         leaf, 0.63    n/a
double spacing on every tree net                   6.0 ns        1         upper, 0.72   n/a
and every tree one size up (buf_16, buf_4)         6.0 ns        1         leaf, 0.65    n/a
and long reset nets (pins over 100 um) on buf_16   6.0 ns        0         none          n/a
double spacing, long reset nets on buf_16          derate 1.10   1         leaf, 0.63    +0.300 ns
and a buffer beside each reset pin over 60 um      derate 1.10   0         none          +0.132 ns
from its leaf (1,015 pins)
the same (1,034 pins)                              derate 1.00   2         leaf, 0.69    +0.116 ns
and reset leaves buf_4                             derate 1.00   1         leaf, 0.65    +0.084 ns
and far pins close together share a buffer (567)   derate 1.00   0         none          +0.220 ns
=================================================  ============  ========  ============  ===========

The warned leaves were nets whose eight sinks straddle a macro: the leaf
buffer sits with two of them and the other six lie 320 um away across a P
bank pair, since the tree is cut into equal groups by position before the
flops are legal. The flow keeps the last row: double spacing on every tree
net, a shared buffer beside far reset pins, the strongest buffer on reset
nets whose pins still span over 100 um, and reset leaves one size up. One
size up on every tree (the ``scan_en`` tree too) cost 43,000 um2 and did
not clear the warnings alone, so it was dropped. On the last trial the
trees take 72,489 um2 against release 1.2's 44,609.

Older releases rebuilt
----------------------

Each release built with ``make gds`` in a worktree of its commit (four
threads, one at a time):

=======  ========  =========  ================================================
release  commit    time       ``final.def`` (sha256, first 16)
=======  ========  =========  ================================================
1.0      0080a92   238 s      ``dfe3448a156c24ac``
1.1      6a83d8b   300 s      base ``dfe3448a156c24ac``, ECO ``a42d298e73db6dd9``
1.2      2286e74   about 5 m  ``ac90b26911cee6a4``
1.3      fc03e61   361 s      ``404ffbd989a0805e``
=======  ========  =========  ================================================

Release 1.3's layout equals the one signed off in runs 33 and 35, and
release 1.1's base equals release 1.0's, as in run 35. The layouts of
releases 1.0 to 1.2 were not kept from their sign-off runs, so their
digests are recorded here for later rebuilds.

Not run or not kept
-------------------

The first five trial layouts were placed at 6.0 ns by mistake (the trial
folder's constraints still defaulted to 6.0 ns and the period was not
passed), so only their tree warnings are used above. The trials' routed
figures are the flow's, not sign-off's, and a single run of the routed
stage moves by about 0.1 ns between trials whose change lies elsewhere
(run 33).
