Run 20: release 1.0
===================

Release 1.0 of Stowage-EQ is built from commit ``0080a92``. We cloned the
repository at that commit into an empty folder beside the project's, linked
``build/`` to an empty folder, and ran:

::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the RTL, built the layout from the floorplan to the GDS, ran
the whole sign-off with the release bars, and then every own check. It
took 40 min 24 s on 8 cores with a peak of 13.2 GB, and exited 0.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stowage_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The rebuilt ``final.def`` equals the one that run 16 signed off byte for
byte, the synthesized netlist too, and the GDS differs only in the time
stamps of its structures. The ``record`` check found every figure of run 16
again. ``lock`` compared the project with the locked limits and passed.
Later commits add documents, run records, the power-by-state scripts of
run 17 (a make include and files that no other target reads) and the open
items of the project's own in ``signoff/pending``. The pending rows have
keys that name no sign-off check, and the release run was not repeated with
them.

Delivered
---------

=============================  =======================================================
item                           where
=============================  =======================================================
RTL, frozen at ``44d4031``     ``rtl/``, 27 modules, ``TAPS = 12``
constraints, func and shift    ``constraints/``
layout scripts                 ``flow/``, ``tools/hooks/``, ``make gds``
signed-off layout              ``build/flow/final.gds`` and ``final.def`` of the rebuild
hand-off views                 ``make views``: GDS, abstract LEF with the L outline,
                               netlist, Liberty and SPEF per corner, SDC per mode
ECO stages                     ``make eco-timing``, ``make eco-function`` (run 18)
integration notes              "Stowage-EQ integration notes"
interface and specification    "Stowage-EQ interface", "Stowage-EQ specification"
=============================  =======================================================

Figures
-------

==============================  =====================================
figure                          release 1.0
==============================  =====================================
synthesized cells               162,564 (14,097 registers)
die bounding box                2,792.64 x 1,871.10 um, L-shaped
utilization of the L            61.0% at the floorplan, 69.7% routed
setup, slow corner              +0.293 ns at 6.666 ns
hold, fast corner               +0.103 ns
port skew, ``clk``              0.114 ns (limit 0.5)
static drop, VDD and VSS        0.124% and 0.099% (limit 3%)
power, typical, workload        156.3 mW
DRC, LVS, antennas, router      0 markers, 0 faults, 0 nets, 0 markers
coverage                        99.1% lines, 97.5% branches
mutants, all and control        90% and 90%
RLS interval and turnaround      74 and 26 cycles at 12 taps
==============================  =====================================

Own checks of the release run
-----------------------------

Every check of ``make signoff`` passed on the rebuilt layout: four-state
reset, floorplan and utilization, weight-file distance, repeaters, scan
shift of all 22 chains on the routed netlist, routed equivalence, feed
points, hand-off views against sign-off, and current density.

Open items
----------

- Mutant survivors 1 and 109 are caught only by the RLS unit testbench, and
  99 rests on an argument (run 15).
- The kit's extra DRC rules ran once on the release layout (run 19); a
  release run of over 10,000 cells leaves them out. Density was not checked.
- The SRAMs are black boxes to DRC and LVS.
- Current density is checked with the typical corner's average currents at
  the technology LEF's limits, which hold at 105 C.
- The flow's extraction reads small nets 2 to 7% above sign-off's.
