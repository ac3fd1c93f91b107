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

The whole sign-off run in both modes passes on the routed 12-tap design
(`SIGNOFF PASS`, run 16). The `signoff` command is the project's sign-off,
and only its `SIGNOFF PASS` counts as signed off. The figures below come
from commit `0080a92`, which holds the layout scripts and RTL of the release.
Release 1.0 was rebuilt from a clean checkout of that commit and signed off
with the release bars (`--release`), and its layout equals run 16's byte for
byte. The release note is [runs/20_release_1_0.rst](runs/20_release_1_0.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, both modes | runs/16_whole_signoff.rst |
| setup, both modes, slow corner | 150 MHz (6.666 ns) | +0.293 ns, routed | runs/16_whole_signoff.rst |
| hold, both modes, fast corner | no negative slack | +0.103 ns, routed | runs/16_whole_signoff.rst |
| AXI clock | 75 MHz, divided, synchronous | met in the same run | runs/16_whole_signoff.rst |
| port budgets, exceptions | as the specification | sdc, constrained, exceptions pass | runs/16_whole_signoff.rst |
| port skew | 0.5 ns at ports | 0.114 ns (`clk`), 0.010 ns (`aclk`) | runs/16_whole_signoff.rst |
| static IR drop | 3% per rail | VDD 0.124%, VSS 0.099% at the assumed feed points | runs/16_whole_signoff.rst |
| DC current density | technology LEF limits | smallest margin 66.4% (Metal1 cell pin) | runs/16_whole_signoff.rst |
| power | none set | 156.3 mW, typical corner, workload run | runs/16_whole_signoff.rst |
| DRC, LVS | clean | 0 markers (extra rules: run 19), 0 opens, 0 shorts | runs/16_whole_signoff.rst |
| router DRC | none | 0 markers | runs/14_layout_review_fixes.rst |
| equalizer length | 24 planned, 12 to 26 accepted | 12 taps, the accepted length nearest the planned size | runs/13_twelve_taps.rst |
| RLS update interval | `TAPS^2/3 + 28` | 74 at 12 taps (top bench, workload); 218 at 24 taps against 220 (RLS unit bench) | runs/15_mutants_12_taps.rst |
| RLS turnaround | 28 cycles or fewer | 26 (top bench; RLS unit bench at 12, 24 and 26 taps) | runs/15_mutants_12_taps.rst |
| LMS loop | 15 cycles or fewer | 13 | equalizer unit testbench |
| retrain bit-exact to the model | every run | 11 of 11 runs | runs/15_mutants_12_taps.rst |
| coverage | 90% of lines and branches | 99.1% lines, 97.5% branches | runs/16_whole_signoff.rst |
| mutants | 85%, control 70% | 90% (27 of 30), control 90% (18 of 20) | runs/16_whole_signoff.rst |
| scan chains | at most 700 flops | 22 chains, at most 664; shift simulation of the routed netlist 22 of 22 | runs/14_layout_review_fixes.rst |
| utilization | 61% of the L at the floorplan | 61.0%; 69.7% routed | runs/14_layout_review_fixes.rst |
| weight flop to lane registers | 500 µm, routed | 367 µm | runs/16_whole_signoff.rst |
| synthesized cells | about 105,000 planned | 162,564; planned size corrected to that count | runs/13_twelve_taps.rst |
| ECO stage | timing and metal-only changes | both tried on a copy of the layout, proved equivalent | runs/18_eco_trials.rst |

Figures come from the runs named. The block is one level, so no
flat-timing script across a hierarchy is needed.

## RTL freeze

The RTL is frozen at commit `44d4031` (the last change to `rtl/`), which
every run from run 13 on has used. The 24-tap freeze of runs 4 to 12 is
history (run 12). Later RTL changes need a reason from a report, a review
or a failing test.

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
stage, in about 23 minutes on 15 cores. Other targets:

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
| `make picture` | the routed layout by unit and the global-route congestion, in `runs/` |
| `make cell-growth` | cells that layout added after synthesis, by class and stage |
| `make views`, `make check-views` | hand-off views (GDS, abstract LEF, netlist, Liberty and SPEF per corner, SDC per mode) in `build/views/`, and their check against the layout and the sign-off run in `VIEWS_SIGNOFF` |
| `make equiv-routed` | the routed netlist proved equal to the RTL |
| `make ci-routed` | sign-off's layout, slack and constraint checks on the routed design |
| `make check-distance-routed` | the weight-file distance on the routed design |
| `make check-repeaters` | no repeater or tie cell without a load, and no repeater on a constant, in the routed design |
| `make eco-timing`, `make eco-function` | ECO stages on the routed database in `ECO_BASE`, with `eco-gds`, `eco-equiv` and `eco-base-layers` (run 18) |
| `make mutant-proofs` | equivalence proofs of sign-off's mutant survivors (two stay undecided, run 15) |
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

Closed: specification, interface and review table at 12 taps; reference
model and eleven bench runs bit for bit; RLS unit bench at 12, 24 and 26
taps; RTL freeze at 12 taps; synthesis and the routed netlist proved equal
to the RTL; floorplan, placement, spares, scan, clock trees, routing and
GDS; the whole sign-off run in both modes (`SIGNOFF PASS`, run 16); own
checks for the four-state reset, utilization, weight-file distance,
repeaters, scan shift, feed points, current density and hand-off views;
the ECO stage and its two trials (run 18); hand-off views and integration
notes; release 1.0 (run 20). The project's own open items are also listed in
`signoff/pending`.

Weaknesses and items not checked:

- Mutant survivors 1 and 109 are killed by the RLS unit testbench, which
  sign-off does not run, and their equivalence proofs end undecided.
  Survivor 99 rests on an argument that holds while samples come at most
  once in three cycles (run 15).
- The flow's extraction gives small nets 2 to 7% more capacitance than
  sign-off's, and we have not found why. The flow reads the worst path
  about 0.06 ns under sign-off, and the routed repair aims at +0.3 ns.
- DRC ran without density rules, and the SRAMs are black boxes to DRC and
  LVS. The kit's extra rules ran once (run 19).
- Current density uses the typical corner's average currents, without
  temperature derating, RMS or peak currents.
- Sign-off proves 12,150 of 14,157 registers equal to the RTL; the filter
  outputs rest on 64 random runs of 20,000 cycles.
- The block holds 162,564 cells against the 105,000 first planned, because
  the RLS engine alone is larger than the plan's whole block.
