# Stowage-EQ

Stowage-EQ is the dual-branch fast-retrain equalizer of a burst-protected
adaptive-modulation microwave backhaul modem. Each diversity branch has a
24-tap T/2-spaced complex FIR with a decision-directed LMS updater, slicing
QPSK to 2048-QAM. When the front end reports the active branch lost, an RLS
engine trains the standby branch on captured pilot blocks, copies its weights
into the standby's weight file and crossfades the output over to it. The block
is one flat level on IHP SG13G2 at 150 MHz with eight SRAM macros, configured
over AXI4-Lite at 75 MHz.

![Routed layout](runs/layout.png)

The whole sign-off run in both modes passes on the routed design
(`SIGNOFF PASS`, run 11), and again after `make signoff` rebuilt everything
from a clean checkout (run 12). The RTL is frozen (see RTL freeze).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, both modes | runs/11_whole_signoff.rst |
| setup, both modes, slow corner | 150 MHz (6.666 ns) | +0.323 ns, routed | runs/11_whole_signoff.rst |
| hold, both modes, fast corner | no negative slack | +0.131 ns, routed | runs/11_whole_signoff.rst |
| AXI clock | 75 MHz, divided, synchronous | met in the same run | runs/11_whole_signoff.rst |
| port budgets, exceptions | as the specification | sdc, constrained, exceptions pass | runs/11_whole_signoff.rst |
| port skew | 0.5 ns at ports | 0.324 ns (`clk`), 0.008 ns (`aclk`) | runs/11_whole_signoff.rst |
| static IR drop | 3% per rail | VDD 0.169%, VSS 0.153% at the assumed feed points | runs/11_whole_signoff.rst |
| DC current density | technology LEF limits | smallest margin 56% (Metal1 cell pin) | runs/11_whole_signoff.rst |
| power | none set | 253.3 mW, typical corner, workload run | runs/11_whole_signoff.rst |
| DRC, LVS | clean | 0 markers, 0 opens, 0 shorts | runs/11_whole_signoff.rst |
| router DRC | none | 0 markers | runs/10_layout_fixes.rst |
| RLS update interval | 220 cycles or fewer at 24 taps | 218 | bench workload |
| RLS turnaround | 28 cycles or fewer | 26 | bench workload |
| LMS loop | 15 cycles or fewer | 13 | equalizer unit testbench |
| retrain bit-exact to the model | every run | 11 of 11 runs | bench |
| coverage | 90% of lines and branches | 99.1% lines, 97.5% branches | runs/11_whole_signoff.rst |
| mutants | 85%, control 70% | 90% (27 of 30), control 95% (19 of 20) | runs/11_whole_signoff.rst |
| scan chains | at most 700 flops | 30 chains, at most 667; shift simulation of the routed netlist 30 of 30 | runs/10_layout_fixes.rst |
| utilization at the floorplan | 61% of the L | 61.0% | floorplan check |
| weight flop to lane registers | 500 µm, routed | 427 µm | runs/10_layout_fixes.rst |
| synthesized cells | about 105,000 planned | 210,476; planned size corrected to 210,000 | runs/01_first_count.rst |

Figures come from the runs named. The block is one level, so no
flat-timing script across a hierarchy is needed.

## RTL freeze

The RTL is frozen at commit `21442df` (the last change to `rtl/`), which
every run from run 4 on has used. Later RTL changes need a reason from a
report, a review or a failing test.

| figure | value |
|---|---|
| synthesized cells | 210,476 (19,449 registers) |
| cell and SRAM area at synthesis | 3,275,004 µm² |
| L-shaped core at 61% utilization | 5,369,281 µm² |
| core bounding box | 3,096.00 × 2,063.88 µm, 6,389,772 µm² |
| notch (upper right) | 1,238.40 × 824.04 µm, inner corner at (1,867.68, 1,251.18) |
| die bounding box | 3,116.16 × 2,086.56 µm, 6,502,055 µm² |

The core box is 1.5 times as wide as it is high, the notch takes 40% of
each side, and the die adds 10.08 µm on each side and 11.34 µm at top and
bottom. Sign-off's utilization figure (60.8%) counts the core bounding box
after scan, the clock trees and repair; our floorplan check counts the L.

## Build and test

The test command, run by CI:

    make test

It runs the model's unit tests, the unit testbenches, every run of the
top-level testbench and the four-state reset check. CI (`.ci/run`) then
runs the full-size flow through routing and GDS with the checks on each
stage, in about 37 minutes on 15 cores. Other targets:

| command | result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth` | synthesized netlist in `build/synth/` |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make place` | floorplan, macros, pins, grid and placement in `build/flow/` |
| `make gds` | scan, clock trees, routing and the merged GDS in `build/flow/` |
| `make check-floorplan` | the placed design held to the floorplan targets |
| `make check-distance` | every weight flop within 500 µm of its lane registers |
| `make scan`, `make check-scan` | scan stitching, shift simulation and chain check |
| `make early` | early sign-off on the placed design |
| `make ci-signoff` | sign-off's lock, design, bench, coverage and mutants |
| `make picture` | the routed layout picture in `runs/` |
| `make views`, `make check-views` | hand-off views (GDS, abstract LEF, netlist, Liberty and SPEF per corner, SDC) in `build/views/`, and their check |
| `make equiv-routed` | the routed netlist proved equal to the RTL |
| `make ci-routed` | sign-off's layout, slack and constraint checks on the routed design |
| `make check-distance-routed` | the weight-file distance on the routed design |
| `make power-sources`, `make check-power-sources` | the assumed chip feed points for the drop analysis, and a check that they match the layout |
| `make check-current-density` | supply current density against the technology LEF, from the sign-off run's current files |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and every own check |

`build/` should be a link to a folder outside the checkout (for example under
`/var/cache`), because databases are large.

## Tools

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator, Python 3 with
pytest, OpenROAD, and the `signoff` command, which is the project's sign-off.
Synthesis, placement and routing, simulation and equivalence checking run on
the team's tools, whose versions, commands and the steps they run are in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, unit testbenches, lint |
| `model/` | bit-exact reference model, case generator, unit tests |
| `tests/cases/` | generated bench stimulus and expected results |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |

## Status

Closed: specification, interface and review table; reference model and
eleven bench runs; full-size RTL passing every run bit for bit and the
four-state reset check; synthesis proved equal to the RTL; floorplan,
placement, scan, clock trees, routing and GDS; the whole sign-off run in both
modes (`SIGNOFF PASS`); own checks for utilization, weight-file distance,
scan shift, feed points, current density and hand-off views; RTL freeze.

Weaknesses and items not checked:

- The flow's own routed timing reads about 0.13 ns worse than sign-off's at
  the slow corner, and we have not found where the two extractions differ.
  The flow therefore repairs with a 0.2 ns setup margin.
- One mutant survivor (a constant bit of `u_rls.lane_mag_q`) has no test and
  no argument yet (run 11).
- DRC ran without the kit's extra rules and without density rules, and the
  SRAMs are black boxes to DRC and LVS.
- Current density uses the typical corner's average currents, without
  temperature derating, RMS or peak currents.
- The cell count is twice the first plan's, and the die is 6.5 mm².
