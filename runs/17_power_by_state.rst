Run 17: power by operating state
================================

Sign-off gives one power figure, the average over the testbench's workload
run. The integration notes need the power while tracking and during a
retrain, by unit, so we split that run into windows and computed the power
of each at the typical corner on the layout of run 14 just before its final
spare cells, which differs from the final one only in its spares.

Method
------

``make power-states`` (``tools/power.mk``) does the following:

- It simulates the workload run on the RTL with every signal dumped. The
  crossfade unit's state marks the windows: tracking is the IDLE stretch
  from the end of the ``TRAIN`` of branch 1 to the loss strobe, and retrain
  runs from the edge that takes the strobe to the return to IDLE after the
  crossfade.
- It simulates the same run on the routed netlist with the kit's cell and
  SRAM models and no timing, dumping every net of the top level.
- ``scripts/power_activity.py`` cuts the dump into one file for each window,
  each net named by the pin that drives it, since the router reads a dump by
  pin names.
- ``flow/power_states.tcl`` reads the routed netlist, the platform's
  standard-cell Liberty and the kit's SRAM views at 1.2 V and 25 C, the func
  constraints and the route stage's nominal SPEF. For each window it reads
  the dump and writes the report and the power of every instance.
- ``scripts/power_by_unit.py`` sums the instances by unit. Unnamed cells take
  the unit of most of their neighbours, as in the layout picture.

::

    window tracking: 89527713 to 107559243 (18.032 us)
    window retrain: 107559243 to 180158649 (72.599 us)
    window workload: 0 to 198186846 (198.187 us)
    178298 pins and ports take a signal of the dump, 1593 signal bits name no net

The 1,593 nets without a driver pin are the outputs of the tie cells, which
the timer treats as constant. The RTL run takes 2 minutes, the routed run 4
(a dump of 4.1 GB), the cut 19 and the router session 8.

Results
-------

Power in mW, typical corner:

=====================  ========  ========  ========
unit                   tracking  retrain   workload
=====================  ========  ========  ========
``u_eq0``              20.17     18.25     17.58
``u_eq1``              18.96     18.51     15.08
``u_rls.g_lane[0]``    0.00      22.03     15.05
``u_rls.g_lane[1]``    0.07      22.69     15.52
``u_rls.g_lane[2]``    0.00      21.14     14.47
``u_rls.u_vec``        0.05      11.33     8.42
``u_rls``, the rest    0.77      18.39     13.78
``u_capture``          0.47      0.53      0.50
``u_fade``             1.02      1.03      0.99
``u_axi``, ``u_csr``   1.18      1.18      1.18
clock tree             10.17     31.25     25.90
other                  0.14      0.14      0.14
total                  53.00     166.48    128.60
=====================  ========  ========  ========

::

    tracking: 18.032 us, internal 29.20 mW, switching 23.77 mW
    retrain: 72.599 us, internal 104.25 mW, switching 62.20 mW
    workload: 198.187 us, internal 79.10 mW, switching 49.47 mW

Leakage is 0.033 mW in every window. The SRAMs take 0.08 mW while tracking
and 12.6 mW in the retrain, and they are counted in the RLS lanes and in
``u_capture``.

Register activity alone
-----------------------

The first attempt followed the usual route from RTL. The RTL dump names the
registers' output nets, and the timer propagates their activity through the
logic. It annotated 14,239 pins and read far too high:

=====================  ========  ========  ========
unit                   tracking  retrain   workload
=====================  ========  ========  ========
``u_eq0``              126.77    116.70    105.59
``u_eq1``              115.20    115.25    80.66
RLS lanes, together    0.08      213.11    152.23
clock tree             10.82     31.47     26.35
total                  257.17    525.76    399.97
=====================  ========  ========  ========

The clock tree agrees with the simulated netlist within 6%, because the timer
follows each clock gate's enable. The logic does not. Propagation treats the
inputs of each gate as independent and adds their switching through every
XOR of the multipliers and adder trees, so the equalizers read six times
their simulated power. We therefore simulate the routed netlist, and the make
target keeps the RTL route as ``POWER_ACTIVITY=rtl`` for a quick look at the
clock tree only.

Comparison with sign-off
------------------------

Sign-off's power check on that layout, in a partial run, ran the same
workload on the same netlist,
and its instance list sums to 154.6 mW at the typical corner. By the same
units:

=====================  ========  ========  =====
unit                   this run  sign-off  ratio
=====================  ========  ========  =====
``u_eq0``              17.58     20.97     0.84
``u_eq1``              15.08     18.34     0.82
``u_rls.g_lane[0]``    15.05     17.56     0.86
``u_rls.g_lane[1]``    15.52     18.08     0.86
``u_rls.g_lane[2]``    14.47     17.10     0.85
``u_rls.u_vec``        8.42      11.90     0.71
``u_rls``, the rest    13.78     20.12     0.68
``u_capture``          0.50      0.73      0.68
``u_fade``             0.99      1.64      0.60
``u_axi``, ``u_csr``   1.18      2.32      0.51
clock tree             25.90     25.57     1.01
other                  0.14      0.29      0.48
total                  128.60    154.61    0.83
=====================  ========  ========  =====

By cell type, everything but the flops agrees within 0.4% (76.7 against
76.4 mW), and the switching power within 2% (49.5 against 48.7 mW). The
scan flops read 51.9 mW here against 78.2 mW, between 0.5 and 3.7 uW less on
each flop. A spare flop, whose pins are all constant except the clock, reads
3.23 uW here and 6.5 uW in sign-off, with the same clock activity (3.0e8
transitions a second) on its clock pin. The Liberty gives the flop's clock
pin internal power tables that depend on the state of its other pins, and
we expect the difference there, but we did not find which reading is right.
The integration notes therefore take sign-off's total as the bound and scale
the states by 1.2.

The 24-tap block reported 253.3 mW on its own workload run (run 11), and at
12 taps sign-off reads 154.6 mW. The clock network falls from 38.0 to
26.6 mW, the flops from 123.1 to 78.8 mW and the SRAMs from 17.5 to 5.7 mW
(figures of that layout; the final one reads 156.3 mW in run 16). The
equalizers have two lanes instead of four, the block 14,097 flops instead of
19,449, and a matrix pass reads 48 words a bank instead of 192.

Not done
--------

- The simulation has no delays, so glitch power is left out, as in
  sign-off.
- Both windows come from the one workload run. The retrain trains two blocks
  at a pilot period of 100 to 300 symbols, and its length and average power
  change with both.
- The testbench's verdict on the routed run is BENCH FAIL with 255 errors.
  They are exactly the unknowns on ``scan_out`` at edges 20 to 274, so all
  4,009 symbols and 21 responses matched. We did not trace where the
  unknowns come from. The make target requires only that the run reaches
  the end of the test.
- The flops' internal power differs from sign-off's by 26.3 mW, as above.
- Only the typical corner was computed, and no peak or RMS current.
