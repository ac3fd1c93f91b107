Runs
====

Figures are at the slow corner (1.08 V, 125 C) with the functional
constraints, ideal clocks and placement parasitics unless a record says
otherwise. Routed figures use extracted parasitics, and hold is at the fast
corner.

===  ========================  =======  ==========  ========  =========  ==========  ===  ==========  ===========================
run  stage reached             netlist  WNS (ns)    TNS (ns)  hold (ns)  overflow    DRC  area (mm²)  record
===  ========================  =======  ==========  ========  =========  ==========  ===  ==========  ===========================
1    synthesis, 12 / 16 / 24   207,935  -0.59 est.  n/a       n/a        n/a         n/a  3.26        first count
2    placement                 207,927  -0.445      -14.15    n/a        n/a         n/a  3.65        first placement
3    function sign-off         RTL      n/a         n/a       n/a        n/a         n/a  n/a         function checks
4    placement                 210,476  +0.415      0         n/a        n/a         n/a  3.77        placement within the period
5    placement, lane fences    210,476  +0.343      0         n/a        n/a         n/a  3.77        lane fences
6    scan stitching            210,476  +0.288      0         n/a        n/a         n/a  3.78        scan stitching
7    detailed route, GDS       210,476  +0.179      0         +0.100     see record  46   n/a         first routed design
8    sign-off timing on run 7  210,476  +0.434      0         +0.128     n/a         46   n/a         routed checks
9    whole sign-off on run 7   210,476  +0.434      0         +0.128     n/a         0    3.89        first whole sign-off
10   layout rebuilt, GDS       210,476  +0.217      0         +0.100     see record  0    3.88        layout fixes
11   whole sign-off on run 10  210,476  +0.323      0         +0.131     n/a         0    3.88        whole sign-off
12   make signoff, clean       210,476  +0.323      0         +0.131     n/a         0    3.88        release rebuild
13   detailed route, 12 taps   162,564  +0.220      0         +0.104     n/a         0    3.06        the block at 12 taps
14   detailed route, GDS       162,564  +0.236      0         +0.101     see record  0    3.00        layout review fixes
15   function sign-off         RTL      n/a         n/a       n/a        n/a         n/a  n/a         mutants at 12 taps
16   whole sign-off on run 14  162,564  +0.293      0         +0.103     n/a         0    3.00        whole sign-off
17   power by unit and state   162,564  n/a         n/a       n/a        n/a         n/a  n/a         power by state
18   ECO trials on run 14      162,564  +0.242      0         +0.101     n/a         0    3.00        ECO trials
19   extra DRC rules, run 16   162,564  n/a         n/a       n/a        n/a         0    n/a         extra DRC rules
20   release 1.0, clean        162,564  +0.293      0         +0.103     n/a         0    3.00        release 1.0
21   release 1.1, metal ECO    162,595  +0.294      0         +0.103     n/a         0    3.00        release 1.1 ECO
22   release 1.1, clean        162,595  +0.294      0         +0.103     n/a         0    3.00        release 1.1
23   release 1.1 rebuilt       162,595  +0.294      0         +0.103     n/a         0    3.00        flop groups
24   power, engine gates only  n/a      +0.111      0         +0.117     n/a         0    n/a         engine gates trial
25   release 1.2, gated        155,874  +0.255      0         +0.103     n/a         0    2.97        release 1.2
26   power by state, 1.1, 1.2  155,874  n/a         n/a       n/a        n/a         n/a  n/a         power by state
27   1.2 candidate, clean      155,874  +0.255      0         +0.103     n/a         0    2.97        first release candidate
28   input buffers moved       155,874  +0.287      0         +0.103     n/a         0    2.99        input buffers
29   release 1.2, clean        155,874  +0.287      0         +0.103     n/a         0    2.99        release 1.2
30   extra DRC rules, run 28   155,874  n/a         n/a       n/a        n/a         n/a  n/a         extra DRC rules on 1.2
31   1.2 timed at 6.0 ns       155,874  -0.379      -136.43   +0.103     n/a         n/a  n/a         release 1.2 at 6.0 ns
32   flow at 6.0 ns            157,845  +0.151      0         +0.102     see record  0    n/a         layout at 6.0 ns
33   whole sign-off, 6.0 ns    157,845  +0.110      0         +0.102     n/a         0    3.01        release 1.3
34   power by state, 6.0 ns    157,845  n/a         n/a       n/a        n/a         n/a  n/a         power by state at 6.0 ns
35   release 1.3, clean        157,845  +0.110      0         +0.102     n/a         0    3.01        release 1.3 rebuilt
36   extra DRC rules, run 33   157,845  n/a         n/a       n/a        n/a         0    n/a         extra DRC rules on 1.3
37   1.2 area, trial layouts   148,859  +0.220      0         +0.109     n/a         0    n/a         release 1.2's area measured
38   1.4 RTL, unit synthesis   128,659  +0.001 est  n/a       n/a        n/a         n/a  n/a         release 1.4's RTL and proofs
39   release 1.4, clean        128,651  +0.270      0         +0.106     n/a         0    2.68        release 1.4 laid out
40   power by state, 1.4       128,651  n/a         n/a       n/a        n/a         n/a  n/a         power by state of 1.4
41   1.4 against 1.2, proofs   128,651  n/a         n/a       n/a        n/a         0    n/a         release 1.4's function against 1.2
42   1.5 against 1.4, proofs   127,783  n/a         n/a       n/a        n/a         n/a  n/a         release 1.5's memories and function
43   release 1.5, routed       127,783  +0.264      0         +0.111     n/a         0    2.54        release 1.5 laid out
44   1.6 repairs, tests        130,226  n/a         n/a       n/a        n/a         n/a  n/a         release 1.6's repairs and function
45   release 1.6, routed       130,226  +0.334      0         +0.096     n/a         0    2.58        release 1.6 laid out
46   1.7 forgetting, tests     131,153  n/a         n/a       n/a        n/a         n/a  n/a         release 1.7's forgetting and function
47   release 1.7, routed       131,153  +0.201      0         +0.106     n/a         0    2.60        release 1.7 laid out
48   1.8 weights, tests        132,127  n/a         n/a       n/a        n/a         n/a  n/a         release 1.8's training weights and function
49   release 1.8, routed       132,127  +0.278      0         +0.094     n/a         0    2.61        release 1.8 laid out
===  ========================  =======  ==========  ========  =========  ==========  ===  ==========  ===========================


The slack of run 1 is the synthesis tool's layout estimate. Areas are cells
and the 0.524 mm² of SRAM macros together, as the tools report them. Runs 9 and 11 give
sign-off's own figures, and run 9's slack is not judged on the 5,852 nets
that had no parasitics. Run 10's WNS is the flow's, at nominal RC. Runs 1
to 12 are at 24 taps, runs 13 on at 12 taps. Run 13's WNS is the flow's at
nominal RC with the kit's Liberty, and runs 14 and 18 give the flow's own
figures with sign-off's Liberty and wire scaling (run 14 explains the
change). Runs 16 and 20 to 22 give sign-off's figures. From run 21 the
netlist column gives the synthesized reference; in runs 21 to 23 the layout
is release 1.0's with a metal-only change. Run 24 gives the flow's figures
on a layout whose outline had shrunk with its netlist, and runs 25 and 27
to 29 sign-off's. From run 31 the clock is 6.0 ns and the figures are
sign-off's, but for run 32's flow figures in its record. Run 37 gives the
flow's figures of its last trial layout, at 6.666 ns again. Runs 39 and 40 are release 1.4 at 6.666 ns, with
sign-off's figures. Run 41's DRC column is the kit's extra rules on run 39's layout. Run 43 is release 1.5, run 45
release 1.6, run 47 release 1.7 and run 49 release 1.8, with sign-off's
figures. Run 48's study output is ``48_study.txt``.
