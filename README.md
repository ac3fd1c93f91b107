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

Release 1.8 is the current release: release 1.7 with its RLS training
mended and laid out again in the same outline. A training now holds its
weights in parts to ±64 and saturates them to the equalizer's ±4 only at
the copy into the weight file, so a training whose channel turns between
its blocks, and whose double-precision weights pass ±4 on the way to a
solution inside it, ends within the bar of double precision. Release 1.7 made
every update of a training divide by lambda = 1 - 2^-m and put a floor
under `DELTA_EXP` (10 to 30, `RLS_CFG` resets with `DELTA_EXP` 14), and
release 1.6 repaired the handover copy, the RLS arithmetic's range and the
AXI slave's reset edges of release 1.5; release 1.8 keeps all of those.
Like release 1.5, its six P banks are the kit's 1P 64x64 macros, which
departs from the requirements' memory plan (the P matrix in six 256x48
banks) and needs the customer's acceptance; release 1.4 stays the release
on 256x48 banks and rebuilds from its commit. The whole sign-off run in
both modes passes (`SIGNOFF PASS`, run 49), with its goals of a period of
at most 6.666 ns, at most 133 mW on the workload run (116.0 mW) and a
die of at most 4,240,326 µm², also with `--release` from a fresh clone of
commit `7960b91`. Every own check passes.
The `signoff` command is the project's sign-off, and only its `SIGNOFF PASS`
counts as signed off.

The other grades: release 1.7 saturates a training's weights at ±4 in
every update, release 1.6 is release 1.5 repaired, with forgetting
only while P's largest part is below 2^-10, release 1.5 is the 12-tap
derivative before the repairs, release 1.4 the compact 150 MHz derivative on 256x48 banks, release 1.3 the 166.7 MHz grade (6.0 ns) and release 1.2 the 150 MHz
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
| 1.6, release 1.5 repaired | commit `c9d22cf` | `make signoff`: `rtl/` is synthesized and laid out at 6.666 ns in release 1.5's outline in `build/flow/` | `build/flow/` | 44, 45 |
| 1.7, forgetting in every update | commit `299c9ee` | `make signoff`: `rtl/` is synthesized and laid out at 6.666 ns in release 1.5's outline in `build/flow/` | `build/flow/` | 46, 47 |
| 1.8, training weights to ±64 | commit `7960b91` | `make signoff`: `rtl/` is synthesized and laid out at 6.666 ns in release 1.5's outline in `build/flow/` | `build/flow/` | 48, 49 |

Sign-off and the own checks judge the folder in `FINAL_DIR`, which is the
flow's. The ECO stage (`tools/eco.mk`, `flow/eco*.tcl`) built release 1.1
at commit `6a83d8b`; it stays in the tree for later metal-only changes,
outside the build and CI. The engine lockstep and the lane's unit lockstep
against release 1.2 hold for release 1.5 and run at commit `ec9c1da`; the
weight unit's unit lockstep and cut proof against release 1.2 hold up to
release 1.7 and run at commit `299c9ee`.

## Targets and results

Release 1.8's figures, from its whole sign-off run (run 49), unless another
run is named:

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, both modes, with the lock and every goal; `--release` from a fresh clone of `7960b91`, record 19 of 19; every own check | runs/49_release_1_8.rst |
| core clock | 150 MHz (6.666 ns, goal `period_ns` at most 6.666), setup at the slow corner | +0.278 ns, both modes; release 1.7 +0.201 ns | runs/49_release_1_8.rst |
| hold, both modes, fast corner | no negative slack | +0.094 ns | runs/49_release_1_8.rst |
| workload power, typical corner | at most 133 mW (goal `power_mw`) | 116.0 mW; release 1.7 116.8 mW | runs/49_release_1_8.rst |
| die area | at most 4,240,326 µm² (goal `die_area_um2`, the rule's die for release 1.5's measured area; at most 4,300,000) | 4,240,325 µm² (2,515.20 × 1,685.88 µm), release 1.5's outline | runs/49_release_1_8.rst |
| SRAM area | six P banks and two capture buffers | 401,912 µm² (six 64x64 and two 256x32) | runs/42_function_1_5.rst |
| handover copy | the whole RLS vector, as an LMS update of symbol `h` | whole whatever training starts from `V_m` to `V_h + 19` (run copy_overlap, seven trainings, symbols 6 and 8 edges apart); release 1.5 cut tap groups | runs/44_function_1_6.rst, runs/49_release_1_8.rst |
| RLS training | exponentially weighted RLS with lambda = 1 - 2^-m, trained to what double precision gives | forgetting in every update, weights to ±64 during a training; 21 static settings, two trainings with a 45° carrier step and three with a 90° turn between blocks within the bar (double precision less 1 dB, 45 dB above 50), 0 decision errors in 300 symbols each; the 90° trainings failed on release 1.7 (-6.69, -1.69 and -5.45 dB), the 45° ones on release 1.6; study sweeps 0 of 324 settings missed at 12 and 26 taps, without a step and with 45°, 90° and 180° steps, judged wherever double precision ends inside the weight format | runs/48_function_1_8.rst, runs/46_function_1_7.rst |
| AXI slave at reset | no beat into a core in reset, outputs low after the first AXI reset edge | runs reset_edges and reset_axi, the per-edge port compare, AXI unit bench and four-state runs pass | runs/44_function_1_6.rst, runs/49_release_1_8.rst |
| same function as release 1.7 where not mended | every port in every cycle | `crossfade`, `pilot_capture`, `eq_channel`, `rls_sequencer`, `csr_block` (each at its own and 12 taps), `rls_lane`, `rls_gain`, `rls_recip`, `rls_row_sum`, `axi_lite_slave`, `reset_sync` (both delays), `sync_2ff`, `clock_gate` proved equal to release 1.7's (`make equiv-release`, default `299c9ee`) | runs/48_function_1_8.rst |
| AXI clock | half the core clock, divided, synchronous | 75 MHz (13.332 ns); the `aclk` edge may lead by 0.51 ns and lag by 0.82 ns at the pins, gate enables counted (release 1.7: 0.49 and 0.83) | runs/49_release_1_8.rst |
| port budgets, exceptions | as the specification, in ns | sdc, constrained, exceptions pass | runs/49_release_1_8.rst |
| port skew | 0.5 ns at ports | 0.081 ns (`clk`), 0.012 ns (`aclk`); release 1.7 0.286 and 0.013 ns | runs/49_release_1_8.rst |
| static IR drop | 3% per rail | VDD 0.155%, VSS 0.097% at the assumed feed points | runs/49_release_1_8.rst |
| DC current density | technology LEF limits | smallest margin 70.8% (Metal1 pin of a `scan_en` tree buffer) | runs/49_release_1_8.rst |
| DRC, LVS | clean | 0 markers, 0 opens, 0 shorts; the kit's extra rules 0 markers (862 rules) | runs/49_release_1_8.rst |
| router DRC | none | 0 markers | runs/49_release_1_8.rst |
| router noise on reset and clock trees | no warning (review item SG-11) | none | runs/49_release_1_8.rst |
| equalizer length | 24 planned, 12 to 26 accepted | 12 taps; the bank wrapper builds 12 and 13 taps on 64x64 macros and 14 to 27 on 256x48 | runs/13_twelve_taps.rst, runs/42_function_1_5.rst |
| RLS update interval | `TAPS^2/3 + 28` | 74 at 12 taps (top bench, workload); RLS unit bench 74, 83, 218 and 252 at 12, 13, 24 and 26 taps | runs/49_release_1_8.rst, runs/48_function_1_8.rst |
| RLS turnaround | 28 cycles or fewer | 26 (top bench; RLS unit bench at 12, 13, 24 and 26 taps) | runs/49_release_1_8.rst |
| LMS loop | 15 cycles or fewer | 13 | equalizer unit testbench |
| retrain bit-exact to the model | every run | 12 of 12 runs, RTL and routed netlist | runs/49_release_1_8.rst |
| `PILOT_AMP` at most 2047 | every write | run pilot_amp passes | runs/49_release_1_8.rst |
| coverage | 90% of lines and branches | 98.7% lines, 96.6% branches | runs/49_release_1_8.rst |
| mutants | 85%, control 70% | 93.3%, control 95.0% | runs/49_release_1_8.rst |
| scan chains | at most 700 flops, every gate's test enable on `scan_en` | 22 chains, at most 618; shift simulation 22 of 22 | runs/49_release_1_8.rst |
| utilization | 61% of the L at the floorplan | 62.4% in release 1.5's outline | runs/49_release_1_8.rst |
| weight flop to lane registers | 500 µm, routed | 402.3 µm | runs/49_release_1_8.rst |
| synthesized cells | about 105,000 planned | 132,127 (release 1.8); 131,153 in release 1.7 | runs/48_function_1_8.rst |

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
froze at commit `a6da927`, which every layout pass of run 43 used. Release
1.6 repairs the RTL, which froze at commit `e829d1a`, the RTL of run 45's
release layout. Release 1.7 mends the forgetting factor, and its RTL froze
at commit `9fb3222`, the RTL of run 47's layout. Release 1.8 widens the
training's weights, and its RTL froze at commit `fa8a466`, the RTL of run
49's layout. Releases 1.0 to 1.3 keep the outline fixed at the first
freeze, releases 1.4 and 1.5 have their own, drawn by the same rule, and
releases 1.6 to 1.8 keep release 1.5's, since their cells stay within the
rule's 61 ± 2% of the L:

| figure | releases 1.0 to 1.3 | release 1.4 | releases 1.5 to 1.8 |
|---|---|---|---|
| synthesized cells | 162,564 (1.0), 155,874 (1.2), 157,845 (1.3) | 128,651 (12,869 registers, 131 clock gates) | 127,783 (1.5, 12,865 registers), 130,226 (1.6, 12,918 registers), 131,153 (1.7, 12,916 registers), 132,127 (1.8, 13,101 registers), 131 clock gates |
| cell and SRAM area at the floorplan | 2,625,046 µm² (1.0), 2,559,675 µm² (1.2) | 2,254,691 µm² | 2,128,491 µm² (1.5), 2,148,961 µm² (1.6, 61.6% of the L), 2,161,227 µm² (1.7, 62.0%), 2,176,168 µm² (1.8, 62.4%) |
| L-shaped core at 61% utilization | 4,303,220 µm² | 3,695,321 µm² | 3,485,854 µm² (drawn for 1.5) |
| core bounding box | 2,772.48 × 1,848.42 µm | 2,568.48 × 1,712.34 µm | 2,495.04 × 1,663.20 µm |
| notch (upper right), die | 1,108.80 × 740.88 µm, inner corner at (1,683.84, 1,130.22) | 1,027.20 × 684.18 µm, inner corner at (1,561.44, 1,050.84) | 997.92 × 665.28 µm, inner corner at (1,517.28, 1,020.60) |
| die bounding box | 2,792.64 × 1,871.10 µm, 5,225,309 µm² | 2,588.64 × 1,735.02 µm, 4,491,342 µm² | 2,515.20 × 1,685.88 µm, 4,240,325 µm² |
| cells and SRAMs routed, share of the L | 69.7% (1.0), 69.4% (1.2), 69.9% (1.3) | 72.6% | 72.8% (1.5), 73.9% (1.6), 74.6% (1.7), 74.9% (1.8) |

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
and GDS with the checks on each stage, in about 33 minutes on 15 cores (dry
run of `e956d40`, which names release 1.8, in a fresh clone with an empty
HOME, every step passing, sign-off's lock included, run 49). Other targets:

| command | result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth` | synthesized netlist of `rtl/` in `build/synth/` |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make place` | floorplan, macros, pins, grid and placement of the synthesized netlist in `build/flow/` |
| `make gds` | scan, clock trees, routing and the merged GDS in `build/flow/` |
| `make clock-report` | each clock tree's sinks, buffers and gates, insertion delay and spread by gate depth, the subtree below each gate, the slack at every gate enable, the worst `clk`/`aclk` crossings to registers and to the other clock's gate enables, and the `aclk` edge's lead and lag bounds, after the tree and routed |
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
| `make equiv-release` | each unit that release 1.8 leaves alone proved equal to the previous release's RTL of the unit (`PREVIOUS_RELEASE`, default release 1.7, `299c9ee`; release 1.6 is `c9d22cf`, release 1.5 `ec9c1da`, release 1.4 `563a898`, release 1.2 `2286e74`), with gates read as enables and the P banks compared at their pins, at the units' own tap count and at 12 taps (runs 25, 32, 44, 46, 48); `make equiv-release-negative` changes one bit of the crossfade twice, and each proof must then fail |
| `make lockstep` | a release's RTL (`LOCKSTEP_REF`, default release 1.4, `563a898`; release 1.2 is `2286e74`; releases 1.6 to 1.8 differ from both by their repairs, so it holds up to release 1.5) and `rtl/` (or the commit in `LOCKSTEP_DUT`) side by side on the same pins, every output compared in every cycle, through every case and the random runs `LOCKSTEP_SEEDS` of `LOCKSTEP_CYCLES` cycles, both built at `LOCKSTEP_TAPS` (12); `make lockstep-negative` repeats it with two one-bit RTL changes, and two more in the split-row sums where the tap count is not a multiple of three, each of which must be caught; `make lockstep-taps` is a short run at 24 and 26 taps |
| `make unit-lockstep-long`, `make unit-lockstep-negative` | release 1.2's gain, reciprocal and rounding shift (and the lane, at `ec9c1da` with `UNIT_LOCKSTEP_UNITS=lane`, and the weight unit, at `299c9ee` with `UNIT_LOCKSTEP_UNITS=weight`) (from `tests/release_1_2/`, or the commit in `UNIT_LOCKSTEP_REF`) and `rtl/`'s side by side, with random operands and operands aimed at rounding points, full scale, every shift and every reciprocal mantissa, every output compared in every cycle; `make unit` runs two short seeds of each, the long target four seeds of 2 million cycles, and the negative target flips the least significant bit of every product and must catch each; its lane and weight-unit mutants hold only at those commits, since those units now differ from release 1.2's without a mutant |
| `make release-sources`, `make check-release-sources` | writes release 1.2's RLS sources into `tests/release_1_2/` from `2286e74`, and checks the copy against the commit |
| `make bank-lockstep-long`, `make bank-lockstep-negative` | release 1.4's P bank (256x48 macro, from `tests/release_1_2/`, the same files) and `rtl/`'s at 48 and 57 words (64x64 macro) side by side on random legal bank traffic, `rdata_q` compared in every cycle; `make unit` runs one short seed of each, the long target eight seeds of 5 million cycles at each depth, and the negative target four changed copies of the new bank (an address bit, a data bit) that must be caught, and builds at 257 words and at 28 taps that must stop |
| `make engine-lockstep-long`, `make engine-lockstep-negative` | for release 1.5, at `ec9c1da`: release 1.2's RLS engine (from `tests/release_1_2/`, or the commit in `ENGINE_REF`) and `rtl/`'s side by side at 12, 24 and 26 taps on random legal engine traffic from a random start state, every output compared in every cycle; release 1.5's `make unit` ran one short seed at each size, the long target eight seeds of 20 million cycles at each size, and the negative target six changed copies of the engine, of which the lane product, row sum and split-row changes must be caught |
| `make area-table` | standard-cell area by unit and class from a synthesis that keeps modules apart, with the word-level operator census (`AREA_COMMIT` for another commit's RTL; runs 37, 38) |
| `make equiv-shift-round` | the rounding shift proved equal to release 1.2's at every parameter set that `rtl/` instantiates (`SHIFT_EQUIV_MUTATE` for the negative test, run 38) |
| `make lane-ranges` | the solver's check of the lane products' operand and sum widths and of the row sums' 39 bits, with three controls that must fail |
| `make equiv-cut`, `make equiv-cut-negative` | the gain and reciprocal (and the lane, at `ec9c1da`, and the weight unit, at `299c9ee`) proved equal to release 1.2's with both releases cut at the registers they share (`tests/cuts/`), and each proof failing on a flipped product bit (run 41) |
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
model and twelve bench runs bit for bit, with the training check against
the symbols sent and the per-edge compare of the AXI outputs; RLS unit
bench at 12, 13, 24 and 26 taps; synthesis and the routed netlist proved
equal to the RTL; floorplan, placement, spares, scan, clock trees, routing
and GDS; releases 1.0 (runs 16, 20) and 1.1, a metal-only ECO (runs 21,
22); release 1.2, which gates the clocks of registers that load rarely and
takes the workload power from 156.3 to 127.2 mW (runs 23 to 30); release
1.3, the 6.0 ns grade from the same RTL (runs 31 to 36); release 1.4, the
same function in 15% less cell area and a 14% smaller die (runs 37 to 41);
release 1.5, the P banks on 64x64 macros and a die 5.6% smaller again (runs
42, 43); release 1.6, release 1.5 with the handover copy, the RLS
arithmetic and the AXI slave's reset edges repaired (runs 44, 45); release
1.7, release 1.6 with forgetting in every update of a training (runs 46,
47); release 1.8, release 1.7 with a training's weights held to ±64 and
saturated only at the copy (runs 48, 49); own checks for the four-state
reset, utilization and the frozen outline, weight-file distance,
repeaters, scan shift, feed points, current density and hand-off views;
integration notes. The project's own open items are
also listed in `signoff/pending`.

Weaknesses and items not checked:

- Releases 1.5 to 1.8 depart from the requirements' memory plan: their P
  banks are 64x64 macros, not 256x48, and this needs the customer's
  acceptance. Release 1.4 is the release on 256x48 banks, and it has the
  faults that releases 1.6 to 1.8 repair.
- `DELTA_EXP` below `d_min(LAMBDA_M, BLOCKS)` acts as `d_min`, up to 30
  at `LAMBDA_M` 4 with four blocks, so short memories with long trainings
  start from a small P whatever is written; at small `LAMBDA_M` the start
  value is forgotten by the training's end. The floor keeps two bits over
  the thresholds of the RLS study at 12 taps (run 46); the range holds for
  a main tap up to 440 of 511.
- A training holds its weights to ±64 and saturates them to ±4 only at
  the copy. The study's judged trials peak at parts of 17.0 at most (run
  48), a factor of 3.8 below the range, but the study cannot tell ±16 from
  ±64. A training whose double-precision weights end at 3.9 or above
  copies saturated weights and can end below a usable reference (up to 3
  of a sweep's usable trials); the range is stated for trainings that end
  inside the weight format.
- The training check is relative to double precision on the same blocks,
  so it passes settings where double precision itself gives no usable
  equalizer (`DELTA_EXP` 31 with `LAMBDA_M` 12: 0.1 dB), and it runs QPSK
  on one channel with one noise draw a setting. The study script sweeps
  three channels and several seeds. The channel changes in the bench are
  carrier steps of 45 and 90 degrees, at 12 taps, at `LAMBDA_M` 4 and 6;
  training_turn's seed is the one of twelve draws on which release 1.7
  failed all three trainings with decision errors.
- The engine's control has no random-traffic check: the engine lockstep
  against release 1.2 does not apply to the arithmetic of releases 1.6 to
  1.8. It rests on the RLS unit bench (bit-exact with the reference at 12,
  13, 24 and 26 taps, with aborts and restarts, two settings with a
  saturating copy) and the top-level bench. The engine, vector file and
  weight unit are not proved against release 1.7, since they change on
  purpose.
- The 64x64 bank is not proved equal to release 1.4's 256x48 bank, since
  the two are different memories: the bank lockstep bench (80 million
  cycles at 48 and 57 words) stands in, which is simulation (run 42). The
  bank bench drives address bits 7:6 only as zero, and reads words written
  before a reset as well.
- The gain and reciprocal are proved equal to release 1.2's with both
  releases cut at the registers they share (`make equiv-cut`); the cut
  argument is checked by reading the patches, and the reciprocal's proof
  also rests on two invariants proved by k-induction. The lane's cut proof
  holds for release 1.5 only, the weight unit's up to release 1.7.
- Sign-off's RTL check leaves 1,584 of 41,418 compare points to 20,000
  random cycles (run 49).
- Mutant survivors 12 and 20 are test gaps of the top-level testbench: the
  rounding shift's proof catches 12 and the reciprocal's unit lockstep
  catches 20; 107 changes no port under any legal input; the valid
  pipeline's missing reset (survivor 99 of run 39) was not drawn in runs 43,
  45, 47 and 49, and no bench catches it (review table).
- Release 1.8's setup margin is +0.278 ns (4.2% of 6.666 ns; release 1.7
  +0.201 ns), and its `aclk` window is lead 0.51, lag 0.82 ns, which a chip
  built for release 1.7's 0.49 and 0.83 ns must check. Release 1.7's `clk`
  port skew of 0.286 ns was not traced; release 1.8's layout gives 0.081
  ns. Global route has 219 gcells over capacity (fullest 126%; release
  1.7: 384 and 142%), though detailed routing is clean.
- The RLS lanes are not fenced: their median rows follow their P pairs,
  but each lane spreads beyond its pair's rows (run 43).
- The routed repair may delay the clocks of late registers (useful skew),
  port registers and synchronizers excepted; the moved clocks were not
  counted.
- Sign-off's power counts each clocked flop's clock-pin energy twice (6.57
  to 7.22 against 3.23 µW at 150 MHz, run 49), so its figures read about
  15% high. The power goal is judged on sign-off's figure as it stands.
- Power by state was not run on releases 1.5 to 1.8; run 40's figures are
  release 1.4's.
- The flow's extraction gives small nets 2 to 7% more capacitance than
  sign-off's, and we have not found why.
- DRC ran without density rules, and the SRAMs are black boxes to DRC and
  LVS. The kit's extra rules pass on release 1.8's layout (862 rules, 0
  markers, run 49).
- Current density uses the typical corner's average currents, without
  temperature derating, RMS or peak currents. Its smallest margin is 70.8%
  (a `scan_en` tree buffer's Metal1 pin; release 1.7 62.3%).
- The block holds 132,127 cells against the 105,000 first planned, because
  the RLS engine alone is about the plan's whole block.
