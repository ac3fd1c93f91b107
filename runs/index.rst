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
===  ========================  =======  ==========  ========  =========  ==========  ===  ==========  ===========================


The slack of run 1 is the synthesis tool's layout estimate. Areas are cells
and the 0.524 mm² of SRAM macros together, as the tools report them. Runs 9 and 11 give
sign-off's own figures, and run 9's slack is not judged on the 5,852 nets
that had no parasitics. Run 10's WNS is the flow's, at nominal RC.
