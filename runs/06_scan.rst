Scan stitching
==============

Every flop was swapped for its scan twin at placement. The scan stage then
stitches the chains by location on the placed database.

- Each flop's clock is traced back through the clock gates to its port:
  19,287 flops are on ``clk`` and 162 on ``aclk``.
- The ``clk`` flops are split into 29 compact regions of equal count, each
  walked in an even number of serpentine stripes, so that a chain ends near
  where it starts. Chain 29 holds the ``aclk`` flops.
- A link longer than 50 µm, or from a flop with under 0.6 ns of slack on Q,
  gets a small buffer at its source. Without it one 310 µm link cost a path
  0.87 ns.
- No chain ends on a synchronizer flop, and no chain mixes clocks.

=============================  ================================
item                           result
=============================  ================================
chains                         29 of 665 or 666 flops, one of 162
scan wire estimate             490,220 µm
cells added                    922 link buffers, 30 output buffers
worst setup slack after        +0.288 ns (+0.343 ns placed)
shift simulation               30 passed, 0 failed
floorplan and chain check      pass
=============================  ================================

The shift testbench runs the stitched netlist in shift mode (both clocks at
40 ns, ``scan_mode`` and ``scan_en`` high) for 800 cycles with a
pseudo-random stream on every ``scan_in``, and ``scripts/check_scan.py``
requires each ``scan_out`` to repeat its input delayed by exactly the
chain's length. With two links swapped in a copy of the netlist, chains 3
and 5 failed and the script exited 1.

The first chain check on the lane-fence placement failed on one link, where
repair had inserted an inverter pair; the check now passes through inverter
pairs and rejects an odd number of inversions.

Not yet done: hold on the shift paths (the functional constraints hold
``scan_en`` at 0, so the flow does not time Q to SCD for hold) and the shift
simulation after the clock tree. The simulation ran at zero delay.
