Run 40: power by operating state of release 1.4
===============================================

Run 26's method (``make power-states``) ran on release 1.4's layout (run
39). The workload run is simulated at 6.666 ns on the RTL, whose crossfade
state marks the windows, and on the routed netlist, and the router's timer
reads each window's activity at the typical corner with the route's SPEF.
The windows hold the same cycles as in run 26:

::

    window tracking: 89527713 to 107559243 (18.032 us)
    window retrain: 107559243 to 180158649 (72.599 us)
    window workload: 0 to 198186846 (198.187 us)

Results
-------

Power in mW, typical corner, both releases at 6.666 ns. Release 1.2's
columns are run 26's, on run 25's layout:

=====================  ========  ========  ========  ========  ========  ========
unit                   tracking            retrain             workload
---------------------  ------------------  ------------------  ------------------
release                1.2       1.4       1.2       1.4       1.2       1.4
=====================  ========  ========  ========  ========  ========  ========
``u_eq0``              19.31     18.99     17.43     17.15     16.82     16.57
``u_eq1``              19.75     18.81     19.26     18.31     15.58     14.99
``u_rls.g_lane[0]``    0.00      0.00      20.18     18.48     13.60     12.34
``u_rls.g_lane[1]``    0.00      0.00      19.93     18.98     13.39     12.68
``u_rls.g_lane[2]``    0.00      0.00      19.43     18.35     13.14     12.32
``u_rls.u_vec``        0.30      0.44      5.22      3.12      3.89      2.39
``u_rls``, the rest    0.77      0.79      13.19     10.25     9.85      7.69
``u_capture``          0.32      0.34      0.37      0.40      0.35      0.37
``u_fade``             0.61      0.61      0.61      0.58      0.56      0.55
``u_axi``, ``u_csr``   0.46      0.46      0.46      0.47      0.46      0.47
clock tree             11.24     10.32     23.63     19.32     20.35     16.92
other                  0.34      0.43      0.35      0.43      0.35      0.43
total                  53.12     51.20     140.06    125.84    108.35    97.72
=====================  ========  ========  ========  ========  ========  ========

::

    tracking: 18.032 us, internal 27.79 mW, switching 23.37 mW
    retrain: 72.599 us, internal 72.18 mW, switching 53.63 mW

Leakage is 0.029 mW in every window.

A retrain takes 10% less than in release 1.2. The lanes lose 5 to 8%
although their products now settle in one cycle, since the partial-product
and split-sum registers are gone. The vector file and the rest of the engine
lose a third, with fewer control flops and ``pi`` no longer turning on every
read, and the clock tree 18%, with 1,233 fewer flops. Tracking falls by 4%,
mostly in the clock tree and in ``u_eq1``, whose RTL did not change, so
the difference there comes from the new placement and was not traced
further. The ``other`` row grows by 0.1 mW with the reset trees' extra
buffers (review item SG-11).

Sign-off's figure for the whole run is 113.8 mW against this 97.7 mW, for
the reason given in run 23: it counts each clocked flop's clock-pin energy
twice. Glitch power is left out by both, since the activity comes from a
simulation without cell delays. The workload run and these windows were
not repeated at 6.0 ns.
