Run 45: release 1.6 laid out, and its sign-off
===============================================

Release 1.6's RTL (run 44) is laid out at 6.666 ns in release 1.5's outline
(440 rows, 5,198 sites), with release 1.5's macro places, channels, pins,
grid and trees. At the floorplan the cells take 1,747,049 um2 (release 1.5:
1,726,579), 61.6% of the L with the SRAMs, within the rule's 61 +/- 2%, so
the outline stays. The RTL froze at the first routed pass: nothing in
``rtl/`` changed after it, but for comments and alignment.

Layout
------

Two layouts were routed. The first, of the reset and copy repairs alone,
served to try the flow's new reset tree root (the delayed reset's last flop)
and the clock report; sign-off's structure, crossings, slack, constraint and
clock checks passed on it (setup +0.151, hold +0.106 ns). The second holds
every repair and is the release:

=============================  ===================  ===================
figure                         flow                 sign-off
=============================  ===================  ===================
setup, slow (ns)               +0.237               +0.334
hold, fast (ns)                +0.100               +0.096
router violations              0                    0 (routing check)
global route, gcells over      200, fullest 126%    n/a
100%                           (release 1.5: 140,
                               119%)
=============================  ===================  ===================

The repairs add 53 flops and 2,443 synthesized cells, most of them in the
lanes' wider ``c``. In the congestion map (``runs/congestion.png``) the
fullest gcells lie at the east end of lane 2's upper bank and beside the
capture buffers, and the P channels stay among the least used. The layout
picture is ``runs/layout.png``.

``make cell-growth`` against the synthesized netlist: 21,265 cells and
427,313 um2 added (24.5% of synthesis; release 1.5: 19,812 and 410,622),
of which the scan swap 187,507 um2, rebuffering 75,165, the reset and
``scan_en`` trees 60,547, rebuilt logic 58,106 and the clock tree 43,734.

Clock report
------------

The clock report now adds the enables of each clock's gates to the ends of
the crossing from the other clock, and stops if an enable that a register
of the other clock reaches is left out. With the old ends (registers only)
it stops on ``u_csr.g_pilot_word[0].g_byte[0].u_gate``, reached from
``aclk``. On the routed layout, with the flow's scaled extraction:

::

    crossing clk to aclk: setup 0.894 ns, hold 0.792 ns
      of which 0 gate enables
    crossing aclk to clk: setup 0.943 ns, hold 0.492 ns
      of which 22 gate enables: setup 1.152 ns, hold 0.523 ns
    aclk edge at the pins: lead at most 0.492 ns, lag at most 0.792 ns

The 22 enables are ``u_rsp_gate``, the 16 pilot-byte gates, ``u_amp_gate``
and the four counter gates of ``u_csr``. None binds: their worst setup is
+1.152 ns and their worst hold +0.523 ns. The lag bound falls from release
1.5's 1.00 to 0.79 ns, set by the hold of ``clk`` to ``aclk`` registers
(``u_csr.rsp_rdata`` to ``u_axi.axi_rdata``, three hold cells), and the
lead bound from 0.51 to 0.49 ns.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` passed in 38.5 minutes on 8 cores,
and every own check passed with it:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 16 s
    PASS  gatesim      24 of 24 items passed, 1026 s
    PASS  mutants      2 of 2 items passed, 1483 s
    PASS  rtl          7 of 7 items passed, 2043 s
    SIGNOFF PASS stowage_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: power_mw=115.12 period_ns=6.666 setup_slack_ns=0.33438 hold_slack_ns=0.095983

- rtl: 1,571 of 40,869 compare points rest on 20,000 random cycles (release
  1.5: 1,570 of 40,710).
- mutants: 93.3% (28 of 30) and control 95.0% (19 of 20). Survivors 12, 20
  and 107 are those of the review table (19 of run 43 is 20 here).
- coverage: 99.0% of lines and 97.1% of branches (release 1.5: 99.3 and
  98.0%).
- slack: the worst setup path is in ``u_eq0``'s FIR (``coef_re`` to
  ``prod_re``), the worst hold a port input (``axi_wdata[7]``). Recovery
  from the delayed core reset has +0.991 ns at the slow corner, and removal
  at the slave's flops, now reset by ``u_axi_reset``, +1.141 ns.
- The tool row on flop clock pins was tried again: the core reset's delay
  flops, held at 1 and clocked at 150 MHz, read 6.56 uW each against the
  Liberty's 3.23 uW, so it stays open (``signoff/pending``).

Results
-------

=====================================  ===============  ===============  ========
figure                                 release 1.5      release 1.6      change
=====================================  ===============  ===============  ========
synthesized cells                      127,783          130,226          +1.9%
registers                              12,865           12,918
cell area at the floorplan (um2)       1,726,579        1,747,049        +1.2%
cell area added by layout (um2)        410,622          427,313          +4.1%
cell area, routed (um2)                2,137,202        2,174,362        +1.7%
die area (um2)                         4,240,325        4,240,325
setup, slow (ns)                       +0.264           +0.334
hold, fast (ns)                        +0.111           +0.096
workload power, typical (mW)           114.5            115.1            +0.5%
wire length (m)                        7.09             6.94
static drop, VDD / VSS                 0.130 / 0.124%   0.112 / 0.138%
current density, least margin          75.9%            52.7%
port skew, ``clk`` / ``aclk`` (ns)     0.124 / 0.005    0.106 / 0.010
``aclk`` edge, lead / lag bound (ns)   0.51 / 1.00      0.49 / 0.79
weight flop to lane register (um)      455.2            370.7
coverage, lines / branches             99.3 / 98.0%     99.0 / 97.1%
mutants, all / control                 93.3 / 95.0%     93.3 / 95.0%
scan chains, longest                   22, 605          22, 695
=====================================  ===============  ===============  ========

The least current-density margin is the Metal1 pin of a clock buffer
(``clkbuf_3_0__f__000509_``, 0.47 mA/um against 1), as in release 1.5 but
on a buffer that drives more. Power is 6.41 mW in the SRAMs, 16.7 mW in the
clock network.

Release run
-----------

Commit ``c9d22cf`` was cloned afresh into the project's folder with an
empty ``build/``, and ``make signoff SIGNOFF_FLAGS=--release`` synthesized
and laid it out again and passed in 46 minutes, with every own check. The
netlist and the routed DEF are byte for byte those above, and the GDS
differs only in its date stamps.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stowage_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

- The kit's extra DRC rules on this layout
  (``signoff/stowage_eq_extra_rules.toml``, ``--only drc``, alone after the
  release run): 862 rules, 0 markers, 3,128 s.
- CI dry run of ``67dbb67``, which names this release, in a fresh clone
  with an empty HOME: every step passed in 33 minutes, the tool check first
  (22 of 22 present), with sign-off's lock not applicable outside the
  project folder.
