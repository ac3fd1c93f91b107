Run 21: PILOT_AMP held to 2047 by a metal-only ECO on release 1.0
=================================================================

Release 1.0 let ``PILOT_AMP`` take 2048 to 4095 (review item R-1). The RLS
engine read the value unsigned while the equalizers read it as 12 signed
bits, so a pilot of 3000 trained the standby branch against -1096 in the
tracking branch. Release 1.1 holds the register at most 2047 and changes
release 1.0's routed layout with metal and vias only.

Test first
----------

The new bench run ``pilot_amp`` writes 2048, 3000 and 4095 under all 16
byte strobes on top of five old values (0x400, 0x000, 0x0A5, 0x6E1 and a
held 4095), reads back after each write, and then trains, tracks and hands
over at a held 2047. The model merges the strobed bytes first and then
limits the value (``written_value``), with three new model tests. The
``axi`` run's register sweep writes 0xFFFFFFFF to ``PILOT_AMP`` and now
expects 0x7FF back.

On release 1.0's RTL (``make bench-1-0``) both runs fail::

    FAIL axi                         0.1 s
         ERROR edge 422: response 39 rdata 00000fff, expected 000007ff
    FAIL pilot_amp                   0.2 s
         ERROR edge 372: response 34 rdata 00000800, expected 000007ff
         ERROR edge 412: response 38 rdata 00000b00, expected 000007ff
    10 passed, 2 failed

With the read comparisons switched off in a scratch copy of the bench, the
symbols fail on their own, from the first symbol after acquisition::

    ERROR edge 15135: symbol 0 i 2047 q -2048 branch 0 fade 0, expected i 1914 q -2020

Sign-off's gate-level runs of the same bench on release 1.0's routed netlist
(``make gatesim-1-0``, 5 min 49 s) fail the same two runs from every start,
while the 1.1 synthesized netlist passes all twelve::

    fail final/test=axi: fails from seed1, seed2, seed3, ones: BENCH FAIL 1 errors
    fail final/test=pilot_amp: fails from seed1, seed2, seed3, ones: BENCH FAIL 2812 errors

On the changed RTL all twelve runs pass (``make bench``), and so do both
netlists in the whole sign-off below.

RTL change
----------

``csr_block`` now holds 11 bits of ``PILOT_AMP``, and the top level ties
bit 11 of the amplitude to 0. A write to ``PILOT_AMP`` with ``axi_wstrb[1]``
and ``wdata[11]`` set (``amp_over``) writes all ones into bits 10 to 0,
whatever byte 0's strobe. Release 1.0's two changed files stay in
``release/1_0``, and the synthesis of ``rtl/`` with them gives run 16's
netlist byte for byte. The flow rebuilt run 16's ``final.def`` byte for byte
from that netlist.

================================  ==============  ==============
synthesis                         release 1.0     release 1.1
================================  ==============  ==============
cells                             162,564         162,595
registers                         14,097          14,096
================================  ==============  ==============

The 1.1 netlist is only the reference for sign-off's equivalence check. The
layout is release 1.0's.

ECO
---

The first change list ORed ``amp_over`` after each bit's write mux, next to
the flops. It routed clean, but the flow read -0.153 ns at
``pilot_amp[3]`` and -0.111 ns at ``pilot_amp[1]``. The write enables of
``PILOT_AMP`` come from the core reset synchronizer through the request
decode and two hold delay cells, and arrive at 6.1 to 6.7 ns, so any gate
and 250 um of wire behind them fails. The change list that went in touches
only early nets from the AXI request registers:

- ``amp_over`` (a NAND of the delayed ``wstrb[1]`` and ``wdata[11]`` and
  two inverters) is ORed into the write-data input of each bit's a22oi
  mux, and into the byte-0 strobe input of the byte-0 write enable's NAND3
- the two loads of the held bit 11 (the read mux and the buffer towards the
  RLS engine and the pilot decisions) move to spare group 2's tie-low net

The register of bit 11 stays in place with its own write logic and its scan
link, and no longer drives any function. ``eco/pilot_amp_limit.changes``
holds the list, and ``make signoff`` runs it on the rebuilt base in
``build/eco_1_1``.

::

    kind function
    cells_added 0
    cells_removed 0
    cells_resized 0
    cells_moved 0
    nets_rerouted 47

The 47 nets are the 21 new ones (12 OR outputs, six nets inside the
NOR-inverter pairs and the three ``amp_over`` nets), the 12 data and strobe
nets that now also feed an OR, the delayed ``wstrb[1]`` and ``wdata[11]``,
bit 11's output, and 11 spare tie nets whose loads moved. Detailed routing
took 3.3 s and left no violation or antenna, and the stage with its GDS
and path timing took under a minute.

Spares used, with the Manhattan distance from the cell each one joins, from
the centroid of the ``PILOT_AMP`` register (261.6, 1604.3) and from the
nearest ``u_csr`` cell:

==============  =====================  ==============  ===========  ========  =========
role            spare                  joins           from cell    centroid  ``u_csr``
==============  =====================  ==============  ===========  ========  =========
amp_over NAND   ``spare_2_nand2_1_0``  ``_158861_``    144.4 um     177.7     19.7
amp_over a      ``spare_55_inv_2_0``   ``_170966_``    118.6        125.4     63.4
amp_over b      ``spare_1_inv_2_1``    ``_158863_``    138.8        144.5     82.7
bit 0 OR        ``spare_2_mux2_1_1``   ``_170966_``    145.6        140.3     17.8
bit 1 OR        ``spare_2_mux2_1_0``   ``_170968_``    144.7        144.5     19.4
bit 2 OR        ``spare_1_mux2_1_1``   ``_170970_``    176.4        176.5     99.4
bit 3 OR        ``spare_1_mux2_1_0``   ``_170972_``    180.7        181.3     104.2
bit 4 OR        ``spare_60_mux2_1_1``  ``_170974_``    196.1        213.5     23.2
bit 5 OR        ``spare_55_mux2_1_0``  ``_170976_``    199.3        186.1     124.1
bit 6 OR        ``spare_2_nor2_1_0``   ``_170978_``    129.4        142.5     12.8
                ``spare_2_inv_2_3``    the NOR         42.6         170.0     12.0
bit 7 OR        ``spare_2_nor2_1_1``   ``_170980_``    125.2        144.5     11.8
                ``spare_2_inv_2_1``    the NOR         42.6         171.9     13.9
bit 8 OR        ``spare_1_nor2_1_1``   ``_158863_``    127.2        176.1     98.9
                ``spare_1_inv_2_0``    the NOR         27.4         148.8     86.0
bit 9 OR        ``spare_1_nor2_1_0``   ``_158865_``    137.2        178.0     100.9
                ``spare_1_inv_2_2``    the NOR         35.5         142.6     84.7
bit 10 OR       ``spare_60_nor2_1_0``  ``_158867_``    202.7        215.3     29.9
                ``spare_60_inv_2_3``   the NOR         34.9         180.4     27.7
byte-0 strobe   ``spare_60_nor2_1_1``  ``_170962_``    207.4        213.3     28.0
                ``spare_60_inv_2_1``   the NOR         35.3         178.0     30.1
==============  =====================  ==============  ===========  ========  =========

21 of the 1,824 spares, from groups 1, 2, 55 and 60, are used. The groups
of the ``u_csr`` unit lie 125 to 215 um from the register, because the
register's 318 flops spread over 280 by 330 um and each group sits among
its unit's flops.

Changed paths
-------------

``make eco-paths`` times every endpoint behind a rerouted net, in the ECO
layout and in the base, with the flow's extraction and sign-off's wire
scaling (setup at the slow corner, hold at the fast corner). Of 86
endpoints, setup moved by -0.013 to +0.098 ns and hold by -0.036 to +0.107
ns. The endpoints other than ``PILOT_AMP`` are registers that share a
write-data net with it.

=======================================  ==============  ==============  ==============  ==============
endpoint                                 setup 1.0 (ns)  setup 1.1 (ns)  hold 1.0 (ns)   hold 1.1 (ns)
=======================================  ==============  ==============  ==============  ==============
``pilot_amp[0]/D``                       +0.815          +0.809          +0.320          +0.320
``pilot_amp[1]/D``                       +0.510          +0.502          +0.437          +0.451
``pilot_amp[2]/D``                       +1.007          +1.001          +0.255          +0.362
``pilot_amp[3]/D``                       +0.246          +0.239          +0.537          +0.571
``pilot_amp[4]/D``                       +0.685          +0.687          +0.290          +0.363
``pilot_amp[5]/D``                       +0.831          +0.831          +0.256          +0.345
``pilot_amp[6]/D``                       +0.834          +0.828          +0.225          +0.330
``pilot_amp[7]/D``                       +0.796          +0.802          +0.247          +0.306
``pilot_amp[8]/D``                       +1.138          +1.131          +0.292          +0.291
``pilot_amp[9]/D``                       +1.124          +1.117          +0.292          +0.293
``pilot_amp[10]/D``                      +1.150          +1.145          +0.340          +0.343
``pilot_amp[11]/D`` (no function)        +1.132          +1.122          +0.298          +0.262
``pilot_amp[9]/SCD`` (bit 11's scan)     +5.638          +5.736          +0.218          +0.185
worst of the 86                          +0.246          +0.239          +0.213          +0.185
=======================================  ==============  ==============  ==============  ==============

The worst setup stays at ``pilot_amp[3]``, whose enable path the change
leaves alone. The design's worst setup in the flow's report is +0.239 ns
and its worst hold +0.101 ns, against +0.236 and +0.101 before.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt what had changed (the 1.1
synthesis, the ECO, its GDS and netlist), ran the whole sign-off in both
modes on ``build/eco_1_1`` and then every own check. It took 39 min 41 s
with eight threads::

    PASS  frozen       9 of 9 items passed, 723 s
    PASS  equiv        6 of 6 items passed, 480 s
    PASS  gatesim      24 of 24 items passed, 828 s
    PASS  mutants      2 of 2 items passed, 1442 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stowage_eq: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` compares the ECO layout with release 1.0's routed DEF
(``build/flow/final.def``) and keeps base layers, placement, pins, pin
order, outline, ports, clock tree, ``TopMetal1`` and ``TopVia1``, each with
0 changes. A trial with Metal1 kept as well failed on 35 new Via1 cuts at
the rewired pins, so Metal1 stays out of the list.

============================  ======================  ======================
figure                        release 1.0 (run 16)    release 1.1 (run 21)
============================  ======================  ======================
setup, slow corner            +0.293 ns               +0.294 ns
hold, fast corner             +0.103 ns               +0.103 ns
port skew ``clk``             0.114 ns                0.114 ns
IR drop VDD, VSS              0.124%, 0.099%          0.124%, 0.099%
power, workload               156.29 mW               156.30 mW
wire length                   7.586 m                 7.591 m
coverage lines, branches      99.1%, 97.5%            99.1%, 97.8%
mutants, control              27 of 30, 18 of 20      27 of 30, 18 of 20
equiv registers               14,097 of 14,097        14,097 of 14,097
DRC, LVS, router DRC          clean                   clean
============================  ======================  ======================

The mutant draw is the same, and so are its five survivors (1, 16, 20, 99,
109). The new ``pilot_amp`` run catches none of them.

Own checks, all passing on the ECO layout: four-state reset (both runs),
floorplan, weight-flop distance (366.7 um), repeaters, scan shift of the
ECO netlist (22 of 22 chains), feed points, hand-off views (each port
group's worst slack within 4 ps of sign-off's at every corner, one
``scan_in`` port 34 ps off), and current density (smallest margin 66.4%).
``equiv-routed`` and the GDS base-layer comparison are no longer own
checks, since ``equiv`` and ``frozen`` make the same judgements.

Not done and noticed
--------------------

- The ECO stage's own proof (``make eco-equiv``) ends ``INCONCLUSIVE
  (unmatched-registers)``: bit 11's register has no partner in the 1.1
  netlist, and its output still feeds the scan input of ``pilot_amp[9]``.
  Sign-off's ``equiv`` passes on the same netlists. The release build runs
  no proof of its own.
- The inverter pair behind bit 11's buffer (``rebuffer3125``,
  ``rebuffer3128`` and what they drive) now sits on a constant. A
  metal-only change cannot remove it. ``make check-repeaters`` passes
  because it does not follow constants from spare tie cells.
- Bit 11's register, its write logic and its place in the chain stay. A
  shift pattern still passes through it.
- Mutants 1 and 109 change no port under any legal input at 12 taps (review
  table, "Mutant survivors"), so the top-level bench cannot catch them
  without looking inside the block, which sign-off forbids. A stress
  stimulus of 384,195 cycles outside the repository (90 trainings, aborts
  at every engine offset, BLOCKS 1 to 4, waits of 9,000 to 15,000 cycles)
  never split a lane write and saw the interval at 74 at all 1,338 updating
  first reads. Mutant 99 rests on the input rule, which every bench run now
  asserts. The assertion failed as it should on a scratch case with a
  sample two cycles after the one before::

      ERROR edge 5002: smp_valid 2 cycles after the sample at edge 5000, at most one in three cycles allowed

- The power by operating state (run 17) was not repeated on 1.1.
