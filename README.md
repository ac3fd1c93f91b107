# Stowage-EQ

Stowage-EQ is the dual-branch fast-retrain equalizer of a burst-protected
adaptive-modulation microwave backhaul modem. Each diversity branch has a
12-tap T/2-spaced complex FIR with a decision-directed LMS updater, slicing
QPSK to 2048-QAM. When the front end reports the active branch lost, an RLS
engine trains the standby branch on captured pilot blocks, copies its weights
into the standby's weight file and crossfades the output over to it. The block
is one flat level on IHP SG13G2 at 150 MHz with eight SRAM macros, configured
over AXI4-Lite at 75 MHz.

![Routed layout](runs/layout.png)

Release 1.1 is the current release. It holds `PILOT_AMP` at most 2047 and
changes release 1.0's routed layout with metal and vias only, on spare
cells. The whole sign-off run in both modes passes on it (`SIGNOFF PASS`,
30 checks with `frozen`, run 21). The `signoff` command is the project's
sign-off, and only its `SIGNOFF PASS` counts as signed off. The release
rebuild from a clean checkout is run 22, and release 1.0's is run 20.

## Releases

| release | built from | how | layout | runs |
|---|---|---|---|---|
| 1.0 | commit `0080a92` | `make signoff` in a checkout of that commit | the flow's, in `build/flow/` | 16, 20 |
| 1.1 | commit `6a83d8b` | `make signoff`: release 1.0's RTL (`rtl/` with `release/1_0/`) is synthesized and laid out exactly as 1.0 in `build/flow/`, then the metal-only ECO of `eco/pilot_amp_limit.changes` writes `build/eco_1_1/` | `build/eco_1_1/` | 21, 22 |

The RTL in `rtl/` is release 1.1's, and its synthesized netlist
(`build/synth/`) is the reference for sign-off's equivalence check. The
Makefile's RELEASES block names the base, the ECO and the folder that
sign-off and the own checks judge (`FINAL_DIR`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `frozen`, both modes | runs/21_release_1_1_eco.rst |
| metal-only change | base layers of release 1.0 | 0 cells added, removed, resized or moved; 21 spares, 47 nets rerouted | runs/21_release_1_1_eco.rst |
| setup, both modes, slow corner | 150 MHz (6.666 ns) | +0.294 ns, routed | runs/21_release_1_1_eco.rst |
| hold, both modes, fast corner | no negative slack | +0.103 ns, routed | runs/21_release_1_1_eco.rst |
| AXI clock | 75 MHz, divided, synchronous | met in the same run | runs/21_release_1_1_eco.rst |
| port budgets, exceptions | as the specification | sdc, constrained, exceptions pass | runs/21_release_1_1_eco.rst |
| port skew | 0.5 ns at ports | 0.114 ns (`clk`), 0.010 ns (`aclk`) | runs/21_release_1_1_eco.rst |
| static IR drop | 3% per rail | VDD 0.124%, VSS 0.099% at the assumed feed points | runs/21_release_1_1_eco.rst |
| DC current density | technology LEF limits | smallest margin 66.4% (Metal1 cell pin) | runs/21_release_1_1_eco.rst |
| power | none set | 156.3 mW, typical corner, workload run | runs/21_release_1_1_eco.rst |
| DRC, LVS | clean | 0 markers (extra rules on 1.0: run 19), 0 opens, 0 shorts | runs/21_release_1_1_eco.rst |
| router DRC | none | 0 markers | runs/21_release_1_1_eco.rst |
| die area | at most 5,225,309 µm² | 5,225,309 µm² (2,792.64 × 1,871.10 µm) | runs/21_release_1_1_eco.rst |
| equalizer length | 24 planned, 12 to 26 accepted | 12 taps, the accepted length nearest the planned size | runs/13_twelve_taps.rst |
| RLS update interval | `TAPS^2/3 + 28` | 74 at 12 taps (top bench, workload); 218 at 24 taps against 220 (RLS unit bench) | runs/15_mutants_12_taps.rst |
| RLS turnaround | 28 cycles or fewer | 26 (top bench; RLS unit bench at 12, 24 and 26 taps) | runs/15_mutants_12_taps.rst |
| LMS loop | 15 cycles or fewer | 13 | equalizer unit testbench |
| retrain bit-exact to the model | every run | 12 of 12 runs, RTL and both netlists | runs/21_release_1_1_eco.rst |
| `PILOT_AMP` at most 2047 | every write | run pilot_amp fails on release 1.0's RTL and routed netlist, passes on 1.1's | runs/21_release_1_1_eco.rst |
| coverage | 90% of lines and branches | 99.1% lines, 97.8% branches | runs/21_release_1_1_eco.rst |
| mutants | 85%, control 70% | 90% (27 of 30), control 90% (18 of 20) | runs/21_release_1_1_eco.rst |
| scan chains | at most 700 flops | 22 chains, at most 664; shift simulation of the ECO netlist 22 of 22 | runs/21_release_1_1_eco.rst |
| utilization | 61% of the L at the floorplan | 61.0%; 69.7% routed | runs/14_layout_review_fixes.rst |
| weight flop to lane registers | 500 µm, routed | 367 µm | runs/21_release_1_1_eco.rst |
| synthesized cells | about 105,000 planned | 162,564 (1.0), 162,595 (1.1); planned size corrected to the 1.0 count | runs/13_twelve_taps.rst |

Figures come from the runs named. The block is one level, so no
flat-timing script across a hierarchy is needed.

## RTL freeze

The RTL was frozen at commit `44d4031`, which every run from run 13 to run
20 used. The 24-tap freeze of runs 4 to 12 is history (run 12). The one
change since is release 1.1's limit on `PILOT_AMP` (review item R-1, found
after release 1.0), in `rtl/csr_block.sv` and `rtl/stowage_eq.sv`. Its
layout keeps release 1.0's cells, so the figures below still hold.

| figure | value |
|---|---|
| synthesized cells | 162,564 (14,097 registers) |
| cell and SRAM area at the floorplan | 2,625,046 µm² |
| L-shaped core at 61% utilization | 4,303,220 µm² |
| core bounding box | 2,772.48 × 1,848.42 µm, 5,124,707 µm² |
| notch (upper right) | 1,108.80 × 740.88 µm, inner corner at (1,673.76, 1,118.88) |
| die bounding box | 2,792.64 × 1,871.10 µm, 5,225,309 µm² |
| die L | 4,403,821 µm² |

The core box is 1.5 times as wide as it is high, the notch takes 40% of
each side, and the die adds 10.08 µm on each side and 11.34 µm at top and
bottom. After routing the cells and SRAMs fill 69.7% of the L. Sign-off's
utilization figures count the core bounding box; our floorplan check counts
the L.

## Build and test

The test command, run by CI:

    make test

It runs the model's unit tests, the unit testbenches, every run of the
top-level testbench and the four-state reset check. CI (`.ci/run`) then
runs the full-size flow through routing and GDS with the checks on each
stage, in about 27 minutes on 15 cores (dry run of `8bb73b3` in a fresh clone with an empty HOME). Other targets:

| command | result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth` | synthesized netlist of `rtl/` in `build/synth/`, the reference of release 1.1 |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make place` | floorplan, macros, pins, grid and placement of release 1.0's netlist (`build/synth_1_0/`) in `build/flow/` |
| `make gds` | scan, clock trees, routing and the merged GDS in `build/flow/`: release 1.0's layout |
| `make check-floorplan` | the placed design held to the floorplan targets |
| `make check-distance` | every weight flop within 500 µm of its lane registers |
| `make scan`, `make check-scan` | scan stitching, shift simulation and chain check |
| `make early` | early sign-off on the placed design |
| `make ci-signoff` | sign-off's lock, design, bench, coverage and mutants |
| `make picture` | the routed layout by unit and the global-route congestion, in `runs/` |
| `make cell-growth` | cells that layout added after synthesis, by class and stage |
| `make views`, `make check-views` | hand-off views (GDS, abstract LEF, netlist, Liberty and SPEF per corner, SDC per mode) in `build/views/`, and their check against the layout and the sign-off run in `VIEWS_SIGNOFF` |
| `make equiv-routed` | the routed netlist proved equal to the RTL (not an own check since sign-off's `equiv` judges it) |
| `make ci-routed` | sign-off's frozen, equivalence, layout, slack and constraint checks on the released layout |
| `make check-distance-routed` | the weight-file distance on the routed design |
| `make check-repeaters` | no repeater or tie cell without a load, and no repeater on a constant, in the routed design |
| `make eco-gds`, `make eco-paths` | release 1.1's metal-only ECO on release 1.0's layout in `build/eco_1_1/`, its GDS, and the changed paths beside 1.0's (run 21) |
| `make eco-timing`, `make eco-function` | ECO trials on the routed database in `ECO_BASE` into `ECO_DIR`, with `eco-equiv` (run 18) |
| `make bench-1-0`, `make gatesim-1-0` | the testbench on release 1.0's RTL and sign-off's gate-level runs on its routed netlist, where the pilot_amp and axi runs fail (run 21) |
| `make mutant-proofs` | equivalence proofs of sign-off's mutant survivors (two stay undecided, run 15) |
| `make power-sources`, `make check-power-sources` | the assumed chip feed points for the drop analysis, and a check that they match the layout |
| `make check-current-density` | supply current density against the technology LEF, from the sign-off run's current files |
| `make signoff` | rebuilds release 1.0's layout and the 1.1 ECO, runs the whole sign-off and every own check on the ECO layout |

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

Closed: specification, interface and review table at 12 taps; reference
model and twelve bench runs bit for bit; RLS unit bench at 12, 24 and 26
taps; RTL freeze at 12 taps; synthesis and the routed netlist proved equal
to the RTL; floorplan, placement, spares, scan, clock trees, routing and
GDS; release 1.0 (runs 16, 20); the `PILOT_AMP` defect found after it,
tested first and mended in release 1.1 by a metal-only ECO, with the whole
sign-off including `frozen` (run 21) and the release rebuild (run 22); own
checks for the four-state reset, utilization, weight-file distance,
repeaters, scan shift, feed points, current density and hand-off views;
integration notes. The project's own open items are also listed in
`signoff/pending`.

Weaknesses and items not checked:

- Mutant survivors 1 and 109 change no port under any legal input at 12
  taps (review table), so the top-level bench cannot catch them without
  looking inside the block, which sign-off forbids. Only the RLS unit
  testbench catches them, and their proofs end undecided. Survivor 99
  rests on the input rule of at most one sample in three cycles, which
  every bench run now asserts.
- Release 1.1 leaves bit 11's register of `PILOT_AMP` in the layout and
  in its scan chain, without functional loads, and an inverter pair on a
  constant behind it. The ECO stage's own proof with the team's
  equivalence checker ends inconclusive on that register; sign-off's
  `equiv` passes (run 21).
- The flow's extraction gives small nets 2 to 7% more capacitance than
  sign-off's, and we have not found why. The flow reads the worst path
  about 0.06 ns under sign-off, and the routed repair aims at +0.3 ns.
- DRC ran without density rules, and the SRAMs are black boxes to DRC and
  LVS. The kit's extra rules ran once (run 19).
- Current density uses the typical corner's average currents, without
  temperature derating, RMS or peak currents.
- Sign-off proves 12,148 of 14,156 registers equal to the RTL (run 21);
  the filter outputs rest on 64 random runs of 20,000 cycles.
- The block holds 162,564 cells against the 105,000 first planned, because
  the RLS engine alone is larger than the plan's whole block.
