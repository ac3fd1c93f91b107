Run 10: layout rebuilt with the fixes of run 9
===============================================

The layout was rebuilt from the floorplan with the three fixes of run 9
(tree net names, notch pin offset, chain ends), on the same synthesized
netlist (210,476 cells). The routed repair then got a setup margin, and
routing and GDS were run again from the clock tree database.

Chain ends
----------

Ten of the 29 ``clk`` regions lie wholly inside gated weight files, so no
flop in them may end a chain. Each takes the free-running flop nearest to
it from a neighbouring region:

::

    region 0 takes u_rls.copy_data\[108\]$_DFFE_PP0P_, 775 um away
    region 1 takes u_capture.block_done$_DFF_PP0_, 64 um away
    ...
    scan chains: 30, longest 667, shortest 162, core chains 663 to 667, bus chain 162

Sign-off's clock check then read a port skew of 0.323 ns against 0.5 (was
0.575), and its crossings check passed once the shift-mode entry, which
matched nothing because shift mode is not searched, was removed.

Setup margin on the routed design
---------------------------------

The hand-off timing model of the slow corner, written from a SPEF with the
slow corner's 12% more wire capacitance, had a ``clk`` minimum period of
6.747 ns, against 6.666. The flow's routed repair had aimed at zero slack
on the nominal extraction, and the extra capacitance costs the worst paths
(FIR products in ``u_eq1``) about 0.2 ns. The repair now aims at 0.2 ns.

==============================  =========  ==========
figure                          before     after
==============================  =========  ==========
flow WNS, nominal RC (ns)       +0.112     +0.217
flow hold, fast corner (ns)     +0.100     +0.100
views session WNS, slow (ns)    -0.081     +0.019
router markers                  0          0
==============================  =========  ==========

The repair resized 21 cells and swapped 5 pins. Sign-off's slack check on
the first routing of this run read setup +0.244 ns and hold +0.131 ns, so
the flow is the more pessimistic of the two by about 0.13 ns. We have not
found where the two extractions differ.

Checks on the first routing
---------------------------

These ran before the repair margin was added. The whole sign-off run (run
11) repeats them on the final routing.

- Router: 0 markers after detailed routing, the notch pins included.
- ``make check-distance-routed``: every weight flop within 427 um of its
  lane registers (limit 500).
- ``make check-scan`` on the routed netlist, clock trees and repair buffers
  included: 30 of 30 chains shift correctly, 19,449 flops on chains.
- ``make equiv-routed``: routed netlist equal to the synthesized one
  register by register, after the synthesized one is proved against the RTL.
- Sign-off on the first routing (``--only``): structure, equiv, rtl,
  gatesim, parasitics, slack and routing pass, 2,427 of 60,201 rtl compare
  points rest on random cycles.
- ``make check-views``: 27 of 27.

Global routing in the repair rounds leaves 226 to 353 tracks of overflow on
237 gcell edges, all with free tracks, and detailed routing ends clean.
