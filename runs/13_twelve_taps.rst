Run 13: the block at 12 taps, first count and first layout
===========================================================

The requirements plan 24 taps, accept 12 to 26 after trial synthesis, and
size the block at about 105,000 cells. Run 1 counted 162,067 cells at 12
taps, 182,326 at 16 and 207,935 at 24, and kept 24, which left the block at
twice the planned size while an accepted length 46,000 cells nearer went
unused (DR-21). The block is now built at ``TAPS = 12``: two equalizer
lanes of six taps, decision delay 3, an RLS pass of 48 cycles. No function
was cut and nothing was padded. Both equalizers, their weight files, the
RLS vector file, the three matrix lanes on six banks, the reciprocal, the
capture pair, handover and crossfade, ``u_axi`` and ``u_csr`` are all there.

Synthesis
---------

Synthesis of commit ``44d4031`` at the slow corner against the functional
constraints:

::

    Note: [FLOW-040] 162572 cells, 14097 of them registers, area 2624199.1;
    the clock of 6.67 ns is met with 0.07 ns to spare, by an estimate of the
    layout (wires, clock tree, buffers at the ports)

=========================  ============  ============
figure                     24 taps       12 taps
=========================  ============  ============
cells (size check)         210,476       162,564
logic cells                205,439       158,570
registers                  19,449        14,097
standard-cell area (um2)   2,750,928     2,100,970
SRAM area (um2)            524,076       524,076
=========================  ============  ============

The planned size is corrected to 162,564 cells. The RLS engine's three
matrix lanes and reciprocal do not depend on ``TAPS`` and hold most of it.

Scan ports
----------

Of the 14,097 flops, 162 are on ``aclk`` and 13,935 on ``clk``. Twenty
``clk`` chains would hold 697 flops each against the limit of 700, so we
take 21, and the ports are 22 bits wide with the ``aclk`` chain last. The
RTL's ``SCAN_CHAINS`` parameter sets the width, and the constraints and the
scan stage count the chains from the ports.

Outline
-------

The floorplan derives the L from the netlist at 61% utilization, a 3:2
bounding box less its north-east 40% by 40%:

=================================  ==========================
figure                             12 taps
=================================  ==========================
core bounding box                  2,772.48 x 1,848.42 um
core box area                      5,124,707 um2
notch inner corner (core)          x 1,673.76, y 1,118.88 um
L area                             4,303,220 um2
utilization of the L               61.0%
die                                2,792.64 x 1,871.10 um
die L area                         4,403,821 um2
=================================  ==========================

The P column is 999.52 um tall and fits the lower band of 1,107.54 um, so
the top pair stays in the lower band (DR-19). The lane fences of each branch
are two squares of 241.92 um in the inner corner, each holding about 1,700
cells at 61%.

First layout
------------

The flow ran from the floorplan to GDS on this netlist with the 24-tap
settings, except that lanes, taps and chains now come from the netlist, the
tie cells go one per load, unloaded repeaters are removed after each repair,
and 92 spare groups are placed (run 14 gives these changes).

==============================  ==========
figure                          run 13
==============================  ==========
placed WNS (ns)                 +0.353
clock tree WNS (ns)             +0.045
routed WNS, nominal RC (ns)     +0.220
routed hold, fast (ns)          +0.104
router markers                  0
routed area with macros (mm2)   3.058
utilization of the L            71.1%
==============================  ==========

The placed design passed the floorplan check and the weight-file distance
check (worst 410 um against 500). Its area grew from 61.0% to 71.1% of the
L, as at 24 taps, and run 14 treats that growth by class.

RTL freeze
----------

The RTL is frozen again, at commit ``44d4031`` and 12 taps, and the freeze
of run 12 at 24 taps (commit ``21442df``) is history. At this netlist the
block has 162,564 cells (14,097 registers), and 61% utilization of the L
gives a core bounding box of 2,772.48 by 1,848.42 um (5,124,707 um2) with
an L of 4,303,220 um2, and a die of 2,792.64 by 1,871.10 um (5,225,309 um2)
whose L is 4,403,821 um2. Runs 14 to 20 use this RTL.
