# Acton-BTAG

Acton-BTAG is the track-impact b-jet tagger of a second-level trigger processor chip. It pairs a 48-bit track stream with a 32-bit calorimeter cone stream event by event, corrects each track's impact parameter for the beam spot with a pipelined CORDIC, scales it by its resolution, looks up the log-probabilities of its significance, and broadcasts it to four hardened cone engines. Each engine gathers the tracks inside its cones, keeps the 16 most significant of each cone, and returns the sums from which the top tags every cone and sends one 32-bit decision per event. It runs at 80 MHz in sky130hd, sustains one track a cycle, and decides 13 cycles after an event's last track leaves its buffer.

![Final top level on the widened core, commit 016e0f9](runs/btag_top_6_final.png)

The top, `btag_top`, holds the shared logic and seven SRAMs, and four instances of the cone engine `btag_engine` sit in a row along its north edge. The design is specified in `doc/`: the interface (`doc/interface.rst`), the plan with its budgets and outline (`doc/spec.rst`), the floorplan and clock trees (`doc/floorplan.rst`), the bus plan with the engine's port budgets and pin order (`doc/bus_plan.rst`), the integration notes and the design review.

Both levels were rebuilt from an empty build folder with RTL that carries the mended cone side (each engine loads all of an event's queued cones in one edge, and the event record queue holds 32 records) and the two-track tag rule, which until then was a metal-only change. The top was then laid out again from its floorplan on a core widened within the same die, which holds its placed utilization at 46.4%. Both levels are signed off (SIGNOFF PASS, the engine with 29 checks and the top with 31), pass flat timing in every mode and corner, and pass every project check, the floorplan and the bus plan among them. Release 1.2 remains the last tagged release.

## Outline

| Level | Die (um) | Area | Basis |
|---|---|---|---|
| `btag_engine` | 820 x 353.6 | 0.29 mm2 | 50% utilization of cells and taps, width from the 840 um engine pitch |
| `btag_top` | 3,400 x 1,776 | 6.04 mm2 | 46% over the top's own core (core less the engine footprints), width from the engine row, 1.9 times as wide as tall; core inset 10 um on every side |

The specification derives both outlines (Floorplan, Outline) from the first placed databases.

## Targets and results

Figures come from the hold stage build. The base rebuild (`make -j2 signoff`, `THREADS=8`, from an empty build folder at commit 34cd47a) gave both synthesis netlists and the engine; the top was then built again from its floorplan at commit 87c0c54 by make's content stamps, and its fourth round, setup stage, hold stage and final stage ran at commit 016e0f9 on a copy of that build folder (closure record, Seventh to Tenth passes). The later commits change no flow file. The top's sign-off and the project checks ran at commit 016e0f9 in a clean checkout beside the project folder; the engine's sign-off ran at commit 87c0c54 on the unchanged engine. Timing figures are at the slow corner (ss, 1.60 V, 100 C) with 5% OCV and 0.4 ns of setup uncertainty unless a corner is named, on the sign-off runs' extracted parasitics. Paths through the SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `signoff run signoff/btag_engine.toml`, `runs/signoff_btag_engine_widened.txt` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, `record` comparing the figures that the run before recorded (SIGNOFF PASS, 30 checks) | `signoff run signoff/btag_top.toml`, `runs/signoff_btag_top_hold_stage.txt`; `--record` run: `runs/signoff_btag_top_hold_stage_record.txt` |
| Top setup and hold | slack >= 0 | +0.049 ns, +0.050 ns at ff | top sign-off `slack` |
| Flat setup and hold through both levels | slack >= 0 in every mode | functional +0.049 ns, hold +0.050 ns at ff; shift mode +3.261 ns, hold +0.050 ns at ff | `make check-flat-timing`, `runs/flat_timing_summary_hold_stage.txt` |
| Engine alone, setup and hold | slack >= 0 | +0.945 ns, +0.057 ns at ff (sign-off and flat timing alike) | engine sign-off, `make check-flat-timing-engine` |
| Engine clock insertion and skew | at most 6.0 ns and 0.7 ns | `clk` 2.728 ns and 0.285 ns at ss, `ring_clk` 1.167 ns and 0.029 ns | `make check-flat-timing-engine` |
| Clock insertion and skew through both levels | at most 6.0 ns and 0.7 ns | `clk` 5.991 ns and 0.535 ns, `ring_clk` 2.810 ns and 0.261 ns | `make check-flat-timing` |
| Port budgets, bus plan | project's budgets | 36 of 36 rows hold; least hold side 0.049 ns at ff | `make check-bus-plan`, `runs/bus_plan_summary_hold_stage.txt` |
| Static IR drop | 3% per rail (top 2%, engine 1%) | VPWR 0.046%, VGND 0.026% through both levels; both levels pass sign-off's `ir` | sign-off `ir`, `make check-ir`, `runs/ir_drop_summary_hold_stage.txt` |
| Power on the workload |  | engine 6.81 mW, top 130.91 mW with its four engines | sign-off `power` |
| DRC, LVS, antennas | clean | clean at both levels | sign-off `drc`, `lvs`, `antenna` |
| Engine die area | at most 290,000 um2 | 289,952 um2 | sign-off `goals` |
| Top die area | at most 6,040,000 um2 | 6,038,400 um2 | sign-off `goals` |
| Engine utilization | 50% placed, within one point | 50.5% placed, 54.4% final | `make check-floorplan-btag_engine` |
| Top utilization over its own core | 46% placed, within one point | 46.4% placed, 49.0% final | `make check-floorplan-btag_top` |
| Densest 50 um square, placed | at most 80% (project's limit) | engine 67.7% (86.1% final); top 77.1% (95.4% final) | `make check-floorplan-btag_engine`, `make check-floorplan-btag_top` |
| Scan shift through every chain | all bits | every chain of both levels | `make check-scan` |
| Four-state reset | no unknown control output | passes on the RTL (1,378 samples, 0 unknown) | `make check-fourstate` |
| Bench at every cone count | every run passes | `cones_lead` and `workload` pass at 3, 4 and 5 cones an engine | `make check-cone-sizes` |
| Sustained throughput | 1 track a cycle | 1.000000 | bench run `test=workload` |
| Decision latency | at most 41 cycles | 13 cycles in every run | bench, all runs |
| Broadcast latency | equal for all engines, at most 5 | 2 cycles for each engine | `make check-broadcast-latency` |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | top 27 of 30 and 18 of 20, engine 30 of 30 and 19 of 20 | sign-off `mutants` |
| Cells after synthesis | engine about 17,000 | engine 15,380, top 44,575 without its engines | sign-off `record` |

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

Closed: the specification with the mended cone side, the reference model, the RTL at full size, the testbench with twelve passing runs at 100% line and branch coverage and every reset at its minimum length after random traffic, the bench at 3, 4 and 5 cones an engine, scan at both levels with the top's chains through the engines and the scan enable timed in the shift mode, and both levels rebuilt, the top on its widened core, closed in every mode and corner, and signed off, with every project check passing on the final layouts. The closure work and its builds are in the closure record (`runs/closure.rst`, Seventh to Tenth passes for the rebuild).

Open: nothing that the specification or the project's checks ask for. Both levels reach SIGNOFF PASS, every project check passes on the final layouts, and `signoff/pending` lists nothing.

Weaknesses and what was not run:

- The loop from the sequencer's exit decision to each engine's loader and back to the queue crosses the die twice. It is the top's worst path from placement on; the setup stage after the fourth repair round sizes its drivers, and its worst endpoint, a queue entry's clock-gate enable, ends at +0.049 ns.
- The clock's insertion through both levels is 5.991 ns at ss, 9 ps inside the 6.0 ns limit. The tree on the widened core came out 0.3 ns slower than on the rebuild's first floorplan, and the repair rounds' balance adds delay that it does not count where the legalizer puts a delay cell away from its load and the router detours: after round 3, configuration registers arrived at 7.3 ns. The setup stage mends the result (delay cells taken off detoured wires and off late sinks' paths, and put back where a group falls early); the balance itself is not mended, since that reruns every round (closure record, Ninth pass).
- The setup stage's clock edits are timed on the parasitics that the edited nets keep until the hold stage's extraction, and the delay it puts back aims 0.2 ns before the target because its estimate leaves out the wire routed later. The hold stage repairs hold alone and does not judge the clock's insertion: on the build before the setup stage took antenna diodes out with its delay cells, sign-off passed while flat timing read `clk` at 6.173 ns at ss, over the 6.0 ns limit, at a configuration register whose clock net still ran out to a diode 155 um away (closure record, Tenth pass). The three delay cells that the setup stage put back on that register's branch stand 72 to 106 um (Manhattan) from the leaf buffer that they were put beside, where legalization moved them. The setup stage's take-out of a delay cell repeats the balance's (`flow/btag_top/clock_eco.tcl`), which could not move to a shared file without rerunning the tree stage and every round.
- The setup and hold stages route one named net again from scratch, the reset net of `u_slice_0.g_threshold[0].threshold[3]`, because the detailed router otherwise stops on that register's SET_B pin without an access point (DRT-1231), 68 um from any edited cell. That is a pin of this build's layout; no general cure was found (closure record, Ninth pass).
- The setup and hold stages end in `flow/btag_top/eco_route.tcl`, which repeats the legalization and routing of the repair rounds (`flow/common/eco.tcl`), because folding them into one file would have rerun every round of this build. The setup stage also gives the engines' shift enables their own repeaters, because the placement's repair had buffered the enable as one chain of some 45 buffers; the top's own scan flops stay on that chain.
- The setup stage keeps the hold side of the engines' input budgets on an estimate of each engine's mean clock arrival: the arrival at its clock pin without the early derate, whose 0.95 is written in the script and not read from the constraints, plus the middle of the fast view's tree latencies. On the widened core's layout the estimate came 0.010 to 0.012 ns below flat timing's mean, so the stage aims at 0.06 ns; the least hold side left on the delivered layout is 0.049 ns, on an input that the stage did not delay (bus plan document, Port budgets).
- The hold stage (`flow/btag_top/hold_eco.tcl`) repeats the setup stage's opening (loading, parasitics, the masters list), and the setup stage's reading of the fast engine view repeats `engine_view_latency` of `flow/btag_top/clock_util.tcl`, which reads the slow view alone. A shared file would rerun round 4 and the setup stage, and a change to `clock_util.tcl` the tree stage and every round.
- The top's own core, which the utilization counts, includes some 14,400 um2 beside the outer engines where the keep-out leaves no row, as it includes the three channels.
- On the layout of commit fdb6223, sign-off's `slack` passed the shift enable's path into engine 0 when flat timing missed it by 0.925 ns (closure record, Eighth pass). Read from the engine's slow-corner view, not traced in a timing run: its setup arc from `scan_en` to `ring_clk` (2.247 ns) nets the engine's own `ring_clk` insertion (1.167 ns) against the enable's delay inside it, while the top's crossing bound ignores clock latency, so the model credits up to that insertion, more than the 0.925 ns miss.
- The top's first post-route round took 77 minutes on the rebuild's first floorplan, three detailed routes for its antenna repair among them, and 45 minutes on the widened core; every round reruns the router's first passes.
- On the rebuild's first floorplan the spine's clock net left the tree stage with 0.758 ns of slew at ss at its far loads, over the limit, and the first repair round split it; on the widened core no round split it, and it read 0.615 ns after round 3. The tree stage does not bound it.
- The final stages ran on copies of the build folder, each continued by make's content stamps; round 4's database was the same byte for byte in each copy of a floorplan's build, and the setup stage's in the two builds that ran one script (closure record, Tenth pass).
- The spare registers are clocked: the engine's tree carries 7 more ungated leaves and 12 more delay cells than in release 1.2.
- The engine's clock tree walk (`flow/common/clock_tree.tcl`) stays apart from the top's (`flow/btag_top/clock_util.tcl`).
- The tag-rule tests in the bench come from the metal-only change's bench patch, whose author had seen the first lines of that change's RTL patch. The segments for the two cone-side faults were written without reading the mended RTL.
- `make signoff` did not run as one command on the rebuild, on the widened core or on the hold stage build; its steps ran one by one (closure record, Eighth to Tenth passes). `make handoff` ran after them in the same checkout, proved both final stages up to date, ran no flow stage and wrote every view.
- The top's plain sign-off run wrote its results to a folder of its own (`--out`), while the project checks read the `--record` run's extraction.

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
