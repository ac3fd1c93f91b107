Run 16: whole sign-off at 12 taps
=================================

The whole sign-off run in both modes on the final layout of run 14, with
``--record``, from commit ``d496ba3`` plus the record itself:

::

    signoff run signoff/stowage_eq.toml -j 8 --record --out build/signoff/stowage_eq
    SIGNOFF PASS stowage_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 36 min 22 s on 8 cores with a peak of 13.7 GB. ``record`` wrote the
17 figures to ``runs/signoff.csv`` instead of comparing them.

Results
-------

==============================  ===========================  ===========================
figure                          24 taps (run 11)             12 taps (this run)
==============================  ===========================  ===========================
setup, func, slow (ns)          +0.323                       +0.293
hold, fast (ns)                 +0.131                       +0.103
recovery, slow (ns)             n/a                          +1.418
port skew ``clk``, slow (ns)    0.324                        0.114
port skew ``aclk``, slow (ns)   0.008                        0.010
clock slew, typical (ps)        72                           64
drop VDD, VSS                   0.169%, 0.153%               0.124%, 0.099%
power, typical, workload (mW)   253.3                        156.3
wire length (m)                 10.78                        7.59
timed endpoints                 98,151                       71,327
cells, buffers and ties aside   n/a                          158,570
DRC markers, LVS faults         0, 0                         0, 0
antenna nets                    0                            0
coverage, lines and branches    99.1%, 97.5%                 99.1%, 97.5%
mutants, all and control        27 of 30, 19 of 20           27 of 30, 18 of 20
``rls_update_cycles``           218                          74
``rls_turnaround_cycles``       26                           26
==============================  ===========================  ===========================

The worst setup path runs from the core reset synchronizer to
``u_csr.pilot_word[1][0]``, a register with a synchronous clear, and the
flow's own report read it at +0.236 ns, 0.057 ns under sign-off, as run 14
measured. The worst hold end is a scan input inside the weight file.

::

    setup/func/slow_1p08V_125C: 0.29294 ns, u_core_reset.u_sync.q$_DFF_P_/Q to u_csr.pilot_word[1][0]$_DFFE_PP0P_/D
    hold/func/fast_1p32V_m40C: 0.10309 ns, u_eq1.u_lms.step_re[0][21]$_DFF_PP0_/Q to u_eq1.u_weights.g_tap[1].weight[20]$_DFF_PP0_/SCD
    drop/VDD: 0.12358 % (at most 3), 1.48 mV at _233357_ (359.041, 1036.14)
    top/stowage_eq: compared 327954 instances, 180865 nets and 230 ports
    total: 156.3 mW on the run test=workload, mode func, corner typ_1p20V_25C

Notes that sign-off printed, and what they leave open:

- The kit's extra DRC rules were not run, nor density (run 19 runs the extra
  rules once), and both SRAMs are black boxes to DRC and LVS.
- Equivalence with the RTL is proved for all 69 outputs and 12,150 of
  14,157 registers. The other 2,007 compare points (filter outputs) rest on
  20,000 random cycles in each of 64 runs, with no difference.
- Mutant survivors 1, 16, 20, 99 and 109 are those of run 15. Sign-off's own
  proof gave up on them; 16 and 20 are proved equivalent by
  ``make mutant-proofs``, 1 and 109 are killed by the RLS unit testbench,
  which sign-off does not run, and 99 rests on an argument.
- Power comes from a run without cell delays, so glitch power is left out.

Own checks
----------

Run on the same layout and sign-off output (``IR_DIR`` of this run):

=========================  ======  ==================================================
check                      result  figure
=========================  ======  ==================================================
four-state reset           pass    reset_core and reset_axi, no unknown output
floorplan and utilization  pass    61.0% of the L, macros, pins, notch, scan flops
weight-file distance       pass    every weight flop within 367 um of its lane
                                   registers, routed (limit 500)
repeaters                  pass    no repeater or tie cell without a load, 1,409
                                   tie cells of one load each
scan shift, routed         pass    22 of 22 chains, 800 shift cycles
routed equivalence         pass    RTL to synthesized, synthesized to routed, both
                                   EQUIVALENT
feed points                pass    748 VDD and 695 VSS points match the layout
hand-off views             pass    every item; port timing of the Liberty views
                                   within 4 ps of sign-off's by port group
current density            pass    smallest margin 66.4% (Metal1 cell pin, VDD)
=========================  ======  ==================================================

The views check compares each port group's worst slack in the Liberty view
with sign-off's, at each corner, within 30 ps, and each handed-off SDC with
sign-off's constraints.
