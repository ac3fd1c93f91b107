Run 11: whole sign-off on run 10's layout
==========================================

We ran the whole sign-off, every check in both modes, on the final routing
of run 10, with 8 cores and ``--record``. It took 46 minutes and at most
17 GB.

::

    SIGNOFF PASS stowage_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` had nothing to compare, since this run wrote the first figures
(17 of them) to ``runs/signoff.csv``. ``frozen``, ``rebuilt``, ``levels``
and ``faults`` have no entries in the configuration.

Results
-------

==============  =======  ========================================================
check           result   figure
==============  =======  ========================================================
bench           pass     15 of 15 items, RTL
coverage        pass     lines 99.1%, branches 97.5%
mutants         pass     27 of 30 (90%), control 19 of 20 (95%)
gatesim         pass     22 of 22, synthesized and final netlists
size            pass     210,476 cells against 210,000 planned (at most 1.5 times)
equiv, rtl      pass     final netlist equal to the synthesized one and the RTL,
                         2,427 of 60,201 rtl compare points by random cycles
structure       pass     6 of 6
crossings       pass     both resets through two-stage synchronizers
slack           pass     setup +0.323 ns (func, slow), hold +0.131 ns (fast), both
                         modes
clocks          pass     port skew 0.324 ns (``clk``, slow), clock slew 72 ps
electrical      pass     19 of 19
sdc             pass     21 of 21
constrained     pass     19 of 19
exceptions      pass     3 of 3, 12 exceptions over 8 endpoints
corners         pass     12 of 12
parasitics      pass     3 of 3 corners
placement       pass     utilization 60.8% of the core box, 236,086 cells placed
macros          pass     11 of 11
grid            pass     7 of 7
routing         pass     0 router markers, 10.78 m of wire, 1.77 M vias
antenna         pass     1 of 1
power           pass     253.3 mW, workload run at 6.666 ns, typical corner
ir              pass     VDD 0.169% (2.03 mV), VSS 0.153% (1.83 mV), limit 3%
drc             pass     0 markers, 590 rules, the kit's extra rules off
lvs             pass     424,000 instances compared, 0 opens, 0 shorts
goals           pass     RLS interval 26 cycles over a pass, turnaround 26
==============  =======  ========================================================

The drop was analysed at the 1,802 feed points of the assumed chip pattern
in "Stowage-EQ integration notes", Power. The worst VDD point is at a clock
buffer in the middle of the upper band, and most of the drop is in the
Metal1 rails and their via stacks.

Power by group, typical corner: internal 172.9 mW, switching 80.4 mW,
leakage 0.05 mW; clock network 38.0 mW, sequential 123.1 mW, combinational
74.7 mW, SRAMs 17.5 mW.

Our own checks on this layout
-----------------------------

``make check-current-density`` on this run's current files passed, every
supply segment and via within the technology LEF's DC limit:

=========  =====  ===============  ===========  ======
layer      where  worst            limit        margin
=========  =====  ===============  ===========  ======
Metal1     rails  0.248 mA/um      1 mA/um      75.2%
Metal1     pins   0.439 mA/um      1 mA/um      56.1%
Via1-4     grid   0.0196 mA/cut    0.4 mA/cut   95.1%
Metal4     SRAM   0.016 mA/um      2 mA/um      99.2%
Metal5     grid   0.015 mA/um      2 mA/um      99.3%
TopVia1    grid   0.049 mA/cut     1.4 mA/cut   96.5%
TopMetal1  grid   0.113 mA/um      15 mA/um     99.2%
=========  =====  ===============  ===========  ======

The currents are the typical corner's average. Peak and RMS currents are
not checked, and the LEF's limits carry no temperature. The check failed as
it should on a copy of the LEF with the Metal1 limit lowered to 0.2 mA/um
(58 segments over) and on a current file with one TopVia1 current raised.

``make check-power-sources`` found the committed feed points equal to those
of this layout (911 VDD, 891 VSS).

Not run here
------------

- The kit's extra DRC rules (``decks.extra_rules = false``) and the density
  rules. The SRAMs are black boxes to DRC and LVS.
- Mutant survivors. Three of the 30 survive: 17 (a saturation amount of
  55 in place of 51) and 21 (``u_rls.u_gain.b`` without reset) are argued
  unreachable in run 3, and so is control survivor 99 (the tag-queue write
  in ``u_fade``). Survivor 1 is new since run 3: bit 2 of the zero that
  ``u_rls.lane_mag_q`` takes for a bank that is not written. From the RTL it
  can only matter when every tracked magnitude of a pass is below 4. We have
  not shown whether such a pass can occur, and no test drives one, so it
  stays listed as a weakness.
