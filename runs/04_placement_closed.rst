Placement within the period
===========================

The first placement missed by 0.445 ns on recovery paths of the core reset
and by 0.25 ns on the filter's weight read (see the first placement record).
Three causes were found and fixed in the placement script, on the same
floorplan, macros, pins, grid and fence boxes.

- Setup repair does not look at recovery checks, and it had rebuilt the
  reset net as chains of about twenty small buffers. After global placement
  the script now removes the placer's buffers on the core reset, the AXI
  reset and ``scan_en``, and builds a balanced tree by splitting the placed
  sinks along their wider side, fanout 8 or less, every sink at one depth.
  The synchronizer flops are not cloned.
- The read-select decode and the LMS step logic drive only fenced cells but
  were not in the fence, so the placer pushed them to the fence edge. Every
  combinational cell whose loads are all in a fence now joins it. The boxes
  keep their size and pack to 63%.
- Legalization moved one cell 346 µm, leaving a small gate driving 330 µm
  of wire (-0.209 ns). A second setup repair and detailed placement follow;
  the largest move is now 14 µm.

Same netlist (210,476 cells, current RTL), slow corner, ideal clocks:

=========================  ==========  =========
item                       before      after
=========================  ==========  =========
worst setup slack          +0.071 ns   +0.415 ns
TNS                        0           0
worst recovery slack       +0.461 ns   +2.673 ns
reset arrival              5.70 ns     3.57 ns
cell area                  3.65 mm²    3.77 mm²
utilization of the L       (n/a)       70.1%
place stage run time       1 min 39 s  2 min 03 s
=========================  ==========  =========

The worst path left is inside a filter lane accumulator::

    u_eq0.u_fir.acc_re[2][0] -> u_eq0.u_fir.acc_re[2][27]   slack 0.415

Early sign-off on the placed DEF gives SIGNOFF PARTIAL with lock, sdc (21
items), constrained (19) and exceptions (3) passing; placement is not
applicable on IHP, which needs no taps. The floorplan check passes (61.0% of
the L at the floorplan).

Not met, and not yet measured on a routed database: the weight-file
distance (DR-10). Placement puts the farthest fenced cells of each branch
about 940 µm apart, and a first estimate of weight flop to farthest lane
register is 639 and 816 µm against 500 µm. One fence per lane, about
240 µm square, would bound it and is the next change.

Hold, shift mode and anything after placement were not run here.
