First routed design
===================

The stitched placement was taken through clock trees, routing and GDS on
the same netlist (210,476 synthesized cells).

- Clock trees for ``clk`` and ``aclk`` keep the library's fanout of 8.
  Without a buffer distance the tree is 11 to 16 levels deep and 2.0 to
  2.9 ns long; a distance of 160 µm gave 43 levels and 4.7 ns, and bounding
  the skew made setup worse. The SRAM clock branch is built 0.3 ns early,
  which moved read slack into the bank registers from 0.32 to 0.53 ns up to
  0.56 to 0.89 ns on an earlier placement.
- The constraints are sourced again once the tree is built, so that port
  budgets count from the mean clock arrival. Reports read before that had
  shown -1.6 ns at global route.
- Setup and hold are repaired at the slow and fast corners after the tree,
  again on global routes, and once more on extracted wires after detailed
  routing.
- Global route uses adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
  above. Antenna repair leaves no violation, and fill cells go in without
  decap cells before detailed routing.

=============================  =========  =======  =========  ========
stage                          WNS (ns)   TNS      hold (ns)  run time
=============================  =========  =======  =========  ========
placement, stitched (ideal)    +0.288     0        n/a        2 min
clock tree and repair          +0.092     0        +0.057     1.5 min
global route and repair        +0.143     0        +0.080     1 min
detailed route, extracted      +0.179     0        +0.100     1 min
=============================  =========  =======  =========  ========

Hold is at the fast corner. The whole chain from floorplan to GDS takes
about six minutes on eight threads. The figures of the tree and global
route rows are from the same scripts on the previous placement.

The router's checker leaves 46 markers, all where a pin on a notch edge
meets the notch of the L::

    [WARNING DRT-9950] 46 violations lie between ports or fixed metal and a
    notch of the die, which counts as an obstruction (first: clk).

They are listed as open. The pins stage will offset the notch pins from the
notch outline in the next run.

The weight-file distance on the routed DEF is 414 µm (``u_eq0``) and
409 µm (``u_eq1``) at worst, within 500 µm.

Global routing still reports edges over their adjusted capacity (272
tracks after the last incremental pass), all with free physical tracks;
detailed routing completed without a routing marker elsewhere.

Not run yet: the whole sign-off in both modes (DRC and LVS on the GDS,
equivalence of the routed netlist, IR drop, power), and the shift
simulation after the tree.
