Run 47: release 1.7 laid out, and its sign-off
===============================================

Release 1.7's RTL (run 46) is laid out at 6.666 ns in release 1.5's outline
(440 rows, 5,198 sites), with release 1.5's macro places, channels, pins,
grid and trees, from synthesis to GDS in one pass of ``make gds`` (6
minutes). At the floorplan the cells take 1,759,315 um2 (release 1.6:
1,747,049), 62.0% of the L with the SRAMs, within the rule's 61 +/- 2%, so
the outline stays. Routed, sign-off counts 2,199,926 um2 of cells (release
1.6: 2,174,362), 74.6% of the L with the SRAMs.

Layout
------

=============================  ===================  ===================
figure                         flow                 sign-off
=============================  ===================  ===================
setup, slow (ns)               +0.099               +0.201
hold, fast (ns)                +0.109               +0.106
router violations              0                    0 (routing check)
global route, gcells over      384, fullest 142%    n/a
100%                           (release 1.6: 200,
                               126%)
=============================  ===================  ===================

Synthesis gives 131,153 cells (release 1.6: 130,226), 927 more for a change
that removes two flops and adds a 36-entry table; we did not trace where
synthesis spent them. Routed wire grew from 6.94 to 7.29 m. In the
congestion map (``runs/congestion.png``) the fullest gcells lie where they
did in release 1.6, at the east end of lane 2's upper bank and beside the
capture buffers, over more gcells; detailed routing finished without a
violation. The worst setup path runs from lane 1's ``pm_new`` to the
engine's largest-magnitude register (``mag_any_q``). The layout picture is
``runs/layout.png``.

Clock report
------------

On the routed layout, with the flow's scaled extraction::

    crossing clk to aclk: setup 0.739 ns, hold 0.829 ns
      of which 0 gate enables
    crossing aclk to clk: setup 0.867 ns, hold 0.486 ns
      of which 22 gate enables: setup 1.553 ns, hold 0.501 ns
    aclk edge at the pins: lead at most 0.486 ns, lag at most 0.829 ns

The published window becomes lead 0.49 ns and lag 0.83 ns (release 1.6:
0.49 and 0.79).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in ``/work/main`` took 35.4
minutes on 8 cores::

    PASS  bench        16 of 16 items passed, 14 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  slack        36 of 36 items passed, 313 s
    PASS  power        4 of 4 items passed, 704 s
    PASS  lvs          11 of 11 items passed, 1156 s
    PASS  drc          3 of 3 items passed, 1184 s
    PASS  gatesim      24 of 24 items passed, 1186 s
    PASS  mutants      2 of 2 items passed, 1378 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stowage_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================================  ====================  ====================
figure                                release 1.6 (run 45)  release 1.7
====================================  ====================  ====================
setup, slow corner (ns)               +0.334                +0.201
hold, fast corner (ns)                +0.096                +0.106
workload power, typical (mW)          115.1                 116.8
die (um2)                             4,240,325             4,240,325
IR drop VDD / VSS (%)                 0.112 / 0.138         0.105 / 0.124
port skew ``clk`` / ``aclk`` (ns)     0.106 / 0.010         0.286 / 0.013
lines / branches covered (%)          99.0 / 97.1           98.7 / 96.6
mutants, all / control (%)            93.3 / 95.0           93.3 / 95.0
RTL check points on random cycles     1,571 of 40,869       1,574 of 40,863
current density, smallest margin      52.7%                 62.3%
weight flop to lane register (um)     370.7                 408.7
====================================  ====================  ====================

The setup path ends at ``u_rls.mag_any_q[22]``, 0.201 ns inside the period
(3.0% of 6.666 ns). The port skew of ``clk`` is set by
``u_eq1.u_weights.g_tap[6].weight[30]``, a scan chain's last flop behind
its tap's clock gate, whose clock arrives 0.286 ns after the mean of the 111
port registers (limit 0.5 ns); we did not trace why. The mutant survivors are 12, 20 and 107, as in run 45. The
power's clock-pin row was tried again: the core reset's three delay flops,
held at 1 at 150 MHz, read 7.21 uW each, and the ``aclk`` synchronizer's at
75 MHz 3.29 uW, so the clock pin is still counted twice.

Own checks
----------

===========================  ====================================================
check                        result
===========================  ====================================================
xcheck                       pass, both four-state runs
check-floorplan              pass, 62.0% of the L at the floorplan
check-distance-routed        pass, worst 408.7 um
check-repeaters              pass
check-scan                   pass, 22 chains, 162 to 608 flops
check-power-sources          pass, 595 VDD and 585 VSS points
check-views                  fail, one item of 66 (below); passes after the
                             check's repair, 66 of 66
check-current-density        pass, smallest margin 62.3%
===========================  ====================================================

``check-views`` times the inputs again on sign-off's SPEF and requires its
port slacks to agree with sign-off's table within 2 ps. At the typical
corner ``axi_arvalid`` read 3.7468 ns against sign-off's 3.7442 ns, 2.6 ps
more::

    FAIL signoff_inputs_typ_1p20V_25C: 186 input slacks in sign-off's table,
         264 timed on its SPEF, largest excess 2.6 ps at axi_arvalid max

The slow and fast corners agreed within 1.4 and 0.6 ps, and every boundary
comparison of the views against sign-off passed within its 30 ps. Two
differences lay in the check's own session, which ran in the router:

- The SDC picks each budget's reference pin, the register nearest the mean
  clock arrival, in every session. The router took ``u_axi.ar_addr[7]``
  where sign-off took ``u_axi.req_wdata[3]``. Their arrivals differ by
  0.1 ps, so this was not the 2.6 ps, but it can be.
- On the same SPEF and reference pin, the router's timer put the path
  2.6 ps faster than sign-off's and the hold path of ``axi_arvalid``
  18.6 ps slower.

The session now runs in OpenROAD on the routed DEF, as sign-off's timing
does, leaves the SDC's input budgets out and sets sign-off's own from its
timing table (268 budgets, 12 SDC commands left out). Every input slack
then equals sign-off's to the last digit (largest excess 0.0 ps at each
corner), and ``make check-views`` passes 66 of 66 on run 47's layout and
sign-off. With ``axi_arvalid``'s budget moved by 10 ps in a copy of the
table, the check fails with an excess of 10.0 ps. The tolerance was not
changed. The release commit ``299c9ee`` holds the old session, and the
repair (commits ``198f05c`` and ``38afd0d``) changes no layout.

Release build
-------------

Release 1.7 is commit ``299c9ee``. In a fresh clone of it under
``/work``, with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--release``
synthesized, laid out and signed off again in 39.2 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stowage_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The netlist and the routed DEF are byte for byte those of the run above,
and the own checks give the same results, check-views' one miss included.

CI
--

CI's dry run of ``9f1ae9a`` (release 1.7 named, check-views repaired, the
``d_min`` unit bench in ``make unit``), in a fresh clone under ``/work``
with an empty HOME and ``build/`` inside the clone, passed every step in 30
minutes, check-views included against CI's own routed sign-off. A dry run of
``7879970`` before the repair stopped at check-views on the 2.6 ps item.

Extra DRC rules
---------------

``signoff run signoff/stowage_eq_extra_rules.toml -D flow=flow --only drc
-j 8`` on the release layout, after CI's dry run, took 44 minutes::

    PASS  drc          3 of 3 items passed, 2633 s
      deck | ran 862 KLayout rules; markers in .../extra_drc/drc

No marker. Density was not checked, and the SRAMs stay black boxes.

Not run
-------

- Power by state is not part of this run.
- ``make equiv-routed`` was not run on its own; sign-off's ``equiv`` proves
  the routed netlist against synthesis, and its ``rtl`` check proves
  synthesis against the RTL but for 1,574 points left to random cycles.
