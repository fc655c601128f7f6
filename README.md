# Acton-BTAG

Acton-BTAG is the track-impact b-jet tagger of a second-level trigger processor chip. It pairs a 48-bit track stream with a 32-bit calorimeter cone stream event by event, corrects each track's impact parameter for the beam spot with a pipelined CORDIC, scales it by its resolution, looks up the log-probabilities of its significance, and broadcasts it to four hardened cone engines. Each engine gathers the tracks inside its cones, keeps the 16 most significant of each cone, and returns the sums from which the top tags every cone and sends one 32-bit decision per event. It runs at 80 MHz in sky130hd, sustains one track a cycle, and decides 13 cycles after an event's last track leaves its buffer.

![Routed top level](runs/btag_top_6_final.png)

The top, `btag_top`, holds the shared logic and seven SRAMs, and four instances of the cone engine `btag_engine` sit in a row along its north edge. The design is specified in `doc/`: the interface (`doc/interface.rst`), the plan with its budgets and outline (`doc/spec.rst`), the floorplan and clock trees (`doc/floorplan.rst`), the bus plan with the engine's port budgets and pin order (`doc/bus_plan.rst`), the integration notes and the design review.

Release 1.2 is the signed-off release, and the table below gives its figures. Release 1.3 is in progress: both levels now carry spare cells, and the two-track tag rule is made as a metal-only change of the top. On the release 1.3 record build the engine gives SIGNOFF PASS after `--record`, and the latest base top gives SIGNOFF PASS in its `--record` run and passes the project's flat timing (`clk` at 5.845 ns of insertion and 0.676 ns of skew at ss). The metal-only change meets timing on every slot, but its sign-off is not complete (below). `signoff/pending` lists each open item with its cause (closure record, Sixth pass).

## Outline

| Level | Die (um) | Area | Basis |
|---|---|---|---|
| `btag_engine` | 820 x 353.6 | 0.29 mm2 | 50% utilization of cells and taps, width from the 840 um engine pitch |
| `btag_top` | 3,400 x 1,776 | 6.04 mm2 | 46% over the top's own core (die less the engine footprints), width from the engine row, 1.9 times as wide as tall |

The specification derives both outlines (Floorplan, Outline) from the first placed databases.

## Targets and results

Figures come from the release 1.2 build: `make -j2 signoff` (`THREADS=8`) from an empty build folder in a clean checkout of commit 73b665d, and, for the top's sign-off, the same build's sign-off after its figures were recorded (Release 1.2, below). The RTL is that of commit db50580. Timing figures are at the slow corner (ss, 1.60 V, 100 C) with 5% OCV and 0.4 ns of setup uncertainty unless a corner is named, on the sign-off runs' extracted parasitics. Paths through the SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in both `make signoff` runs and with `--release` | `make signoff`, `runs/signoff_btag_engine.txt`, `runs/signoff_btag_engine_release.txt` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, also with `--release`, after its figures were recorded (the first run failed `record` alone); antenna checked at the engine's pins, no note | `make signoff`, `runs/signoff_btag_top.txt`, `runs/signoff_btag_top_release.txt` |
| Setup, flat across both levels | slack >= 0 | +0.541 ns in func, +8.834 ns in shift | `make check-flat-timing` |
| Hold, flat, ss and ff | slack >= 0 | +0.303 ns at ss, +0.055 ns at ff, in both modes | `make check-flat-timing` |
| Clock insertion through both levels | at most 6.0 ns | `clk` 5.808 ns at ss, 3.237 ns at tt, 2.142 ns at ff; `ring_clk` 3.027, 1.701 and 1.131 ns (late, derated) | `make check-flat-timing` |
| Clock skew through both levels | at most 0.7 ns | `clk` 0.532 ns at ss, 0.286 ns at tt, 0.191 ns at ff; `ring_clk` 0.121, 0.075 and 0.046 ns | `make check-flat-timing` |
| Engine alone, setup and hold | slack >= 0 | +1.116 ns, +0.057 ns at ff (sign-off and flat timing alike) | engine sign-off, `make check-flat-timing-engine` |
| Port budgets, all four placements | project's budgets (40%, ring outputs 50%, result held 0.1 ns) | all 36 rows hold; `ring_out` of `u_engine_3` uses 42.003 of 50 ns, the result bus's hold side at ff keeps 0.065 ns or more | `make check-bus-plan` |
| Broadcast latency | equal for all engines, at most 5 | 2 cycles for each engine, final netlists | `make check-broadcast-latency` |
| Static IR drop through both levels | 3% per rail (top 2%, engine 1%) | VPWR 0.030%, VGND 0.023% under the worst engine; top alone 0.065% and 0.180% | `make check-ir` |
| Power on the workload | | top 115.3 mW with 4 mW for each SRAM, engine 6.2 mW | sign-off `power` |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| Die area | engine at most 290,000 um2, top at most 6,040,000 um2 | 289,952 um2 and 6,038,400 um2 | sign-off `goals` |
| Engine utilization | 50% placed, within one point | 49.4% placed, 53.7% final | `make check-floorplan-btag_engine` |
| Top utilization over its own core | 46% placed, within one point | 46.1% placed, 47.8% final | `make check-floorplan-btag_top` |
| Densest 50 um square, placed | at most 80% (project's limit) | top 76.2%, engine 67.7%; final layouts 93.9% and 97.2% (reported) | `make check-floorplan-*` |
| Channels between engines | at most 25 um, plain | 20 um, no cell inside | `make check-floorplan-btag_top` |
| Scan shift through every chain | all bits | 8 top chains of 1,715 registers and one of 728, 3 engine chains, all 200 bits on each | `make check-scan` |
| Sustained throughput | 1 track a cycle | 1.000000 | bench run `test=workload` |
| Decision latency | at most 41 cycles | 13 cycles in every run | bench, all runs |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | top 28 of 30 and 18 of 20, engine 30 of 30 and 19 of 20 | sign-off `mutants` |
| Engine cells | about 17,000 | 15,437 at three cones an engine | first synthesis |
| Top's own cells | plan 16,000 (sign-off allows 45,000) | 38,675 | first synthesis |

## Building and testing

The project needs the tools of the `chip` machine image: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, the sky130A kit in `$PDK_ROOT` with its SRAM macros, and the sign-off command `signoff`, which is the project's sign-off and judges every level. Make `build/` a link to a folder outside the checkout if you want results to survive a new checkout; every stage reruns when the content of its inputs changes, and each content stamp lists its inputs and their hashes beside it (`.inputs`, and `.inputs.before` for the list it replaced). A stamp whose inputs change and change back keeps its old hash but a new date, and its stage then reruns once. The thread count is part of each stage's inputs, because the placer and router give other results at other counts; the recorded runs use the default of 8.

The test command, which `.ci/run` calls, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of the top, the lock, design and bench checks of the metal-only change on its patched copy, synthesizes and places the engine, holds the placed engine to the floorplan and scan targets (and shows that this check fails on a spoiled engine), and runs the early sign-off of both levels. CI takes the engine's views for the top from the placed engine.

| Target | What it does |
|---|---|
| `make engine`, `make top` | Each level from synthesis to GDS, checkpoints in `build/LEVEL/` |
| `make placed` | Both levels through placement |
| `make signoff` | Both levels to GDS, the metal-only change of the top, `signoff run` on all three, then the project's checks on the final layouts of the base and of the change, and their fault cases; the last run's lines are in `runs/make_signoff.txt` |
| `make eco` | The patched copy, its synthesis and the metal-only change of the top, in `build/btag_top_eco/` |
| `make check-eco-paths` | Slack of each slot's path from its count register to its tag register, on the base and on the change |
| `make handoff` | GDS, abstract LEF with antenna figures, Liberty and SPEF at each corner, netlist and SDC of each mode, for the engine and for the top with its metal-only change, in `build/handoff/`; it first proves every final stage up to date and stops, with make's account in `build/handoff/make.log`, rather than rebuild one |
| `make checks`, `make check-faults` | Four-state reset, broadcast latency and scan shift, and the same on broken inputs |
| `make check-flat-timing`, `make check-flat-timing-engine` | Setup, hold, and the insertion and skew of both clocks across both levels, or in the engine alone, one session a mode and corner |
| `make check-ir` | Static drop of each rail through both levels |
| `make check-bus-plan` | Bus report, flat slack and the engine's port budgets in all four placements |
| `python3 model/test_model.py` | The reference model's own checks |
| `python3 tests/gen_cases.py` | Regenerates the bench's cases from the model |

The project's own checks stand beside `signoff` for what it does not measure: flat timing, insertion and skew across the levels (`scripts/flat_timing/`), the drop through both levels (`scripts/ir_drop/`), utilization, channels and the densest 50 um squares (`scripts/check_floorplan.tcl`), the antenna figures of the abstract LEF (`flow/common/antenna_lef.tcl`), broadcast latency, scan shift and the four-state reset (`scripts/`), and the bus plan (`scripts/bus_plan/`). Each has a fault target that must fail (the flat check two, one for each clock), except the bus plan, which was seen to fail on the first full pass's ring output budget (41.86 of 40 ns). The constraints set no slew limit on clock paths, so there is no clock-slew check of the project's own; sign-off holds the clock pins to 150 ps at the typical corner.

## RTL freeze and the metal-only change

The RTL is frozen at commit db50580, and `rtl/` is part of the specification's lock, which `signoff run` compares on every run. A change of function after the freeze is made as a metal-only change of the top. Its RTL, model, bench and case edits are patches in `eco/` that make applies to a copy in `build/btag_top_eco/src`, and `eco/tag_rule.tcl` and `eco/finish.tcl` make it on the base top's final database, in the spare cells that both levels carry (`doc/floorplan.rst`, Spare cells). `signoff/btag_top_eco.toml` signs it off against the same locked limits, with a `[frozen]` table that holds the base's placement, base layers, clock tree, pins and outline and the layers via3 to met5, and goals of no cell added, removed, moved or resized.

## Status

Closed: the specification, the reference model, the RTL at full size, the testbench with twelve passing runs at 100% line and branch coverage and every reset at its minimum length after random traffic, scan at both levels with the top's chains through the engines, both levels routed to GDS with their clock trees, sign-off of both levels, timing across both levels in both modes at every corner, the clock insertion and skew limits for both clocks, the engine alone in flat timing, antenna figures at the engine's pins, the drop, the floorplan and density targets, the bus plan, a hand-off that reuses the signed-off build, and the project's checks with their fault cases, all for release 1.2. For release 1.3, the spare cells in both levels, the sign-off of both base levels, the change's patch with its bench, and the change's layout with its timing are built, and the open items stand in `signoff/pending` (Release 1.3, in progress). The closure work and its builds are in the closure record (`runs/closure.rst`).

Weaknesses that stay listed:

- Release 1.3's metal-only change is not closed, and the latest base top's recorded figures have not been compared by a second sign-off run (Release 1.3, in progress).
- The spare registers are clocked: the engine's tree carries 7 more ungated leaves and 12 more delay cells than in release 1.2. Its power rose from 6.20 to 6.55 mW, 0.30 mW of that in the clock tree.

- The release 1.2 build's `make signoff` from an empty folder failed the top's `record` check on the exception coverage that the release changed (the antenna diodes on the reset nets, 31 more endpoints for each of the two exceptions on the reset ports in the functional mode). The top signs off on that build after the figure was recorded, and no `make signoff` from an empty folder was run at the recording commit or later; their flow inputs equal those of the release build's commit.
- The post-route repair's second round still finds one logic net over 90% of the slew limit (0.691 ns), and one clock group net reads 0.74998 ns against the 0.75 ns limit on the flow's extraction. The input band stays packed to 87 to 92% on the final layout; the tree stage's delay cells were spread, and placement was not changed.
- The core clock's insertion rose from 5.686 to 5.808 ns and its skew from 0.486 to 0.532 ns at ss; the share of the spread delay cells was not timed apart.
- The engine's clock tree walk (`flow/common/clock_tree.tcl`) stays apart from the top's (`flow/btag_top/clock_util.tcl`).
- The rebuild that `make handoff` used to run is make's own decision, which its debug output does not explain: it gives the only prerequisite as older (closure record, Third pass). The hand-off now proves the final stages up to date and holds them, instead of removing that cause.

## Release 1.3, in progress

Built so far, on the release 1.3 record build (both levels from an empty build folder, `THREADS=8`; then the top from its tree stage and its post-route rounds, and the change; closure record, Fourth to Sixth passes):

- Spare cells in both levels: 150 in 10 clusters in the engine, 390 in 26 clusters in the top, about 1% of each level's placed cells, placed by query and legalized at placement (floorplan document, Spare cells). The levels stay within their utilization targets placed (engine 50.4%, top 46.2%). A spare register far from the free registers of its region gets a leaf on a branch of its own, and the post-route balance delays the spare registers' groups to its target.
- The engine's south-edge square packs to 85.4% on the final layout instead of 97.2%. The port buffers now go in at placement, and the tree's delay cells are spread.
- Engine sign-off: SIGNOFF PASS (28 checks) after `--record`. Setup is +0.866 ns, hold +0.059 ns at ff, and power 6.55 mW.
- The top of commit 7399985, from its first post-route round: setup +0.316 ns at ss and hold +0.055 ns at ff, and `make check-flat-timing` passes in both modes at every corner, with `clk` at 5.845 ns of insertion and 0.676 ns of skew at ss (`runs/flat_timing_summary_1_3.txt`). The bus plan passes. Its sign-off gives SIGNOFF PASS (30 checks) in its `--record` run (`runs/signoff_btag_top_1_3.txt`), and power is 116.8 mW. The top before it (commit fd7fb14) gave SIGNOFF PASS (31 checks) after `--record` and failed flat timing at ss (6.242 ns, 1.072 ns of skew): the post-route split hung a clock buffer's copies, 500 um away, on a clock gate's output (closure record, Sixth pass).
- The change's patch, bench and faults on the patched copy: bench, coverage (100%), mutants (28 of 30, 18 of 20) and three tag-rule faults pass. CI runs the copy's lock, design and bench checks.
- The change's layout, on the top of commit fd7fb14 with the script of commit b6b7f9c: 42 spare gates from 6 clusters rewired, in three forms, 114 nets changed, no cell added, removed, moved or resized, and no routing marker. The changed nets use met1 to met4; via4 and met5 are held. Its sign-off gives SIGNOFF OPEN, not signed off: 29 checks pass, equivalence with the patched RTL's synthesis, setup (+0.293 ns), clocks, DRC and LVS among them, and its figures are recorded (`runs/signoff_btag_top_eco_1_3.txt`). Open: slew on 219 pins and load on 9 at ss (worst 2.016 ns), antennas on 10 nets, and 4 changes each on via4 and met5 where the router moved unchanged nets. `make check-eco-paths` passes, with +2.102 ns or more of setup on every slot (`runs/eco_paths.txt`), and every other project check passes on the change's layout except flat timing, which fails only the base's `clk` at ss.

Not yet done for release 1.3: a sign-off of the latest base top that compares its recorded figures, the project's other checks on it, the change on it with its checks and record, a route of the change that meets the slew, load and antenna limits and holds via4 and met5, and a release build from an empty folder.

## Releases

| Release | Tag | Commit | Engine | Top | Changed |
|---|---|---|---|---|---|
| 1.0 | `v1.0` | 5190818 | SIGNOFF PASS | SIGNOFF FAIL (electrical) | First release build; post-route clock balance on extracted wires |
| 1.1 | `v1.1` | 076f1ac | SIGNOFF PASS | SIGNOFF PASS | Post-route repair in four rounds on fresh extractions; the result bus held 0.1 ns past the engine's mean clock |
| 1.2 | `v1.2` | 6b2c8e5 | SIGNOFF PASS | SIGNOFF PASS (after recording) | Ring clock balanced as one tree and held to the clock targets; antenna figures in the engine's LEF; hand-off that reuses the signed-off build; density report; engine alone in flat timing |

The tags of releases 1.0 and 1.1 mark the commits that hold their records; their builds ran from the commits that the closure record names, whose flow inputs are the same. The tag of release 1.2 marks the commit at which its build was signed off, and its records follow in the next commit.

## Release 1.2

Release 1.2 is tagged `v1.2`. Its figures are the table above, from the release 1.2 build: `make -j2 signoff` from an empty build folder in a clean checkout of commit 73b665d, which took no commit while it ran. The engine signed off, and every project check passed, the ring clock among them. The top failed only `record`: the reset ports' exceptions cover 6,020 endpoints instead of 5,960, because the top's antenna repair now puts diodes on the reset nets to the engines. `signoff run --record` on the same layout recorded the figure (commit 6faa6ab), and `make signoff` then ran again in that checkout at commit 6b2c8e5, with no flow stage run: SIGNOFF PASS at both levels (29 and 31 checks), and every project check passed again. `make handoff` after it ran no flow stage. `signoff run --release` passes on both levels (`runs/signoff_btag_engine_release.txt`, `runs/signoff_btag_top_release.txt`). The lines of both `make signoff` runs are in `runs/make_signoff.txt`, and the causes, trials and before-and-after figures in the closure record (Third pass).

## Release 1.1

Release 1.1 is tagged `v1.1`. Its build ran `make -j2 signoff` from an empty build folder in a clean checkout of commit 02614b9 and gave SIGNOFF PASS at both levels (`runs/closure.rst`, Builds of the second pass). Its ring clock's skew was 1.013 ns at ss, which no check judged then.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its build left the top's electrical check open (slew at 107 pins at ss, worst 1.716 ns, and one pin at 179.3 fF) and missed the hold side of the result bus budget at ff by 12 to 16 ps; the design was not signed off at that release. Its records are in `runs/closure.rst` (Release 1.0 build).
