# Acton-BTAG

Acton-BTAG is the track-impact b-jet tagger of a second-level trigger processor chip. It pairs a 48-bit track stream with a 32-bit calorimeter cone stream event by event, corrects each track's impact parameter for the beam spot with a pipelined CORDIC, scales it by its resolution, looks up the log-probabilities of its significance, and broadcasts it to four hardened cone engines. Each engine gathers the tracks inside its cones, keeps the 16 most significant of each cone, and returns the sums from which the top tags every cone and sends one 32-bit decision per event. It runs at 80 MHz in sky130hd, sustains one track a cycle, and decides 13 cycles after an event's last track leaves its buffer.

![Routed top level after its first post-route round, base rebuild](runs/btag_top_5_3_eco.png)

The top, `btag_top`, holds the shared logic and seven SRAMs, and four instances of the cone engine `btag_engine` sit in a row along its north edge. The design is specified in `doc/`: the interface (`doc/interface.rst`), the plan with its budgets and outline (`doc/spec.rst`), the floorplan and clock trees (`doc/floorplan.rst`), the bus plan with the engine's port budgets and pin order (`doc/bus_plan.rst`), the integration notes and the design review.

Release 1.2 is the signed-off release. Both levels are being rebuilt from an empty build folder with RTL that carries the mended cone side (each engine loads all of an event's queued cones in one edge, and the event record queue holds 32 records) and the two-track tag rule, which until now was a metal-only change. In that build the engine is signed off (SIGNOFF PASS, 28 checks) and passes its project checks. The top was routed with no marker and was in its post-route rounds when this was written: it is neither closed nor signed off, and its last figures miss setup at ss by 0.619 ns on one path (Status). The table below gives the engine's figures from the rebuild and, for the top, the release 1.2 build's where the rebuild has none yet.

## Outline

| Level | Die (um) | Area | Basis |
|---|---|---|---|
| `btag_engine` | 820 x 353.6 | 0.29 mm2 | 50% utilization of cells and taps, width from the 840 um engine pitch |
| `btag_top` | 3,400 x 1,776 | 6.04 mm2 | 46% over the top's own core (die less the engine footprints), width from the engine row, 1.9 times as wide as tall |

The specification derives both outlines (Floorplan, Outline) from the first placed databases.

## Targets and results

Engine figures come from the base rebuild: `make -j2 signoff` (`THREADS=8`) from an empty build folder in a clean checkout of commit 34cd47a, whose engine flow inputs are those of every later commit; the sign-off that passed ran in the same checkout at commit dfee46b, after the figures were recorded (closure record, Seventh pass). Top figures marked 1.2 come from the release 1.2 build (`make -j2 signoff` in a clean checkout of commit 73b665d, RTL of commit db50580) and describe that design, not the rebuilt one. Timing figures are at the slow corner (ss, 1.60 V, 100 C) with 5% OCV and 0.4 ns of setup uncertainty unless a corner is named, on the sign-off runs' extracted parasitics. Paths through the SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; the rebuild's first run failed `crossings` and `record`, mended in commits d08d1dd and 126d798 | `make signoff`, `runs/signoff_btag_engine.txt`, `runs/signoff_btag_engine_record.txt` |
| Top sign-off | SIGNOFF PASS | not run on the rebuilt top, which is not closed; 1.2: SIGNOFF PASS, 31 checks | `runs/signoff_btag_top.txt` (1.2) |
| Top setup and hold | slack >= 0 | rebuilt top after its first post-route round: setup -0.619 ns at ss, hold +0.045 ns at ff, on the flow's extraction; 1.2: +0.541 ns flat | `build/btag_top/reports/5_4_eco_before_corners.txt` |
| Engine alone, setup and hold | slack >= 0 | +0.945 ns, +0.057 ns at ff (sign-off and flat timing alike) | engine sign-off, `make check-flat-timing-engine` |
| Engine clock insertion and skew | at most 6.0 ns and 0.7 ns | `clk` 2.728 ns and 0.285 ns at ss, `ring_clk` 1.167 ns and 0.029 ns | `make check-flat-timing-engine` |
| Clock insertion and skew through both levels | at most 6.0 ns and 0.7 ns | not run on the rebuild; 1.2: `clk` 5.808 ns and 0.532 ns at ss | `make check-flat-timing` |
| Port budgets, bus plan | project's budgets | not run on the rebuild; 1.2: all 36 rows hold | `make check-bus-plan` |
| Static IR drop | 3% per rail (top 2%, engine 1%) | the engine passes sign-off's `ir`; through both levels not run on the rebuild | sign-off `ir`, `make check-ir` |
| Engine power on the workload | | 6.81 mW | sign-off `power` |
| Engine DRC, LVS, antennas | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Engine die area | at most 290,000 um2 | 289,952 um2 | sign-off `goals` |
| Engine utilization | 50% placed, within one point | 50.5% placed, 54.4% final | `make check-floorplan-btag_engine` |
| Engine densest 50 um square, placed | at most 80% (project's limit) | 67.7% placed, 86.1% final (reported) | `make check-floorplan-btag_engine` |
| Top utilization over its own core | 46% placed, within one point | not run on the rebuild; 1.2: 46.1% placed | `make check-floorplan-btag_top` |
| Scan shift through every chain | all bits | the engine's 3 chains pass on the rebuild; the top's not run | `make check-scan` |
| Four-state reset | no unknown control output | passes on the RTL (1,378 samples, 0 unknown) | `make check-fourstate` |
| Bench at every cone count | every run passes | `cones_lead` and `workload` pass at 3, 4 and 5 cones an engine | `make check-cone-sizes` |
| Sustained throughput | 1 track a cycle | 1.000000 | bench run `test=workload` |
| Decision latency | at most 41 cycles | 13 cycles in every run | bench, all runs |
| Broadcast latency | equal for all engines, at most 5 | not run on the rebuild; 1.2: 2 cycles for each engine | `make check-broadcast-latency` |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | top 27 of 30 and 18 of 20, engine 30 of 30 and 19 of 20 | sign-off `mutants` |
| Engine cells | about 17,000 | 15,380 at three cones an engine | synthesis of the rebuild |

## Building and testing

The project needs the tools of the `chip` machine image: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, the sky130A kit in `$PDK_ROOT` with its SRAM macros, and the sign-off command `signoff`, which is the project's sign-off and judges every level. Make `build/` a link to a folder outside the checkout if you want results to survive a new checkout; every stage reruns when the content of its inputs changes, and each content stamp lists its inputs and their hashes beside it (`.inputs`, and `.inputs.before` for the list it replaced). A stamp whose inputs change and change back keeps its old hash but a new date, and its stage then reruns once. The thread count is part of each stage's inputs, because the placer and router give other results at other counts; the recorded runs use the default of 8.

The test command, which `.ci/run` calls, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of the top, runs the top-level bench at every cone count that the specification allows (`make check-cone-sizes`), synthesizes and places the engine, holds the placed engine to the floorplan and scan targets (and shows that this check fails on a spoiled engine), and runs the early sign-off of both levels. CI takes the engine's views for the top from the placed engine.

| Target | What it does |
|---|---|
| `make engine`, `make top` | Each level from synthesis to GDS, checkpoints in `build/LEVEL/` |
| `make placed` | Both levels through placement |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the project's checks on the final layouts and their fault cases; the last run's lines are in `runs/make_signoff.txt` |
| `make handoff` | GDS, abstract LEF with antenna figures, Liberty and SPEF at each corner, netlist and SDC of each mode, for both levels, in `build/handoff/`; it first proves every final stage up to date and stops, with make's account in `build/handoff/make.log`, rather than rebuild one |
| `make checks`, `make check-faults` | Four-state reset, broadcast latency and scan shift, and the same on broken inputs |
| `make check-flat-timing`, `make check-flat-timing-engine` | Setup, hold, and the insertion and skew of both clocks across both levels, or in the engine alone, one session a mode and corner |
| `make check-ir` | Static drop of each rail through both levels |
| `make check-bus-plan` | Bus report, flat slack and the engine's port budgets in all four placements |
| `make check-cone-sizes` | The top-level bench on copies of the RTL at 3, 4 and 5 cones an engine, with cases that the model writes at each size |
| `python3 model/test_model.py` | The reference model's own checks |
| `python3 tests/gen_cases.py` | Regenerates the bench's cases from the model |

The project's own checks stand beside `signoff` for what it does not measure: flat timing, insertion and skew across the levels (`scripts/flat_timing/`), the drop through both levels (`scripts/ir_drop/`), utilization, channels and the densest 50 um squares (`scripts/check_floorplan.tcl`), the antenna figures of the abstract LEF (`flow/common/antenna_lef.tcl`), broadcast latency, scan shift and the four-state reset (`scripts/`), the bus plan (`scripts/bus_plan/`), and the bench at every cone count (`scripts/sizes.mk`). Each has a fault target that must fail (the flat check two, one for each clock), except the bus plan, which was seen to fail on the first full pass's ring output budget (41.86 of 40 ns), and the cone-count check, which was seen to fail on the RTL before the cone side was mended and on a configuration file without the parameter. The constraints set no slew limit on clock paths, so there is no clock-slew check of the project's own; sign-off holds the clock pins to 150 ps at the typical corner.

## The metal-only change

The two-track tag rule was first made as a metal-only change of the routed top, in spare cells that both levels carry (floorplan document, Spare cells). That change is no longer built, because both levels are now laid out from RTL that carries the rule. Its scripts, patches and sign-off configurations stay in `eco/`, outside the build and CI. They run at commit 6501f56, whose Makefile builds them (`make eco`, `make check-eco-paths`), and its sign-off there was SIGNOFF OPEN (closure record, Sixth pass).

## Status

Closed: the specification with the mended cone side, the reference model, the RTL at full size, the testbench with twelve passing runs at 100% line and branch coverage and every reset at its minimum length after random traffic, the bench at 3, 4 and 5 cones an engine, scan at both levels with the top's chains through the engines and the scan enable timed in the shift mode, the engine rebuilt from an empty build folder and signed off with its project checks, and, for release 1.2, both levels signed off with every project check. The closure work and its builds are in the closure record (`runs/closure.rst`, Seventh pass for the rebuild).

Open: the rebuilt top. It routed with no marker, and its first post-route round left setup at -0.619 ns at ss on the path from the sequencer's event number through the set test of engine 0's loader into its queue's head event (`u_sequencer.event_number[3]` to `cone_lane[0].u_queue.head_event[2]`), with the sequencer's clock about 0.6 ns later than the queue's. Neither of the first two rounds balanced `clk`. Each round's slew repair split the spine's clock net again (round 2 also the root's), and the balance leaves every group behind a net that its round changed to the next round, so both rounds left all 1,478 groups and engine pins as they were and only took out delay cells (167 and 107). Rounds 3 and 4 do not balance `clk`, so this build's final top will keep that spread (groups from 3.876 to 5.954 ns at ss after round 2's removal, against a target of 5.447 ns). The build was stopped while routing its second round, since it cannot close this way. The top's sign-off and the project checks that need it (flat timing and clock limits through both levels, the bus plan, the drop through both levels, the top's floorplan, scan and broadcast latency) have not run on the rebuild. `signoff/pending` lists nothing, because no sign-off of the rebuilt top has run.

Weaknesses and what was not run:

- The loop from the sequencer's exit decision to each engine's loader and back to the queue crosses the die twice; it is the rebuilt top's worst path from placement on (+0.512 ns at placement, -0.008 ns after global route). No RTL or placement change for it has been tried beyond commit 7bbb4b0, which took its first form from +0.013 to +0.512 ns at placement.
- The top's first post-route round took 83 minutes, four detailed routes for its antenna repair.
- The post-route balance's rule for groups behind changed nets (commit 32234d4) leaves the whole clock to a later round whenever a round's slew repair splits a trunk net, and the repair splits the spine's net in every round on this layout. The balance then never runs for `clk`.
- The spare registers are clocked: the engine's tree carries 7 more ungated leaves and 12 more delay cells than in release 1.2.
- The engine's densest final square is 86.1% (the limit of 80% applies when placed).
- The engine's clock tree walk (`flow/common/clock_tree.tcl`) stays apart from the top's (`flow/btag_top/clock_util.tcl`).
- The engine's rebuild signed off from a checkout outside the project's parent folder, so sign-off's `lock` check had nothing to compare there (N/A); in the working checkout it passes.
- The tag-rule tests in the bench come from the metal-only change's bench patch, whose author had seen the first lines of that change's RTL patch. The segments for the two cone-side faults were written without reading the mended RTL.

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
