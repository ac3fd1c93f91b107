Run 34: power by operating state at 6.0 ns
==========================================

Run 26's method (``make power-states``) ran on release 1.3's layout (run
33). The workload run is simulated at 6.0 ns on the RTL, whose crossfade
state marks the windows, and on the routed netlist, and the router's timer
reads each window's activity at the typical corner with the route's SPEF.
The windows hold the same cycles as in run 26, each 6.0 / 6.666 as long:

::

    window tracking: 80583000 to 96813000 (16.230 us)
    window retrain: 96813000 to 162159000 (65.346 us)
    window workload: 0 to 178386000 (178.386 us)

Results
-------

Power in mW, typical corner. Release 1.2's columns are run 26's, on run 25's
layout at 6.666 ns, and release 1.3's are at 6.0 ns:

=====================  ========  ========  ========  ========  ========  ========
unit                   tracking            retrain             workload
---------------------  ------------------  ------------------  ------------------
release                1.2       1.3       1.2       1.3       1.2       1.3
=====================  ========  ========  ========  ========  ========  ========
``u_eq0``              19.31     20.85     17.43     18.71     16.82     18.15
``u_eq1``              19.75     20.81     19.26     20.30     15.58     16.56
``u_rls.g_lane[0]``    0.00      0.00      20.18     22.44     13.60     15.13
``u_rls.g_lane[1]``    0.00      0.00      19.93     22.74     13.39     15.31
``u_rls.g_lane[2]``    0.00      0.00      19.43     21.41     13.14     14.47
``u_rls.u_vec``        0.30      0.30      5.22      5.83      3.89      4.34
``u_rls``, the rest    0.77      0.90      13.19     15.30     9.85      11.42
``u_capture``          0.32      0.42      0.37      0.50      0.35      0.47
``u_fade``             0.61      0.62      0.61      0.63      0.56      0.58
``u_axi``, ``u_csr``   0.46      0.52      0.46      0.52      0.46      0.52
clock tree             11.24     11.86     23.63     26.23     20.35     22.41
other                  0.34      0.36      0.35      0.36      0.35      0.36
total                  53.12     56.66     140.06    154.98    108.35    119.73
=====================  ========  ========  ========  ========  ========  ========

::

    tracking: 16.230 us, internal 30.91 mW, switching 25.71 mW
    retrain: 65.346 us, internal 89.54 mW, switching 65.40 mW
    workload: 178.386 us, internal 67.64 mW, switching 52.06 mW

Leakage is 0.033 mW in every window.

At the same energy a cycle, release 1.2's figures would read 59.0, 155.6
and 120.4 mW at 6.0 ns (times 6.666 / 6.0). Release 1.3 takes 56.7, 155.0
and 119.7 mW, within 4% of that in every window and under it in each. The
equalizers take about 0.6 to 1.1 mW less than their scaled figures while
tracking, and the lanes and the clock tree in a retrain as much as scaled
(22.44 against 22.42 mW for lane 0, 26.23 against 26.25 mW for the tree), so
the layout at 6.0 ns spends no visible energy on its repair. Tracking
draws 56.7 mW and a retrain of two blocks about 98 mW above it, for about
65 us (6.4 uJ over the window).

Sign-off's figure for the whole run is 140.1 mW against this 119.7 mW, the
same 20 mW of doubly counted clock-pin energy as in run 26, scaled by the
clock (pending row ``own:power:clock_pins``).

Not done
--------

- Both windows come from the one workload run, as in run 17.
- The routed run ends with the testbench's verdict BENCH FAIL, on the
  unknowns at ``scan_out`` that run 17 describes; the make target requires
  only the end of the test.
- Typical corner only, no glitch power, no peak or RMS current.
- Release 1.2's layout was not run at 6.0 ns by this method; its columns
  are at 6.666 ns.
