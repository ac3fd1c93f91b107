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

The design is **not signed off**. It has been synthesized, placed on its
L-shaped floorplan, scan-stitched, routed and streamed to GDS; the whole
sign-off run in both modes is the next work (see Status).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup, both modes, slow corner | 150 MHz (6.666 ns) | +0.434 ns, routed, sign-off's slack check | runs/08_routed_checks.rst |
| AXI clock | 75 MHz, divided, synchronous | placed slack +2.44 ns | runs/04_placement_closed.rst |
| port budgets, exceptions | as the specification | early sign-off: sdc, constrained, exceptions pass | runs/04_placement_closed.rst |
| RLS update interval | 220 cycles or fewer at 24 taps | 218 | bench workload |
| RLS turnaround | 28 cycles or fewer | 26 | bench workload |
| LMS loop | 15 cycles or fewer | 13 | equalizer unit testbench |
| retrain bit-exact to the model | every run | 11 of 11 runs | bench |
| scan chains | at most 700 flops | 30 chains, at most 666; shift simulation 30 of 30 | runs/06_scan.rst |
| utilization at the floorplan | 61% of the L | 61.0% | floorplan check |
| synthesized cells | about 105,000 planned | 210,476; planned size corrected to 210,000 | runs/01_first_count.rst |
| hold, both modes, fast corner | no negative slack | +0.128 ns, routed, sign-off's slack check | runs/08_routed_checks.rst |
| slew, capacitance, fanout, antennas, routing | sign-off | pass on the routed design | runs/08_routed_checks.rst |
| port skew | 0.5 ns at ports | 0.575 ns on two scan-out registers, listed open | runs/08_routed_checks.rst |
| router DRC | none | 46 markers at the notch-edge pins, listed open | runs/07_routed.rst |
| static IR drop | 3% per rail | not yet run | |
| weight flop to lane registers | 500 µm, routed | 414 µm on the routed DEF | runs/07_routed.rst |
| sign-off | SIGNOFF PASS | lock, design, bench, coverage, mutants (27 of 30) pass; the rest not yet run | runs/03_function_checks.rst |

Figures come from commit `ab85069` (the routed design) and the runs named.

## Build and test

The test command, run by CI:

    make test

It runs the model's unit tests, the unit testbenches, every run of the
top-level testbench and the four-state reset check. Other targets:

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
| `make signoff` | the whole sign-off run |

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

Closed:

- specification, interface and design review table (`doc/`)
- reference model with unit tests, and eleven generated bench runs
- full-size RTL at 24 taps, passing every bench run bit for bit and the
  four-state reset check
- sign-off's lock, design, bench, coverage and mutant checks
- constraints for both modes, synthesis, equivalence of the synthesized
  netlist to the RTL, placement on the designed floorplan within the period,
  early sign-off on the placed design, scan chains stitched by location
  with a shift simulation of every chain, clock trees, routing and GDS, and
  the weight-file distance on the routed design

Open:

- the whole sign-off run in both modes (DRC, LVS, equivalence of the routed
  netlist, power, IR drop) and the current density check
- 46 router markers where the notch-edge pins meet the notch
- port skew on two scan chain ends behind weight clock gates
- hold on the scan shift paths, and the shift simulation after the clock tree
- the hand-off views (abstract LEF, Liberty, SPEF), RTL freeze and coverage
  in CI from freeze on

The block is one level, so no flat-timing script across a hierarchy is
needed.
