# Stowage-EQ

Stowage-EQ is the dual-branch fast-retrain equalizer of a burst-protected
adaptive-modulation microwave backhaul modem. Each diversity branch has a
12-tap T/2-spaced complex FIR with a decision-directed LMS updater, slicing
QPSK to 2048-QAM. When the front end reports the active branch lost, an RLS
engine trains the standby branch on captured pilot blocks, copies its weights
into the standby's weight file and crossfades the output over to it. The block
is one flat level on IHP SG13G2 with eight SRAM macros, configured over
AXI4-Lite at half the core clock. It comes in two speed grades: 166.7 MHz
(6.0 ns, release 1.3) and the specification's 150 MHz (6.666 ns, release
1.2).

![Routed layout](runs/layout.png)

Release 1.3 is the current release, the 6.0 ns grade. It lays out release
1.2's RTL again against a 6.0 ns core clock (83.3 MHz AXI clock), in the
same outline with the same macro places, fences and pin edges, and with the
same function, registers and cycles at the ports. The whole sign-off run in
both modes passes on it (`SIGNOFF PASS`, runs 33 and 35) with its goals of a
period of at most 6.0 ns and at most 148 mW on the workload run (140.1 mW).
Release 1.2 stays the 150 MHz grade. The `signoff` command is the project's
sign-off, and only its `SIGNOFF PASS` counts as signed off. The release
rebuild from a clean checkout is run 35.

## Releases

| release | built from | how | layout | runs |
|---|---|---|---|---|
| 1.0 | commit `0080a92` | `make signoff` in a checkout of that commit | the flow's, in `build/flow/` | 16, 20, 27, 35 |
| 1.1 | commit `6a83d8b` | `make signoff` in a checkout of that commit: release 1.0's RTL is laid out as 1.0 in `build/flow/`, then the metal-only ECO writes `build/eco_1_1/` | `build/eco_1_1/` | 21, 22, 23, 27, 35 |
| 1.2, 150 MHz grade | commit `2286e74` | `make signoff`: `rtl/` is synthesized and laid out in `build/flow/` | `build/flow/` | 25, 28, 29, 35 |
| 1.3, 166.7 MHz grade | commit `fc03e61` | `make signoff`: `rtl/` is synthesized and laid out against 6.0 ns in `build/flow/` | `build/flow/` | 31 to 36 |

Sign-off and the own checks judge the folder in `FINAL_DIR`, which is the
flow's. The ECO stage (`tools/eco.mk`, `flow/eco*.tcl`) stays for later
metal-only changes of this layout.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, both modes, with the lock and both goals | runs/33_release_1_3.rst |
| core clock, specification | 150 MHz (6.666 ns), setup at the slow corner | +0.776 ns on release 1.3's layout; +0.287 ns on release 1.2 (run 29) | runs/33_release_1_3.rst |
| core clock, 1.3 grade | 166.7 MHz (6.0 ns, goal `period_ns` at most 6.0), setup at the slow corner | +0.110 ns, both modes | runs/33_release_1_3.rst |
| hold, both modes, fast corner | no negative slack | +0.102 ns | runs/33_release_1_3.rst |
| workload power, typical corner | at most 148 mW at 6.0 ns (release 1.3's goal) | 140.1 mW; release 1.2's layout reads 141.3 mW at 6.0 ns and 127.2 mW at 6.666 ns | runs/31_release_1_2_at_6_0.rst, runs/33_release_1_3.rst |
| AXI clock | half the core clock, divided, synchronous | 83.3 MHz (12.0 ns), met in the same run | runs/33_release_1_3.rst |
| port budgets, exceptions | as the specification, in ns | sdc, constrained, exceptions pass | runs/33_release_1_3.rst |
| port skew | 0.5 ns at ports | 0.360 ns (`clk`, the first flop of scan chain 4), 0.005 ns (`aclk`) | runs/33_release_1_3.rst |
| static IR drop | 3% per rail | VDD 0.153%, VSS 0.177% at the assumed feed points | runs/33_release_1_3.rst |
| DC current density | technology LEF limits | smallest margin 55.5% (Metal1 pin of a clock buffer) | runs/33_release_1_3.rst |
| DRC, LVS | clean | 0 markers, 0 opens, 0 shorts; the kit's extra rules 0 markers | runs/33_release_1_3.rst, runs/36_extra_drc.rst |
| router DRC | none | 0 markers | runs/33_release_1_3.rst |
| die area | at most 5,225,309 µm² | 5,225,309 µm² (2,792.64 × 1,871.10 µm), release 1.1's outline | runs/33_release_1_3.rst |
| equalizer length | 24 planned, 12 to 26 accepted | 12 taps, the accepted length nearest the planned size | runs/13_twelve_taps.rst |
| RLS update interval | `TAPS^2/3 + 28` | 74 at 12 taps (top bench, workload); 218 at 24 taps against 220 (RLS unit bench) | runs/33_release_1_3.rst |
| RLS turnaround | 28 cycles or fewer | 26 (top bench; RLS unit bench at 12, 24 and 26 taps) | runs/33_release_1_3.rst |
| LMS loop | 15 cycles or fewer | 13 | equalizer unit testbench |
| retrain bit-exact to the model | every run | 12 of 12 runs, RTL and routed netlist | runs/33_release_1_3.rst |
| `PILOT_AMP` at most 2047 | every write | run pilot_amp passes | runs/33_release_1_3.rst |
| coverage | 90% of lines and branches | 99.1% lines, 97.7% branches | runs/33_release_1_3.rst |
| mutants | 85%, control 70% | 90% (27 of 30), control 90% (18 of 20) | runs/33_release_1_3.rst |
| scan chains | at most 700 flops, every gate's test enable on `scan_en` | 22 chains, at most 665; shift simulation 22 of 22 | runs/33_release_1_3.rst |
| utilization | 61% of the L at the floorplan | 61.0% (release 1.0, which fixed the outline); 60.0% for release 1.3 | runs/33_release_1_3.rst |
| weight flop to lane registers | 500 µm, routed | 455.6 µm | runs/33_release_1_3.rst |
| synthesized cells | about 105,000 planned | 157,845 (release 1.3); planned size corrected to release 1.0's 162,564 | runs/13_twelve_taps.rst |

Figures come from the runs named. The block is one level, so no
flat-timing script across a hierarchy is needed.

## RTL freeze

The RTL was frozen at commit `44d4031`, which every run from run 13 to run
20 used. The 24-tap freeze of runs 4 to 12 is history (run 12). Release 1.1
limited `PILOT_AMP` (review item R-1) by a metal-only ECO. Release 1.2's
clock gates changed `rtl/` again for power, and its RTL froze at commit
`a892a2c` after the first routed pass (run 25). Release 1.3 keeps that RTL
unchanged (`make equiv-release` proves every unit equal to release 1.2's),
so its freeze is the same commit. The outline stays the one
fixed at the first freeze:

| figure | value |
|---|---|
| synthesized cells, release 1.0 | 162,564 (14,097 registers) |
| cell and SRAM area at the floorplan, release 1.0 | 2,625,046 µm² |
| synthesized cells, release 1.2 | 155,874 (14,102 registers, 131 clock gates) |
| cell and SRAM area at the floorplan, release 1.2 | 2,559,675 µm², 59.5% of the L |
| synthesized cells, release 1.3 (6.0 ns target) | 157,845 (14,102 registers, 131 clock gates) |
| cell and SRAM area at the floorplan, release 1.3 | 2,581,972 µm², 60.0% of the L |
| L-shaped core at 61% utilization | 4,303,220 µm² |
| core bounding box | 2,772.48 × 1,848.42 µm, 5,124,707 µm² |
| notch (upper right) | 1,108.80 × 740.88 µm, inner corner at (1,673.76, 1,118.88) |
| die bounding box | 2,792.64 × 1,871.10 µm, 5,225,309 µm² |
| die L | 4,403,821 µm² |

The core box is 1.5 times as wide as it is high, the notch takes 40% of
each side, and the die adds 10.08 µm on each side and 11.34 µm at top and
bottom. After routing the cells and SRAMs fill 69.1% of the L in release
1.2 and 69.9% in release 1.3 (69.7% in 1.0). Sign-off's utilization figures count the core bounding
box; our floorplan check counts the L.

## Build and test

The test command, run by CI:

    make test

It runs the model's unit tests, the unit testbenches, every run of the
top-level testbench and the four-state reset check. CI (`.ci/run`) then
runs the full-size flow through routing and GDS with the checks on each
stage, in about 29 minutes on 15 cores (dry run of `f2ce943` in a fresh
clone with an empty HOME, every step passing, with sign-off's lock not
applicable outside the project folder). Other targets:

| command | result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth` | synthesized netlist of `rtl/` in `build/synth/` |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make place` | floorplan, macros, pins, grid and placement of the synthesized netlist in `build/flow/` |
| `make gds` | scan, clock trees, routing and the merged GDS in `build/flow/` |
| `make clock-report` | each clock tree's sinks, buffers and gates, insertion delay and spread by gate depth, the subtree below each gate, the slack at every gate enable and the worst `clk`/`aclk` crossings, after the tree and routed |
| `make endpoint-table ENDPOINT_SIGNOFF=DIR` | failing setup endpoints of a sign-off run by unit and register group, with the cause of each group's worst path (run 31) |
| `make check-floorplan` | the placed design held to the floorplan targets |
| `make check-distance` | every weight flop within 500 µm of its lane registers |
| `make scan`, `make check-scan` | scan stitching, shift simulation and chain check |
| `make early` | early sign-off on the placed design |
| `make ci-signoff` | sign-off's lock, design, bench, coverage and mutants |
| `make picture` | the routed layout by unit and the global-route congestion, in `runs/` |
| `make cell-growth` | cells that layout added after synthesis, by class and stage |
| `make views`, `make check-views` | hand-off views (GDS, abstract LEF, netlist, Liberty and SPEF per corner, SDC per mode) in `build/views/`, and their check against the layout and the sign-off run in `VIEWS_SIGNOFF` |
| `make equiv-routed` | the routed netlist proved equal to the RTL (not an own check since sign-off's `equiv` judges it) |
| `make ci-routed` | sign-off's equivalence, layout, slack and constraint checks on the routed layout |
| `make check-distance-routed` | the weight-file distance on the routed design |
| `make check-repeaters` | no repeater or tie cell without a load, and no repeater on a constant, in the routed design |
| `make eco-timing`, `make eco-function`, `make eco-gds`, `make eco-paths` | an ECO on the routed database in `ECO_BASE` into `ECO_DIR` (the last two with `ECO_KIND` and `ECO_CHANGES` set), with `eco-equiv` and the changed paths (runs 18, 21) |
| `make mutant-proofs` | equivalence proofs of sign-off's mutant survivors (two stay undecided, run 15) |
| `make power-sources`, `make check-power-sources` | the assumed chip feed points for the drop analysis, and a check that they match the layout |
| `make check-current-density` | supply current density against the technology LEF, from the sign-off run's current files |
| `make flop-groups` | sign-off's power of each flop group (unit, register, clock) beside the share of workload cycles in which its clock runs and in which it loads, and a gate's saving (run 23) |
| `make equiv-release` | each top unit proved equal to the previous release's RTL of the unit (release 1.2, `2286e74`), with gates read as enables (runs 25, 32) |
| `make lockstep` | a release's RTL (`LOCKSTEP_REF`, default release 1.2, `2286e74`) and `rtl/` (or the commit in `LOCKSTEP_DUT`) side by side on the same pins, every output compared in every cycle, through every case and the random runs `LOCKSTEP_SEEDS` of `LOCKSTEP_CYCLES` cycles; `make lockstep-negative` repeats it with two one-bit RTL changes, each of which must be caught |
| `make power-states` | power by unit while tracking and during a retrain, from the routed netlist's workload run (runs 17, 26) |
| `make signoff` | rebuilds the layout from `rtl/`, runs the whole sign-off and every own check |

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
taps; synthesis and the routed netlist proved equal to the RTL; floorplan,
placement, spares, scan, clock trees, routing and GDS; releases 1.0
(runs 16, 20) and 1.1, a metal-only ECO (runs 21, 22); release 1.2, which
gates the clocks of registers that load rarely and takes the workload
power from 156.3 to 127.2 mW (runs 23 to 30); release 1.3, the 6.0 ns
grade from the same RTL (runs 31 to 36); own checks for the four-state
reset, utilization and the frozen outline, weight-file distance, repeaters,
scan shift, feed points, current density and hand-off views; integration
notes. The project's own open items are also listed in `signoff/pending`.

Weaknesses and items not checked:

- Release 1.3's setup margin is +0.110 ns (1.8% of 6.0 ns) against +0.287 ns
  (4.3%) in release 1.2. The routed repair's aim of 0.3 ns was not reached
  at 6.0 ns, and single runs of the routed stage moved the flow's figure by
  up to 0.2 ns (run 33).
- The `aclk` registers are clocked 1.44 ns before `clk`'s, so the AXI
  crossings carry hold cells and the `aclk` edge may lag the `clk` edge by
  only 0.22 ns at the pins (0.53 ns in release 1.2). A delay at the `aclk`
  pin that balanced them cost setup in the routed stage and was not kept
  (review item SG-2).
- The routed repair delays the clocks of about 680 late registers (useful
  skew); port registers and synchronizers are kept out of it, SRAM read
  registers are not (56 of 288), and each register's share was not tabled.
- The router warns of noise on the top of the core reset tree, in release
  1.2 as in 1.3 (review item SG-11); no run addressed it.
- Sign-off's power counts each clocked flop's clock-pin energy twice (7.17
  against the Liberty's 3.6 µW a flop at 166.7 MHz, run 31; 6.5 against
  3.23 µW at 150 MHz, run 23), so its figures read about 20% high. The power
  goal is judged on sign-off's figure as it stands.
- The workload run keeps a sample every 3 cycles, 55.6 MS/s at 6.0 ns, so
  its power is an upper bound for the 50 MS/s of the requirements.
- The RLS engine's pipeline units (lanes, control pipeline, bank output
  registers, gain, weight, reciprocal and row-sum units) hold other values
  than release 1.1 in idle cycles and are not proved equal to release 1.1's
  RTL; release 1.3 is proved equal to release 1.2 unit by unit. The
  lockstep bench (`make lockstep`) finds every output of releases 1.1 and 1.2
  equal in every cycle of the twelve cases and of random runs (2.2 million
  cycles by default, 16 million more at one million a seed), which is
  simulation, not proof.
- Mutant survivors 1 and 110 change no port under any legal input at 12
  taps, and 11 and 106 change only when a register loads or a gate opens
  without any effect at the ports (review table). Only the RLS unit
  testbench catches 1 and 110, and their proofs end undecided.
- The flow's extraction gives small nets 2 to 7% more capacitance than
  sign-off's, and we have not found why.
- DRC ran without density rules, and the SRAMs are black boxes to DRC and
  LVS. The kit's extra rules ran once on the release layout (run 36), not in
  every sign-off run.
- Current density uses the typical corner's average currents, without
  temperature derating, RMS or peak currents.
- Sign-off proves 42,067 of 44,061 RTL compare points by proof and leaves
  1,994 to 20,000 random cycles (run 33).
- The block holds 157,845 cells against the 105,000 first planned, because
  the RLS engine alone is larger than the plan's whole block.
