Run 9: first whole sign-off
===========================

We ran the whole sign-off (every check, both modes) on the routed design of
run 7, with 8 cores. It took 36 minutes and at most 13 GB.

Verdict: ``SIGNOFF FAIL``. DRC, LVS, routing, antenna, macros, grid,
placement, slack, electrical, corners, sdc, constrained, exceptions, bench,
coverage and mutants passed.

=========================  =======  ==============================================
check                      result   figure or cause
=========================  =======  ==============================================
drc                        pass     0 markers, 590 rules, kit's extra rules off
lvs                        pass     424,152 instances, 237,387 nets, 246 ports
routing                    pass     0 router markers, 10.87 m of wire, 1.80 M vias
slack                      pass     setup +0.434 ns, hold +0.128 ns (see below)
clocks                     open     port skew 0.575 ns against 0.5
rtl, equiv, structure      error    final netlist does not parse
crossings, gatesim         error    final netlist does not parse
power, ir                  error    final netlist does not parse
parasitics                 fail     5,852 nets without parasitics
record                     error    no recorded figures yet
=========================  =======  ==============================================

Cause
-----

The placement stage builds buffer trees for both resets and for
``scan_en``, and named each buffer and the net it drives alike
(``core_reset_tree_0``). A Verilog netlist can't hold a wire and a cell of
the same name, so every check that reads the final netlist stopped:

::

    ERROR: Cannot add cell `\axi_reset_tree_0' because a signal with the same
    name was already created

The same 5,852 names are the nets without parasitics. Their slack in this
run was therefore not judged from extracted wires, and the slack figures
above do not stand for the tree nets.

Fix
---

- Tree nets now carry a ``_net`` suffix, and every saved stage fails on an
  instance that shares a net's name. Loaded on run 7's database the check
  stops with "5852 instances share a net's name".
- The notch-edge pins stand one Metal2/Metal3 spacing (0.21 um) inside the
  edge, since the router counts the notch as an obstruction.
- Every scan chain ends on a flop that is neither a synchronizer stage nor
  behind a clock gate. Ten regions lie wholly inside gated weight files, and
  each takes the nearest free-running flop from a neighbour (26 to 775 um).

The layout was rebuilt from the floorplan with these changes (run 10).
