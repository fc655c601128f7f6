# Acton-BTAG

Acton-BTAG is the track-impact b-jet tagger of a second-level trigger processor chip. It pairs a 48-bit track stream with a 32-bit calorimeter cone stream event by event, corrects each track's impact parameter for the beam spot with a pipelined CORDIC, scales it by its resolution, looks up the log-probabilities of its significance, and broadcasts it to four hardened cone engines. Each engine gathers the tracks inside its cones, keeps the 16 most significant of each cone, and returns the sums from which the top tags every cone and sends one 32-bit decision per event. It runs at 80 MHz in sky130hd, sustains one track a cycle, and decides 13 cycles after an event's last track leaves its buffer.

![Routed top level](runs/btag_top_6_final.png)

The top, `btag_top`, holds the shared logic and seven SRAMs, and four instances of the cone engine `btag_engine` sit in a row along its north edge. The design is specified in `doc/`: the interface (`doc/interface.rst`), the plan with its budgets and outline (`doc/spec.rst`), the floorplan and clock trees (`doc/floorplan.rst`), the bus plan with the engine's port budgets and pin order (`doc/bus_plan.rst`), the integration notes and the design review.

Both levels reach SIGNOFF PASS in one `make signoff` from an empty build folder, and every project check passes on that build: flat timing at every corner in both modes, the clock insertion and skew limits through both levels, the drop, the floorplan and scan targets, broadcast latency, four-state outputs and the bus plan. `signoff/pending` is empty.

## Outline

| Level | Die (um) | Area | Basis |
|---|---|---|---|
| `btag_engine` | 820 x 353.6 | 0.29 mm2 | 50% utilization of cells and taps, width from the 840 um engine pitch |
| `btag_top` | 3,400 x 1,776 | 6.04 mm2 | 46% over the top's own core (die less the engine footprints), width from the engine row, 1.9 times as wide as tall |

The specification derives both outlines (Floorplan, Outline) from the first placed databases.

## Targets and results

Figures come from the release build: `make -j2 signoff` (`THREADS=8`) from an empty build folder in a clean checkout of commit 02614b9, into which the emptied pending list of commit 38b7015 was pulled before the top's sign-off ran; no flow input changed with it (`runs/closure.rst`, Builds of the second pass). The RTL is that of commit db50580. Timing figures are at the slow corner (ss, 1.60 V, 100 C) with 5% OCV and 0.4 ns of setup uncertainty unless a corner is named, on the sign-off runs' extracted parasitics. Paths through the SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, also with `--release` | `make signoff`, `runs/signoff_btag_engine_release.txt` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, also with `--release`; no pin over the 0.75 ns slew limit | `make signoff`, `runs/signoff_btag_top.txt`, `runs/signoff_btag_top_release.txt` |
| Setup, flat across both levels | slack >= 0 | +0.413 ns in func, +8.738 ns in shift | `make check-flat-timing` |
| Hold, flat, ss and ff | slack >= 0 | +0.359 ns at ss (+0.383 ns in shift), +0.051 ns at ff, in both modes | `make check-flat-timing` |
| Clock insertion through both levels | at most 6.0 ns | 5.686 ns at ss, 3.177 ns at tt, 2.110 ns at ff (late, derated) | `make check-flat-timing` |
| Clock skew through both levels | at most 0.7 ns | 0.486 ns at ss, 0.268 ns at tt, 0.183 ns at ff | `make check-flat-timing` |
| Engine alone, setup and hold | slack >= 0 | +1.116 ns, +0.057 ns at ff | engine sign-off |
| Port budgets, all four placements | project's budgets (40%, ring outputs 50%, result held 0.1 ns) | all 36 rows hold; `ring_out` of `u_engine_3` uses 41.941 of 50 ns, the result bus's hold side at ff keeps 0.084 ns or more | `make check-bus-plan` |
| Broadcast latency | equal for all engines, at most 5 | 2 cycles for each engine, final netlists | `make check-broadcast-latency` |
| Static IR drop through both levels | 3% per rail (top 2%, engine 1%) | VPWR 0.030%, VGND 0.023% under the worst engine; top alone 0.065% and 0.185% | `make check-ir` |
| Power on the workload | | top 115.4 mW with 4 mW for each SRAM, engine 6.2 mW | sign-off `power` |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| Die area | engine at most 290,000 um2, top at most 6,040,000 um2 | 289,952 um2 and 6,038,400 um2 | sign-off `goals` |
| Engine utilization | 50% placed, within one point | 49.4% placed, 53.7% final | `make check-floorplan-btag_engine` |
| Top utilization over its own core | 46% placed, within one point | 46.1% placed, 47.8% final | `make check-floorplan-btag_top` |
| Channels between engines | at most 25 um, plain | 20 um, no cell inside | `make check-floorplan-btag_top` |
| Scan shift through every chain | all bits | 8 top chains of 1,715 registers and one of 728, 3 engine chains, all 200 bits on each | `make check-scan` |
| Sustained throughput | 1 track a cycle | 1.000000 | bench run `test=workload` |
| Decision latency | at most 41 cycles | 13 cycles in every run | bench, all runs |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | top 28 of 30 and 18 of 20, engine 30 of 30 and 19 of 20 | sign-off `mutants` |
| Engine cells | about 17,000 | 15,437 at three cones an engine | first synthesis |
| Top's own cells | plan 16,000 (sign-off allows 45,000) | 38,675 | first synthesis |

## Building and testing

The project needs the tools of the `chip` machine image: Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, the sky130A kit in `$PDK_ROOT` with its SRAM macros, and the sign-off command `signoff`, which is the project's sign-off and judges every level. Make `build/` a link to a folder outside the checkout if you want results to survive a new checkout; every stage reruns when the content of its inputs changes. The thread count is part of each stage's inputs, because the placer and router give other results at other counts; the recorded runs use the default of 8.

The test command, which `.ci/run` calls, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of the top, synthesizes and places the engine, holds the placed engine to the floorplan and scan targets (and shows that this check fails on a spoiled engine), and runs the early sign-off of both levels. CI takes the engine's views for the top from the placed engine.

| Target | What it does |
|---|---|
| `make engine`, `make top` | Each level from synthesis to GDS, checkpoints in `build/LEVEL/` |
| `make placed` | Both levels through placement |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the project's checks on the final layouts and their fault cases; the last run's lines are in `runs/make_signoff.txt` |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at each corner, netlist and SDC of each mode, for both levels, in `build/handoff/` |
| `make checks`, `make check-faults` | Four-state reset, broadcast latency and scan shift, and the same on broken inputs |
| `make check-flat-timing` | Setup, hold, insertion and skew across both levels, one session a mode and corner |
| `make check-ir` | Static drop of each rail through both levels |
| `make check-bus-plan` | Bus report, flat slack and the engine's port budgets in all four placements |
| `python3 model/test_model.py` | The reference model's own checks |
| `python3 tests/gen_cases.py` | Regenerates the bench's cases from the model |

The project's own checks stand beside `signoff` for what it does not measure: flat timing, insertion and skew across the levels (`scripts/flat_timing/`), the drop through both levels (`scripts/ir_drop/`), utilization and channels (`scripts/check_floorplan.tcl`), broadcast latency, scan shift and the four-state reset (`scripts/`), and the bus plan (`scripts/bus_plan/`). Each has a fault target that must fail, except the bus plan, which was seen to fail on the first full pass's ring output budget (41.86 of 40 ns). The constraints set no slew limit on clock paths, so there is no clock-slew check of the project's own; sign-off holds the clock pins to 150 ps at the typical corner.

## RTL freeze

The RTL is frozen at commit db50580. From here on an RTL change needs a reason from a report, a review or a failing test.

## Status

Closed: the specification, the reference model, the RTL at full size, the testbench with twelve passing runs at 100% line and branch coverage and every reset at its minimum length after random traffic, scan at both levels with the top's chains through the engines, both levels routed to GDS with their clock trees, sign-off of both levels (also with `--release`), timing across both levels in both modes at every corner, the clock insertion and skew limits, the drop, the floorplan targets, the bus plan and the project's checks with their fault cases. `signoff/pending` is empty. The closure work and its builds are in `runs/closure.rst`.

Weaknesses that stay listed: the ring clock's skew inside the top is 1.013 ns at ss (no limit applies to it; hold is met), the repair's slew rounds move cells in the logic between the SRAM rows, which is packed to 80 to 92%, and the post-route clock balance repeats two procedures of the tree stage (`runs/closure.rst`).

## Release 1.1

Release 1.1 is tagged `v1.1`. Its figures are the table above, from the release build, whose `make signoff` lines are in `runs/make_signoff.txt`. `signoff run --release` passes on both levels (`runs/signoff_btag_engine_release.txt`, `runs/signoff_btag_top_release.txt`); those runs read the third-round build's layout, which the release build's fourth round left unchanged (`runs/closure.rst`, Builds of the second pass).

## Release 1.0

Release 1.0 is tagged `v1.0`. Its build left the top's electrical check open (slew at 107 pins at ss, worst 1.716 ns, and one pin at 179.3 fF) and missed the hold side of the result bus budget at ff by 12 to 16 ps; the design was not signed off at that release. Its records are in `runs/closure.rst` (Release 1.0 build).
