Lane fences for the weight-file distance
========================================

One fence of about 480 µm a branch put every weight flop inside one box,
but a box of side s only bounds two cells to 2s apart, and placement left
the farthest weight flop 639 µm (``u_eq0``) and 816 µm (``u_eq1``) from a
lane register it feeds, against 500 µm (DR-10).

Each branch now has four fences of 241.92 µm, one a lane, in a 2 x 2 block
at the inner notch corner with lane 0 at the corner, in the footprint of the
old fence. A lane fence holds the weight flops and clock gates of taps
``6l`` to ``6l+5``, the lane's filter and LMS registers, and their read
select and update logic. The script stops if twice a fence's side exceeds
the limit. Controls shared by the lanes stay outside.

``scripts/check_distance.py`` traces each weight flop's fan-out in the
netlist through gates to the first registers, and measures the Manhattan
distance between cell centres in the DEF. It also measures the 432 low
weight bits a branch that feed no filter register to the LMS step registers
that write them, which is stricter than DR-10 asks. It fails on the old
placement (exit 1) and on a DEF with one weight flop moved 600 µm.

Same netlist (210,476 cells), slow corner, ideal clocks:

==========================  ===========  ===========
item                        one fence    lane fences
==========================  ===========  ===========
worst distance, u_eq0       638.7 µm     414.4 µm
worst distance, u_eq1       816.1 µm     412.3 µm
worst setup slack           +0.415 ns    +0.343 ns
TNS                         0            0
utilization of the L        70.1%        70.3%
place stage run time        111 s        92 s
==========================  ===========  ===========

The worst path now runs from the LMS's shared step scale into a lane
fence::

    u_eq0.u_lms.prod_mu[2] -> u_eq0.u_lms.step_im[0][23]   slack 0.343

The distance is measured on the placed design only. DR-10 asks for the
routed database, where the clock tree and repair move cells a little.
