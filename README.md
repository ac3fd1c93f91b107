# Stowage-EQ

Stowage-EQ is the dual-branch fast-retrain equalizer of a burst-protected
adaptive-modulation microwave backhaul modem. Each diversity branch has a
12-tap T/2-spaced complex FIR with a decision-directed LMS updater, slicing
QPSK to 2048-QAM. When the front end reports the active branch lost, an RLS
engine trains the standby branch on captured pilot blocks, copies its weights
into the standby's weight file and crossfades the output over to it. The block
is one flat level on IHP SG13G2 with eight SRAM macros, configured over
AXI4-Lite at half the core clock.

![Routed layout](runs/layout.png)

Release 1.5 is the current release: a derivative of the 150 MHz grade for a
product that stays at 12 taps. Its six P banks are the kit's 1P 64x64
macros, which hold the 48 words a bank uses at 12 taps, in place of the
256x48 macros of the specification's memory plan. That departs from the
requirements' memory plan (the P matrix in six 256x48 banks) and needs the
customer's acceptance; release 1.4 stays the release on 256x48 banks and
rebuilds from its commit. The bank wrapper picks its macro by the depth that
`TAPS` needs, so the block still builds with 256x48 banks from 14 taps on.
Function, ports, cycles, constraints, clocks, modes and locked limits are
release 1.4's. Every unit outside the banks is proved equal to release
1.4's, and the banks rest on lockstep benches against release 1.4 (run 42).
The SRAMs shrink from 524,076 to 401,912 µm², and the outline, drawn by the
first outline's rule, from 4,491,342 to 4,240,325 µm² of die (-5.6%). The
whole sign-off run in both modes passes (`SIGNOFF PASS`, run 43), also with
`--release` from a fresh clone of commit `ec9c1da`, with its goals of a
period of at most 6.666 ns, at most 133 mW on the workload run (114.5 mW)
and a die of at most 4,240,326 µm². The `signoff` command is the
project's sign-off, and only its `SIGNOFF PASS` counts as signed off.

The other grades: release 1.4 is the compact 150 MHz derivative on 256x48
banks, release 1.3 the 166.7 MHz grade (6.0 ns) and release 1.2 the 150 MHz
grade in the large outline.

## Releases

| release | built from | how | layout | runs |
|---|---|---|---|---|
| 1.0 | commit `0080a92` | `make signoff` in a checkout of that commit | the flow's, in `build/flow/` | 16, 20, 27, 35 |
| 1.1 | commit `6a83d8b` | `make signoff` in a checkout of that commit: release 1.0's RTL is laid out as 1.0 in `build/flow/`, then the metal-only ECO writes `build/eco_1_1/` | `build/eco_1_1/` | 21, 22, 23, 27, 35 |
| 1.2, 150 MHz grade | commit `2286e74` | `make signoff`: `rtl/` is synthesized and laid out in `build/flow/` | `build/flow/` | 25, 28, 29, 35 |
| 1.3, 166.7 MHz grade | commit `fc03e61` | `make signoff`: `rtl/` is synthesized and laid out against 6.0 ns in `build/flow/` | `build/flow/` | 31 to 36 |
| 1.4, compact 150 MHz | commit `563a898` | `make signoff`: `rtl/` is synthesized and laid out at 6.666 ns in its own outline in `build/flow/` | `build/flow/` | 37 to 41 |
| 1.5, 12-tap derivative on 64x64 banks | commit `ec9c1da` | `make signoff`: `rtl/` is synthesized and laid out at 6.666 ns in its own outline in `build/flow/` | `build/flow/` | 42, 43 |

Sign-off and the own checks judge the folder in `FINAL_DIR`, which is the
flow's. The ECO stage (`tools/eco.mk`, `flow/eco*.tcl`) stays for later
metal-only changes of this layout.

## Targets and results

Release 1.5's figures, from its whole sign-off run (run 43), unless another
run is named:

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, both modes, with the lock and every goal; `--release` from a fresh clone of `ec9c1da`, record 19 of 19 | runs/43_release_1_5.rst |
| core clock | 150 MHz (6.666 ns, goal `period_ns` at most 6.666), setup at the slow corner | +0.264 ns, both modes | runs/43_release_1_5.rst |
| hold, both modes, fast corner | no negative slack | +0.111 ns | runs/43_release_1_5.rst |
| workload power, typical corner | at most 133 mW (goal `power_mw`) | 114.5 mW; release 1.4 113.8 mW | runs/43_release_1_5.rst |
| die area | at most 4,240,326 µm² (goal `die_area_um2`, the rule's die for the measured area; at most 4,300,000) | 4,240,325 µm² (2,515.20 × 1,685.88 µm), release 1.4 4,491,342 µm² | runs/43_release_1_5.rst |
| SRAM area | six P banks and two capture buffers | 401,912 µm² (six 64x64 and two 256x32), release 1.4 524,076 µm² | runs/42_function_1_5.rst |
| standard-cell area | not above release 1.4's | at the floorplan 1,726,579 µm² (release 1.4: 1,730,615), routed 2,137,202 µm² (2,158,220) | runs/43_release_1_5.rst |
| same function as release 1.4 | every port in every cycle | every unit outside the P banks proved equal (`make equiv-release`, the engine at 12 and 24 taps with the banks boxed); lockstep with release 1.4 at 12 taps (every case, 20 million random cycles) and 13 taps (every case, 10 million); bank lockstep 80 million cycles | runs/42_function_1_5.rst |
| same function as release 1.2 (release 1.4) | every port in every cycle | lane, gain, weight unit and reciprocal proved equal on cut copies, rounding shift proved; engine control held by lockstep benches (480 million engine cycles, top-level at 12, 24 and 26 taps) | runs/38_area_rtl.rst, runs/41_function_1_4.rst |
| AXI clock | half the core clock, divided, synchronous | 75 MHz (13.332 ns); the `aclk` edge may lead by 0.51 ns and lag by 1.00 ns at the pins (release 1.4: 0.50 and 0.85) | runs/43_release_1_5.rst |
| port budgets, exceptions | as the specification, in ns | sdc, constrained, exceptions pass | runs/43_release_1_5.rst |
| port skew | 0.5 ns at ports | 0.124 ns (`clk`), 0.005 ns (`aclk`) | runs/43_release_1_5.rst |
| static IR drop | 3% per rail | VDD 0.130%, VSS 0.124% at the assumed feed points | runs/43_release_1_5.rst |
| DC current density | technology LEF limits | smallest margin 75.9% (Metal1 pin of a clock buffer) | runs/43_release_1_5.rst |
| DRC, LVS | clean | 0 markers, 0 opens, 0 shorts; the kit's extra rules 0 markers (862 rules) | runs/43_release_1_5.rst |
| router DRC | none | 0 markers | runs/43_release_1_5.rst |
| router noise on reset and clock trees | no warning (review item SG-11) | none | runs/43_release_1_5.rst |
| equalizer length | 24 planned, 12 to 26 accepted | 12 taps; the bank wrapper builds 12 and 13 taps on 64x64 macros and 14 to 27 on 256x48 | runs/13_twelve_taps.rst, runs/42_function_1_5.rst |
| RLS update interval | `TAPS^2/3 + 28` | 74 at 12 taps (top bench, workload); RLS unit bench 74, 83, 218 and 252 at 12, 13, 24 and 26 taps | runs/43_release_1_5.rst, runs/42_function_1_5.rst |
| RLS turnaround | 28 cycles or fewer | 26 (top bench; RLS unit bench at 12, 13, 24 and 26 taps) | runs/43_release_1_5.rst |
| LMS loop | 15 cycles or fewer | 13 | equalizer unit testbench |
| retrain bit-exact to the model | every run | 12 of 12 runs, RTL and routed netlist | runs/43_release_1_5.rst |
| `PILOT_AMP` at most 2047 | every write | run pilot_amp passes | runs/43_release_1_5.rst |
| coverage | 90% of lines and branches | 99.3% lines, 98.0% branches | runs/43_release_1_5.rst |
| mutants | 85%, control 70% | 93.3%, control 95.0% | runs/43_release_1_5.rst |
| scan chains | at most 700 flops, every gate's test enable on `scan_en` | 22 chains, at most 605; shift simulation 22 of 22 | runs/43_release_1_5.rst |
| utilization | 61% of the L at the floorplan | 61.1% in release 1.5's own outline | runs/43_release_1_5.rst |
| weight flop to lane registers | 500 µm, routed | 455.2 µm | runs/43_release_1_5.rst |
| synthesized cells | about 105,000 planned | 127,783 (release 1.5); 128,651 in release 1.4 | runs/42_function_1_5.rst |

Figures come from the runs named. The block is one level, so no
flat-timing script across a hierarchy is needed.

## RTL freeze

The RTL was frozen at commit `44d4031`, which every run from run 13 to run
20 used. The 24-tap freeze of runs 4 to 12 is history (run 12). Release 1.1
limited `PILOT_AMP` (review item R-1) by a metal-only ECO. Release 1.2's
clock gates changed `rtl/` again for power, and its RTL froze at commit
`a892a2c` after the first routed pass (run 25). Release 1.3 keeps that RTL
unchanged. Release 1.4 changes the RLS engine for area, and its RTL froze
at commit `385b474` after the first routed pass (run 39). Release 1.5
changes the P bank wrapper and the engine's valid pipeline, and its RTL
froze at commit `a6da927`, which every layout pass of run 43 used. Releases
1.0 to 1.3 keep the outline fixed at the first freeze, and releases 1.4 and
1.5 have their own, drawn by the same rule:

| figure | releases 1.0 to 1.3 | release 1.4 | release 1.5 |
|---|---|---|---|
| synthesized cells | 162,564 (1.0), 155,874 (1.2), 157,845 (1.3) | 128,651 (12,869 registers, 131 clock gates) | 127,783 (12,865 registers, 131 clock gates) |
| cell and SRAM area at the floorplan | 2,625,046 µm² (1.0), 2,559,675 µm² (1.2) | 2,254,691 µm² | 2,128,491 µm² |
| L-shaped core at 61% utilization | 4,303,220 µm² | 3,695,321 µm² | 3,485,854 µm² |
| core bounding box | 2,772.48 × 1,848.42 µm | 2,568.48 × 1,712.34 µm | 2,495.04 × 1,663.20 µm |
| notch (upper right), die | 1,108.80 × 740.88 µm, inner corner at (1,683.84, 1,130.22) | 1,027.20 × 684.18 µm, inner corner at (1,561.44, 1,050.84) | 997.92 × 665.28 µm, inner corner at (1,517.28, 1,020.60) |
| die bounding box | 2,792.64 × 1,871.10 µm, 5,225,309 µm² | 2,588.64 × 1,735.02 µm, 4,491,342 µm² | 2,515.20 × 1,685.88 µm, 4,240,325 µm² |
| cells and SRAMs routed, share of the L | 69.7% (1.0), 69.4% (1.2), 69.9% (1.3) | 72.6% | 72.8% |

The core box is 1.5 times as wide as it is high, the notch takes 40% of
each side, and the die adds 10.08 µm on each side and 11.34 µm at top and
bottom. Sign-off's utilization figures count the core bounding box; our
floorplan check counts the L, and takes each release's outline from its own
commit.

## Build and test

The test command, run by CI:

    make test

It runs the model's unit tests, the unit testbenches, every run of the
top-level testbench and the four-state reset check. CI (`.ci/run`) then
checks at its start that every tool it calls is present
(`tools/required.txt`), checks the range claims, the reciprocal's
invariants and the cut proofs, and runs the full-size flow through routing
and GDS with the checks on each stage, in about 37 minutes on 15 cores (dry
run of `ec9c1da` in a fresh clone with an empty HOME, every step passing,
with sign-off's lock not applicable outside the project folder, run 43).
Other
targets:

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
| `make equiv-release` | each top unit proved equal to the previous release's RTL of the unit (`PREVIOUS_RELEASE`, default release 1.4, `563a898`; release 1.2 is `2286e74`), with gates read as enables and the P banks compared at their pins, at the units' own tap count and at 12 taps (runs 25, 32); `make equiv-release-negative` changes one bit of the engine's own logic, and each engine proof must then fail |
| `make lockstep` | a release's RTL (`LOCKSTEP_REF`, default release 1.4, `563a898`; release 1.2 is `2286e74`) and `rtl/` (or the commit in `LOCKSTEP_DUT`) side by side on the same pins, every output compared in every cycle, through every case and the random runs `LOCKSTEP_SEEDS` of `LOCKSTEP_CYCLES` cycles, both built at `LOCKSTEP_TAPS` (12); `make lockstep-negative` repeats it with two one-bit RTL changes, and two more in the split-row sums where the tap count is not a multiple of three, each of which must be caught; `make lockstep-taps` is a short run at 24 and 26 taps |
| `make unit-lockstep-long`, `make unit-lockstep-negative` | release 1.2's lane, weight unit, gain, reciprocal and rounding shift (from `tests/release_1_2/`, or the commit in `UNIT_LOCKSTEP_REF`) and `rtl/`'s side by side, with random operands and operands aimed at rounding points, full scale, every shift and every reciprocal mantissa, every output compared in every cycle; `make unit` runs two short seeds of each, the long target four seeds of 2 million cycles, and the negative target flips the least significant bit of every product and must catch each |
| `make release-sources`, `make check-release-sources` | writes release 1.2's RLS sources into `tests/release_1_2/` from `2286e74`, and checks the copy against the commit |
| `make bank-lockstep-long`, `make bank-lockstep-negative` | release 1.4's P bank (256x48 macro, from `tests/release_1_2/`, the same files) and `rtl/`'s at 48 and 57 words (64x64 macro) side by side on random legal bank traffic, `rdata_q` compared in every cycle; `make unit` runs one short seed of each, the long target eight seeds of 5 million cycles at each depth, and the negative target four changed copies of the new bank (an address bit, a data bit) that must be caught, and builds at 257 words and at 28 taps that must stop |
| `make engine-lockstep-long`, `make engine-lockstep-negative` | release 1.2's RLS engine (from `tests/release_1_2/`, or the commit in `ENGINE_REF`) and `rtl/`'s side by side at 12, 24 and 26 taps on random legal engine traffic from a random start state, every output compared in every cycle; `make unit` runs one short seed at each size, the long target eight seeds of 20 million cycles at each size, and the negative target six changed copies of the engine, of which the lane product, row sum and split-row changes must be caught |
| `make area-table` | standard-cell area by unit and class from a synthesis that keeps modules apart, with the word-level operator census (`AREA_COMMIT` for another commit's RTL; runs 37, 38) |
| `make equiv-shift-round` | the rounding shift proved equal to release 1.2's at every parameter set that `rtl/` instantiates (`SHIFT_EQUIV_MUTATE` for the negative test, run 38) |
| `make lane-ranges` | the solver's check of the lane products' operand and sum widths and of the row sums' 39 bits, with three controls that must fail |
| `make equiv-cut`, `make equiv-cut-negative` | the lane, gain, weight unit and reciprocal proved equal to release 1.2's with both releases cut at the registers they share (`tests/cuts/`), and each proof failing on a flipped product bit (run 41) |
| `make recip-invariants` | the reciprocal's phase and hold invariants in both releases, by k-induction, on which its cut proof rests (run 41) |
| `make power-states` | power by unit while tracking and during a retrain, from the routed netlist's workload run (runs 17, 26) |
| `make signoff` | rebuilds the layout from `rtl/`, runs the whole sign-off and every own check |

`build/` should be a link to a folder outside the checkout (for example under
`/var/cache`), because databases are large.

## Tools

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, the OpenROAD flow's
platforms in `$FLOW_HOME`, Verilator, Python 3 with pytest and KLayout's
module, OpenROAD and OpenSTA, Yosys with `read_slang`, SBY with Yices, Z3,
and the `signoff` command, which is the project's sign-off. Synthesis,
placement and routing, simulation and equivalence checking run on the team's
tools, whose versions, commands and the steps they run are in
[tools/README.rst](tools/README.rst) with those of the open tools. CI stops
at its start, naming the tool, when a program or module listed in
`tools/required.txt` is missing.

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
model and twelve bench runs bit for bit; RLS unit bench at 12, 13, 24 and 26
taps; synthesis and the routed netlist proved equal to the RTL; floorplan,
placement, spares, scan, clock trees, routing and GDS; releases 1.0
(runs 16, 20) and 1.1, a metal-only ECO (runs 21, 22); release 1.2, which
gates the clocks of registers that load rarely and takes the workload
power from 156.3 to 127.2 mW (runs 23 to 30); release 1.3, the 6.0 ns
grade from the same RTL (runs 31 to 36); release 1.4, the same function in
15% less cell area and a 14% smaller die (runs 37 to 41); release 1.5, the
P banks on 64x64 macros and a die 5.6% smaller again (runs 42, 43); own
checks for the four-state reset, utilization and the frozen outline,
weight-file distance, repeaters, scan shift, feed points, current density
and hand-off views; integration notes. The project's own open items are
also listed in `signoff/pending`.

Weaknesses and items not checked:

- Release 1.5 departs from the requirements' memory plan: its P banks are
  64x64 macros, not 256x48, and this needs the customer's acceptance.
  Release 1.4 is the release on 256x48 banks.
- The 64x64 bank is not proved equal to release 1.4's 256x48 bank, since
  the two are different memories: the bank lockstep bench (80 million
  cycles at 48 and 57 words) and the top-level lockstep at 12 and 13 taps
  stand in, which is simulation (run 42). The bank bench drives address bits
  7:6 only as zero, and reads words written before a reset as well.
- Release 1.4's engine control, row sums, vector file and sequencer are not
  proved equal to release 1.2's: they rest on the order of the sequencer's
  reads, and the checker finds no relation between the registers (run 41).
  The engine lockstep bench (480 million cycles at 12, 24 and 26 taps), the
  top-level lockstep and the RLS unit bench stand in, which is simulation.
  The lane, gain, weight unit and reciprocal are proved equal with both
  releases cut at the registers they share (`make equiv-cut`, run 41); the
  cut argument is checked by reading the patches, and the reciprocal's proof
  also rests on two invariants proved by k-induction. The reciprocal's
  negative test flips bit 17 of its product, since the checker leaves a
  flipped bit 0 undecided.
- Sign-off's RTL check leaves 1,570 of 40,710 compare points to 20,000
  random cycles (run 43). The engine is no longer listed as retimed, since
  its valid pipeline is now packed.
- Mutant survivors 12 and 19 are test gaps of the top-level testbench that
  the unit lockstep benches catch; 107 changes no port under any legal
  input; the valid pipeline's missing reset (survivor 99 of run 39) was not
  drawn in run 43, and no bench catches it (review table, runs 41 to 43).
- Release 1.5's setup margin is +0.264 ns (4.0% of 6.666 ns).
- The RLS lanes are not fenced: their median rows follow their P pairs,
  but each lane spreads beyond its pair's rows (run 43).
- The routed repair may delay the clocks of late registers (useful skew),
  port registers and synchronizers excepted; the moved clocks were not
  counted.
- Sign-off's power counts each clocked flop's clock-pin energy twice (7.16
  against 3.23 µW at 150 MHz, run 43), so its figures read about 15% high.
  The power goal is judged on sign-off's figure as it stands.
- Power by state was not run on release 1.5; run 40's figures are release
  1.4's.
- The flow's extraction gives small nets 2 to 7% more capacitance than
  sign-off's, and we have not found why.
- DRC ran without density rules, and the SRAMs are black boxes to DRC and
  LVS. The kit's extra rules pass on release 1.5's layout (862 rules, 0
  markers, run 43).
- Current density uses the typical corner's average currents, without
  temperature derating, RMS or peak currents.
- The block holds 127,783 cells against the 105,000 first planned, because
  the RLS engine alone is about the plan's whole block.
