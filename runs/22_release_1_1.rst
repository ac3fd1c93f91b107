Run 22: release 1.1
===================

Release 1.1 of Stowage-EQ is built from commit ``6a83d8b``. We cloned the
repository at that commit into an empty folder beside the project's, linked
``build/`` to an empty folder, and ran:

::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the RTL of 1.1 and release 1.0's RTL, built release 1.0's
layout from the floorplan to the GDS, ran the metal-only ECO of
``eco/pilot_amp_limit.changes`` on it with its GDS and changed paths, ran
the whole sign-off with the release bars on the ECO layout, and then every
own check. It took 50 min 58 s with eight sign-off threads and exited 0.
``make test`` in the same clone passed (12 bench runs, unit testbenches,
four-state reset).

::

    PASS  frozen       9 of 9 items passed, 734 s
    PASS  equiv        6 of 6 items passed, 426 s
    PASS  gatesim      24 of 24 items passed, 914 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stowage_eq: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project folder, as in
run 20. It passed in run 21 on the same files.

=====================================  ==========================================
item rebuilt                           against run 21
=====================================  ==========================================
1.1 synthesized netlist                equal byte for byte
release 1.0's layout (``final.def``)   equal byte for byte, and to run 16's
ECO layout (``final.def``)             equal byte for byte
ECO GDS                                differs only in structure time stamps
sign-off figures                       ``record`` 19 of 19 within 2%
=====================================  ==========================================

The own checks passed as in run 21: four-state reset, floorplan,
weight-flop distance, repeaters, scan shift of the ECO netlist (22 of 22
chains), feed points, hand-off views and current density.

An earlier rebuild of commit ``46f3ab7`` gave the same verdict and the same
layout in 48 min 44 s. At that commit the AXI unit testbench still modelled
``PILOT_AMP`` as 12 raw bits, which a CI dry run found (below), so the
release was built again from the commit that mends it.

Release 1.0 from its own commit
-------------------------------

Beside the first rebuild, a clone at release 1.0's commit ``0080a92``
ran ``make gds`` with that commit's Makefile in 5 min 17 s. Its ``final.def`` equals
run 16's and the base of release 1.1 byte for byte. Its sign-off was not
repeated, since run 20 signed it off and the locked limits have gained the
die-area goal since.

Delivered
---------

=============================  =======================================================
item                           where
=============================  =======================================================
RTL 1.1                        ``rtl/``, 27 modules, ``TAPS = 12``
release 1.0's RTL              ``rtl/`` with ``release/1_0/``
ECO change list                ``eco/pilot_amp_limit.changes``
signed-off layout              ``build/eco_1_1/final.gds`` and ``final.def``
release 1.0's layout           ``build/flow/``, the ECO's base and ``frozen`` start
hand-off views                 ``make views``, from ``build/eco_1_1``
=============================  =======================================================

Not done
--------

- At ``46f3ab7`` the AXI unit testbench (``make unit``, which sign-off does
  not run) still modelled ``PILOT_AMP`` as 12 raw bits and failed on the
  1.1 RTL. Commit ``8bb73b3`` gives it the interface's rule, which fails on
  release 1.0's CSR (``read 0x00c gave 0x00000fff, expected 0x000007ff``)
  and passes on 1.1's. It changes no input of synthesis, layout or
  sign-off, and the rebuild above shows the same layout and figures.
- Power by operating state (run 17) and the kit's extra DRC rules (run 19)
  were not repeated on 1.1. The extra rules ran on release 1.0's GDS, whose
  base layers 1.1 keeps.
