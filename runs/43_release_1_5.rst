Run 43: release 1.5 laid out on 64x64 banks, and its sign-off
=============================================================

Release 1.5's RTL (run 42) is laid out at 6.666 ns in an outline drawn by
the first outline's rule from its own netlist: 1,726,579 um2 of cells and
401,912 um2 of SRAMs at the floorplan give 440 rows and 5,198 sites at
61.1% (specification, Memories at 12 taps). The RTL froze at the first
routed pass: nothing in ``rtl/`` changed after run 42.

Trials
------

Each trial was judged at placement or global route, from the congestion
map, the placement by unit and the worst paths, and the next one carried
every fix found.

====  ===============================================  ============================================================
pass  floorplan                                        result and cause
====  ===============================================  ============================================================
a     compact column, 100 um channels, banks turned,   placed +0.267 ns; global route 1,544 gcell edges over
      no channel treatment                             capacity (14 tracks at worst) at the channels' east ends,
                                                       -3.66 ns after global route, 5,708 router violations at
                                                       the fourth pass; stopped. The placer had filled the
                                                       channels with lane logic of all three lanes, whose wires
                                                       left through the mouths.
b     pairs spread over the band (136 um apart), the   global route failed: 1,405 nets had to leave the pockets
      channels as hard regions for the bank registers  between pairs, bounded by macros above and below, through
                                                       455 tracks, and the channels' tie cells stood outside
c     compact column, hard channel regions with their  placed +0.389 ns, but the clock and repair buffers could not
      tie cells, output registers fixed at their pins  enter the regions: -3.75 ns before the global-route repair
                                                       and a hold miss of 1.5 ns at the output registers that the
                                                       repair could not mend; stopped
d     soft blockages over the channels, registers      placed +0.210, global route +0.031 / +0.042 ns, routed
      fixed at their pins                              +0.172 / +0.106 ns, no router violation; but the router
                                                       warned of noise on two reset nets, one of 1,961 um of wire
                                                       for pins in a box of 35 x 224 um, which ran out of a
                                                       channel round its mouth and back
e     as d, reset and ``scan_en`` subtrees of their    one warning left, on a net that ran out of the capture
      own in each P channel                            pair's channel
f     as e, subtrees in the capture channel too        placed +0.395, global route +0.308 / +0.045 ns, routed
                                                       +0.174 / +0.114 ns, no router violation, no noise warning
====  ===============================================  ============================================================

The triple spacing of a reset net whose span counts the channel's mouth
stayed in (49 nets in pass f), although it alone did not clear the warning
of pass d.
In pass f the lanes' median rows follow their pairs (lane 0 lowest, lane 2
highest), but each lane still spreads beyond its pair's rows: the placer
sets them, and nothing fences them.

Pass f's global-route map (``runs/congestion.png``) has 140 gcells over
100% of their capacity outside the macros, 119% at most (release 1.4: 181
and 121%), and the channels are among the least used. The layout picture
is ``runs/layout.png``.

Layout adds
-----------

``make cell-growth`` on pass f, against the synthesized netlist:

=======================================  ======  ========  ==========
class                                    cells   area um2  % of synth
=======================================  ======  ========  ==========
scan swap (12,865 flops)                      0   186,738       10.82
rebuffering (placement, setup repair)    10,535    77,763        4.50
reset and scan_en trees                   3,916    60,425        3.50
clock tree (with the ``aclk`` chain)      2,761    42,940        2.49
spare cells                               1,456    22,785        1.32
hold buffers                              2,275    19,084        1.11
design repair (fanout, slew, cap, wire)   1,709    15,079        0.87
tie cells                                 1,782    12,933        0.75
setup repair, rebuilt logic                 933     9,241        0.54
scan links, ports, antennas               1,233     9,069        0.53
removed synthesized cells                -6,788   -53,567       -3.10
resized cells (4,760)                         0     8,132        0.47
total                                    19,812   410,622       23.78
=======================================  ======  ========  ==========

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on pass f passed, 36 minutes on 8
cores, and every own check passed with it (``rtl`` ran first alone on the
same layout, as it left the retimed list):

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed, 1394 s
    PASS  ir           2 of 2 items passed, 1416 s
    PASS  drc          3 of 3 items passed, 1435 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stowage_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    goals: period_ns 6.666 (at most 6.666), power_mw 114.52 (at most 133),
           die_area_um2 4.2403e+06 (at most 4.2403e+06)

- rtl: with the valid pipeline packed and nothing listed as retimed, 1,570
  of 40,710 compare points rest on 20,000 random cycles (release 1.4: 1,566
  of 40,358 with the engine retimed).
- mutants: 93.3% (28 of 30) and control 95.0% (19 of 20). Survivors 12, 19
  (17 of run 39) and 107 (108 of run 39) are those of the review table;
  the valid pipeline's missing reset (99 of run 39) was not drawn.
- macros: the 64x64 passes every item; the 256x48 stays listed for 14 taps
  and more and is not placed here.
- power: 114.5 mW on the workload run, of which 6.41 mW in the SRAMs
  (release 1.4: 5.74 mW). The 64x64 costs a little more energy per access
  than the 256x48 (design review), and the clock network 0.9 mW less.
- The tool row on flop clock pins was tried again: the reset synchronizer's
  last flop, held and clocked at 150 MHz, reads 7.16 uW against the
  Liberty's 3.23 uW, so it stays open (``signoff/pending``).

Results
-------

=====================================  ===============  ===============  ========
figure                                 release 1.4      release 1.5      change
=====================================  ===============  ===============  ========
synthesized cells                      128,651          127,783          -0.7%
registers                              12,869           12,865
cell area at the floorplan (um2)       1,730,615        1,726,579        -0.2%
SRAM area (um2)                        524,076          401,912          -23.3%
cell area added by layout (um2)        427,605          410,622          -4.0%
cell area, routed (um2)                2,158,220        2,137,202        -1.0%
cells and SRAMs routed, share of L     72.6%            72.8%
die (um)                               2,588.64 x       2,515.20 x
                                       1,735.02         1,685.88
die area (um2)                         4,491,342        4,240,325        -5.6%
setup, slow (ns)                       +0.270           +0.264
hold, fast (ns)                        +0.106           +0.111
workload power, typical (mW)           113.8            114.5            +0.6%
wire length (m)                        6.90             7.09
static drop, VDD / VSS                 0.108 / 0.132%   0.130 / 0.124%
current density, least margin          70.8%            75.9%
port skew, ``clk`` / ``aclk`` (ns)     0.378 / 0.009    0.124 / 0.005
``aclk`` edge, lead / lag bound (ns)   0.50 / 0.85      0.51 / 1.00
weight flop to lane register (um)      410.7            455.2
coverage, lines / branches             99.3 / 98.0%     99.3 / 98.0%
mutants, all / control                 93.3 / 90.0%     93.3 / 95.0%
scan chains, longest                   22, 606          22, 605
=====================================  ===============  ===============  ========

The die falls by 251,017 um2: the L shrinks by the 126,200 um2 of cells and
SRAMs saved (122,164 of it the banks), over the rule's 61%, and the box
around the L by that over 0.84. The worst setup path
runs in the row sums, from ``qv_im`` to ``qp_im``, and the worst hold is a
scan link in ``u_eq1``'s weight file; no path of the banks binds. The
``aclk`` crossings were taken from the flow's clock report (``make
clock-report``): ``aclk`` to ``clk`` setup +1.262 and hold +0.514 ns,
``clk`` to ``aclk`` setup +0.848 and hold +0.997 ns.

Release run
-----------

Commit ``ec9c1da`` was cloned afresh into the project's folder with an
empty ``build/``, and ``make signoff SIGNOFF_FLAGS=--release`` synthesized
and laid it out again: the netlist and the routed DEF are byte for byte
those above, and the GDS differs only in its date stamps. The first attempt's
sign-off was killed for memory at its power check, because the CI dry run
and the extra rules below ran beside it; the same command again, alone
beside the extra rules, reused the layout by its digests and passed in 35
minutes, with every own check:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stowage_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

- The kit's extra DRC rules on this layout (``signoff/stowage_eq_extra_rules.toml``,
  ``--only drc``): 862 rules, 0 markers, 3,395 s.
- CI dry run of ``ec9c1da`` in a fresh clone with an empty HOME: every step
  passed in 37 minutes, the tool check first (22 of 22 present), with
  sign-off's lock not applicable outside the project folder.
- Release 1.4 rebuilt from ``563a898`` in a fresh clone (``make gds``, 4.5
  minutes): its netlist and routed DEF equal those of its release run byte
  for byte, and its GDS differs only in date stamps. Its sign-off was not
  run again.
