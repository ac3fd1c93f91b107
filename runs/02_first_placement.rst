First placement on the L-shaped floorplan
=========================================

The 207,927-cell netlist was placed on the designed floorplan: a
3090.24 x 2060.10 µm box less its north-east 40% x 40%, the six P banks as
three facing pairs in the west column, the capture pair above them, the
weight files and their lane registers fenced against the notch edges.

=============================  ===================================
item                           result
=============================  ===================================
cells and macros over the L    61.1% at the floorplan
after scan swap and repair     68.3%
lower band (DR-19)             1236 µm, P column 999.5 µm, fits
worst setup slack, slow        -0.445 ns (recovery)
worst setup slack on clk       -0.254 ns
TNS                            -14.15 ns
=============================  ===================================

Timing uses ideal clocks and placement parasitics. The worst paths are
recovery checks from the core reset synchronizer to about 19,000 flop reset
pins::

    u_core_reset.u_sync.q -> u_eq1.u_weights.g_tap[15].weight[32]/RESET_B
    ... rebuffer20456 (buf_1) 0.79 ns, rebuffer20473 (buf_1) 0.81 ns ...
    6.504 arrival, 6.059 required, -0.445 slack (VIOLATED)

Repair had buffered the reset net as chains of small buffers, twenty levels
deep with slews near 0.8 ns. The next run builds a placement-aware buffer
tree for both reset nets. The next clk path runs from ``u_eq0.fir_group``
into the filter's rounded-weight register, through the weight file's read
select at the fence edge.

Without fences the same netlist placed at -0.18 ns, but one weight flop then
lay 806 µm from its lane registers, against the 500 µm limit, so the fences
stay. Results moved by about 0.5 ns between otherwise equal runs, so
settings are compared over several placements.
