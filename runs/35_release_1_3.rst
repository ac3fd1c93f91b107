Run 35: release 1.3 from a clean checkout
=========================================

Release 1.3 of Stowage-EQ is built from commit ``fc03e61``. We cloned the
repository at that commit into an empty folder beside the project's,
linked ``build/`` to an empty folder, and ran ``make test`` and then:

::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the RTL against 6.0 ns, built the layout from the floorplan
to the GDS, ran the whole sign-off with the release bars and then every own
check, in 47 min with eight sign-off threads. ``make test`` passed (model
tests, unit testbenches, 12 bench runs, four-state reset).

::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stowage_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project folder; it passed
in run 33 on the same locked files. ``record`` compares the figures with
those that run 33 recorded.

=====================================  ==========================================
item rebuilt                           against run 33
=====================================  ==========================================
synthesized netlist                    equal byte for byte
layout (``final.def``)                 equal byte for byte
GDS                                    equal but for the dates in its headers
sign-off figures                       ``record`` 19 of 19 within 2%
=====================================  ==========================================

Every own check passed as in run 33: four-state reset, floorplan and frozen
outline, weight-flop distance, repeaters, scan shift (22 of 22 chains),
feed points, hand-off views and current density.

Releases 1.0 to 1.2 from their own commits
------------------------------------------

Beside run 32, clones at release 1.0's commit ``0080a92``, release 1.1's
``6a83d8b`` and release 1.2's ``2286e74`` ran ``make gds`` (and ``make
eco-gds`` at 1.1), in 4 min 12 s, 5 min 7 s and 3 min 57 s, each with its
own constraints at 6.666 ns:

=====================================  ==========================================
item                                   result
=====================================  ==========================================
1.0 layout, and 1.1's base layout      built, equal to each other byte for byte
                                       (``final.def``), as in run 27
1.1 ECO layout                         built
1.2 layout (``final.def``)             equal byte for byte to run 29's release
                                       build
=====================================  ==========================================

Release 1.0's and 1.1's earlier layouts were not kept, so those two were
compared with each other only. Their sign-off was not repeated here, since
runs 20, 22, 23 and 29 signed them off.
