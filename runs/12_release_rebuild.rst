Run 12: make signoff from a clean checkout, RTL freeze
=======================================================

We cloned the repository at commit ``c74a02d`` into an empty folder, with
``build/`` linked to an empty folder, and ran ``make signoff``. It
synthesized the RTL, built the layout from the floorplan to the GDS, ran the
whole sign-off (8 cores) and then every own check. Later commits change
only documents, the CI script's file mode and the core count of CI's
routed checks.

The first attempt was stopped by the machine's memory limit during DRC and
LVS, because a CI trial ran beside it. We ran ``make signoff`` again in the
same folder once the machine was free, and it went straight to the sign-off
run, since every stage was up to date.

Rebuild
-------

The rebuilt layout equals run 10's byte for byte (``final.def``), and the
synthesized netlist equals the one run 10 used (the GDS differs in its time stamp). The flow reported:

::

    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 0.217
    worst slack min 0.100

Sign-off
--------

The sign-off run took 53 minutes of the 56:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stowage_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure lies within 2% of those recorded by run 11 (the ``record``
check), and setup (+0.323 ns), hold (+0.131 ns), power (253.3 mW) and wire
length (10.78 m) are equal to run 11's. ``lock`` had nothing to compare in
a clone outside the project's folder, and passed in run 11.

Own checks
----------

=========================  ======  ==================================================
check                      result  figure
=========================  ======  ==================================================
four-state reset           pass    reset_core and reset_axi, no unknown output
floorplan and utilization  pass    61.0% of the L, macros, pins, notch, scan flops
weight-file distance       pass    every weight flop within 500 um, routed
scan shift, routed         pass    30 of 30 chains, 800 shift cycles
routed equivalence         pass    RTL to synthesized, synthesized to routed, both
                                   EQUIVALENT
feed points                pass    911 VDD and 891 VSS points match the layout
hand-off views             pass    every item; slow ``clk`` minimum period 6.647 ns
current density            pass    every supply segment within its LEF limit
=========================  ======  ==================================================

RTL freeze
----------

The RTL is frozen at commit ``21442df``. At that netlist the block has
210,476 cells (19,449 registers), and 61% utilization of the L gives a core
bounding box of 3,096.00 by 2,063.88 um (6,389,772 um2) with an L of
5,369,281 um2, and a die of 3,116.16 by 2,086.56 um (6,502,055 um2). Later
RTL changes need a reason from a report, a review or a failing test.
