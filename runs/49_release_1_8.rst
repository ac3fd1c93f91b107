Run 49: release 1.8 laid out, and its sign-off
===============================================

Release 1.8's RTL (run 48) is laid out at 6.666 ns in release 1.5's outline
(440 rows, 5,198 sites), with release 1.5's macro places, channels, pins,
grid and trees, from synthesis to GDS in one pass of ``make gds`` (4
minutes). At the floorplan the cells take 1,774,256 um2 (release 1.7:
1,759,315), 62.4% of the L with the SRAMs, within the rule's 61 +/- 2%, so
the outline stays. Routed, sign-off counts 2,209,520 um2 of cells (release
1.7: 2,199,926), 74.9% of the L with the SRAMs.

Layout
------

=============================  ===================  ===================
figure                         flow                 sign-off
=============================  ===================  ===================
setup, slow (ns)               +0.179               +0.278
hold, fast (ns)                +0.098               +0.094
router violations              0                    0 (routing check)
global route, gcells over      219, fullest 126%    n/a
100%                           (release 1.7: 384,
                               142%)
=============================  ===================  ===================

Synthesis gives 132,127 cells (release 1.7: 131,153), 13,101 of them
registers, 185 more for the wider weight entries and weight unit. Routed
wire fell from 7.29 to 6.98 m. In the congestion map
(``runs/congestion.png``) the fullest gcells lie where they did in release
1.7, at the east end of lane 2's upper bank and beside the capture buffers,
over fewer gcells; detailed routing finished without a violation. The
worst setup path now runs inside ``u_eq1``'s filter, from a sample register
to a product register (``u_eq1.u_fir.prod_im[1][23]``); the engine's
largest-magnitude register, release 1.7's worst end, is no longer the
limit. The layout picture is ``runs/layout.png``.

Clock report
------------

On the routed layout, with the flow's scaled extraction::

    crossing clk to aclk: setup 0.826 ns, hold 0.821 ns
      of which 0 gate enables
    crossing aclk to clk: setup 0.991 ns, hold 0.511 ns
      of which 22 gate enables: setup 1.388 ns, hold 0.524 ns
    aclk edge at the pins: lead at most 0.511 ns, lag at most 0.821 ns

The published window becomes lead 0.51 ns and lag 0.82 ns (release 1.7:
0.49 and 0.83). The ``aclk`` delay chain at the pin took 17 buffers
(release 1.7: 12).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in ``/work/main`` took 38.8
minutes on 8 cores, own checks included::

    PASS  bench        16 of 16 items passed, 11 s
    PASS  coverage     3 of 3 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  slack        36 of 36 items passed, 265 s
    PASS  lvs          11 of 11 items passed, 885 s
    PASS  gatesim      24 of 24 items passed, 893 s
    PASS  power        4 of 4 items passed, 964 s
    PASS  drc          3 of 3 items passed, 1092 s
    PASS  mutants      2 of 2 items passed, 1245 s
    PASS  rtl          7 of 7 items passed, 1694 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stowage_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================================  ====================  ====================
figure                                release 1.7 (run 47)  release 1.8
====================================  ====================  ====================
setup, slow corner (ns)               +0.201                +0.278
hold, fast corner (ns)                +0.106                +0.094
workload power, typical (mW)          116.8                 116.0
die (um2)                             4,240,325             4,240,325
IR drop VDD / VSS (%)                 0.105 / 0.124         0.155 / 0.097
port skew ``clk`` / ``aclk`` (ns)     0.286 / 0.013         0.081 / 0.012
lines / branches covered (%)          98.7 / 96.6           98.7 / 96.6
mutants, all / control (%)            93.3 / 95.0           93.3 / 95.0
RTL check points on random cycles     1,574 of 40,863       1,584 of 41,418
current density, smallest margin      62.3%                 70.8%
weight flop to lane register (um)     408.7                 402.3
====================================  ====================  ====================

The setup path ends at ``u_eq1.u_fir.prod_im[1][23]``, 0.278 ns inside
the period (4.2% of 6.666 ns), and the hold path runs from ``axi_wdata[7]``
to ``u_axi.w_data[7]`` at the fast corner. The port skew of ``clk`` is set
by a weight flop of ``u_eq1``, 0.081 ns after the mean of the 113 port
registers. The mutant survivors are 12, 20 and 107, as in run 47, 107 now
at ``rtl/rls_engine.sv:599``. The power's clock-pin row was tried again:
the core reset's three delay flops, held at 1 at 150 MHz, read 6.57, 7.18
and 7.22 uW, and the ``aclk`` synchronizer's at 75 MHz 3.29 uW, so the
clock pin is still counted twice. The IR drop on ``VDD`` rose from 0.105%
to 0.155% (1.86 mV) at a cell at (1,289, 1,255) um, west of the notch; we
did not trace why, and it is 5% of the 3% limit.

Own checks
----------

===========================  ====================================================
check                        result
===========================  ====================================================
xcheck                       pass, both four-state runs
check-floorplan              pass, 62.4% of the L at the floorplan
check-distance-routed        pass, worst 402.3 um
check-repeaters              pass
check-scan                   pass, 22 chains, 162 to 618 flops
check-power-sources          pass, 595 VDD and 585 VSS points
check-views                  pass, 66 of 66
check-current-density        pass, smallest margin 70.8% (0.076 mA on a
                             Metal1 pin of a ``scan_en`` tree buffer)
===========================  ====================================================

Release build
-------------

Release 1.8 is commit ``7960b91``. In a fresh clone of it under
``/work``, with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--release``
synthesized, laid out and signed off again in 42.5 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stowage_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The netlist and the routed DEF are byte for byte those of the run above,
and every own check passes again (check-views 66 of 66).

CI
--

CI's dry run of ``e956d40`` (release 1.8 named, its release build
recorded), in a fresh clone under ``/work`` with an empty HOME and
``build/`` inside the clone, passed every step in 33 minutes: the tests,
the range claims, the reciprocal's invariants, the cut proofs of the gain
and reciprocal, the flow to GDS with the checks on each stage,
check-views against CI's own routed sign-off, and sign-off's lock, design,
bench, coverage and mutants.

Extra DRC rules
---------------

``signoff run signoff/stowage_eq_extra_rules.toml -D flow=flow --only drc
-j 8 --out DIR`` on the layout of the sign-off run above took 45 minutes::

    PASS  drc          3 of 3 items passed, 2700 s
      deck | ran 862 KLayout rules; markers in .../extra_drc_49/drc

No marker. Density was not checked, and the SRAMs stay black boxes.

Not run
-------

- Power by state is not part of this run.
- ``make equiv-routed`` was not run on its own; sign-off's ``equiv`` proves
  the routed netlist against synthesis, and its ``rtl`` check proves
  synthesis against the RTL but for 1,584 points left to random cycles.
