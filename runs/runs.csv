run,level,stage reached,rtl commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization,record
engine C=4 first placement,btag_engine,3_place,2dd40e7,-0.005,-0.114,-0.007,not run,not run,142415 (cells),47.4% of 820 x 480,placement.rst
engine C=3 in the C=4 outline,btag_engine,3_place,34074f9,0.035,0.000,-0.007,not run,not run,142415 (cells),37.0% of 820 x 480,placement.rst
engine C=3 derived outline,btag_engine,3_place,d6bbba9,-0.034,-1.000,-0.007,not run,not run,139917 (cells),49.4% of 820 x 353.6,placement.rst
engine C=3 back-end trial,btag_engine,6_final,d6bbba9,1.321,0.000,0.056 (ff),none,0,not recorded,not recorded,placement.rst
top against 820 x 480 engines,btag_top,3_place,d6bbba9,2.252,0.000,0.003,not run,not run,3728992 (design),51.7% of own core,placement.rst
top 1.839 derived outline,btag_top,3_place,3685cc6,1.839,0.000,0.140,0,not run,3324005 (design),46.0% of own core,placement.rst
engine built clock tree trial,btag_engine,6_final (sign-off),d6bbba9,1.15,0.000,0.05 (ff),0,0,not recorded,53.5%,placement.rst
engine back end in make,btag_engine,6_final (SIGNOFF PASS),db50580,1.116,0.000,0.057 (ff),0,0,147560 (cells),53.7% final,engine_back_end.rst
top first full pass,btag_top,6_final (SIGNOFF FAIL),db50580,0.228 (flat),0.000,-0.012 (ff),0,0,3324005 (design),47.7% of own core,top_back_end.rst
top after post-route repair,btag_top,6_final (sign-off),db50580,0.236 (flat),0.000,-0.011 (ff),0,0,462330 (cells),47.7% of own core,top_back_end.rst
closure second build,btag_top,5_3_eco (stopped: DRT-1231),db50580,not recorded,not recorded,not recorded,0,not run,not recorded,not recorded,closure.rst
release 1.0 build,btag_engine,6_final (SIGNOFF PASS; --release PASS),db50580,1.116,0.000,0.057 (ff),0,0,147560 (cells),49.4% placed; 53.7% final,closure.rst
release 1.0 build,btag_top,6_final (SIGNOFF FAIL: electrical),db50580,0.391 (flat),0.000,0.047 (ff),0,0,466728 (cells),46.1% placed; 47.8% final,closure.rst
second pass first try,btag_engine,5_3_eco (stopped: log check on STA-0101),db50580,not recorded,not recorded,not recorded,0,not run,not recorded,not recorded,closure.rst
third-round build,btag_engine,6_final (SIGNOFF PASS),db50580,1.116,0.000,0.057 (ff),0,0,147560 (cells),49.4% placed; 53.7% final,closure.rst
third-round build,btag_top,6_final (SIGNOFF FAIL: stale pending rows only),db50580,0.413 (flat),0.000,0.051 (ff),0,0,467298 (cells),46.1% placed; 47.8% final,closure.rst
release 1.1 build,btag_engine,6_final (SIGNOFF PASS; --release PASS),db50580,1.116,0.000,0.057 (ff),0,0,147560 (cells),49.4% placed; 53.7% final,closure.rst
release 1.1 build,btag_top,6_final (SIGNOFF PASS; --release PASS),db50580,0.413 (flat),0.000,0.051 (ff),0,0,467298 (cells),46.1% placed; 47.8% final,closure.rst
tree stage with delay cells up to 75 um away (dropped),btag_top,4_cts,db50580,not recorded,not recorded,not recorded,not run,not run,not recorded,"densest square 93% after the tree (a centre-binned probe, not the floorplan check); clk spread 0.887 ns",closure.rst
tree stage with delay cells within 25 um,btag_top,4_cts,db50580,not recorded,not recorded,not recorded,not run,not run,not recorded,densest square 93.3% after the tree; clk spread 0.596 ns,closure.rst
release 1.2 build,btag_engine,6_final (SIGNOFF PASS),db50580,1.116,0.000,0.057 (ff),0,0,147560 (cells),49.4% placed; 53.7% final,closure.rst
release 1.2 build,btag_top,6_final (SIGNOFF FAIL: record only; SIGNOFF PASS after --record),db50580,0.541 (flat),0.000,0.055 (ff),0,0,466731 (cells),46.1% placed; 47.8% final,closure.rst
release 1.3 first spare build (ungated leaves split),btag_engine,6_final (SIGNOFF FAIL: electrical on scan_out[1] and [2]; record),1d676b0,1.387,0.000,0.057 (ff),0,0,150710 (cells),50.3% placed; densest final 85.9%; power 7.58 mW,closure.rst
release 1.3 record build,btag_engine,6_final (SIGNOFF PASS after --record),db50580,0.866,0.000,0.059 (ff),0,0,149180 (cells),50.4% placed; 54.3% final; densest final 85.4%,closure.rst
release 1.3 record build,btag_top,6_final (SIGNOFF FAIL: clocks on four spare clock pins; record),db50580,0.462 (flat),0.000,0.055 (ff),0,0,472040 (cells),46.2% placed; 47.9% final,closure.rst
release 1.3 change routed with every other net held (dropped),btag_top_eco,2_route (scratch session on the base's 5_route),db50580,not run,not run,not run,not run,55 router markers after three rounds,not recorded,not recorded,closure.rst
release 1.3 record build change,btag_top_eco,6_final (SIGNOFF FAIL: slack; electrical; antenna; frozen layers; routing; clocks; record),db50580,-1.022,-1.022,0.055 (ff),0,0 router markers,472040 (cells),641 nets rerouted; 0 cells added,closure.rst
release 1.3 record build top from its tree stage (far spare registers on own leaves),btag_top,6_final (SIGNOFF PASS after --record; flat clk insertion 6.335 ns over 6.0 ns; bus plan 2 hold-side rows),db50580,0.209 (flat),0.000,0.050 (ff),0,0,486619 (cells),46.2% placed; 48.3% final; densest final 95.5%,closure.rst
release 1.3 change with other nets held as special wiring (trials; dropped),btag_top_eco,2_route (trials on the Fourth pass's base top),db50580,not run,not run,not run,not run,318 to 8289 router markers,not recorded,not recorded,closure.rst
release 1.3 record build change of the Fifth pass,btag_top_eco,6_final (SIGNOFF OPEN: electrical; antenna; frozen layers; record),db50580,0.192,0.000,0.050 (ff),0,0 router markers,486619 (cells),122 unchanged nets moved on via3 to met5; 0 cells added,closure.rst
release 1.3 change on met1 to met4 (trials on the Fifth pass's top),btag_top_eco,2_route (3 trials outside the build),db50580,not run,not run,not run,not run,0 router markers (27010 with jumper repair; stopped),not recorded,253 to 266 pins over the slew limit; 13 to 17 antenna nets,closure.rst
release 1.3 record build top from its tree stage (far spares on their own branch),btag_top,6_final (SIGNOFF FAIL: clocks (input port skew); flat clk insertion 6.556 ns and skew 2.092 ns),db50580,0.327,0.000,0.050 (ff),0,0,479394 (cells),bus plan passes,closure.rst
release 1.3 record build change on met1 to met4,btag_top_eco,6_final (SIGNOFF FAIL: clocks; record; open: electrical; antenna; frozen via4 and met5),db50580,0.302,0.000,0.050 (ff),0,0 router markers,479394 (cells),7 unchanged nets moved on via4 and met5; 0 cells added,closure.rst
release 1.3 record build top with the post-route balance of commit 32234d4,btag_top,6_final (SIGNOFF PASS in its --record run; flat clk insertion 6.754 ns and skew 1.612 ns),db50580,0.315,0.000,0.055 (ff),0,0,471750 (cells),round 2 left 28 groups below one clock gate,closure.rst
release 1.3 record build top with the post-route balance of commit fd7fb14,btag_top,6_final (SIGNOFF PASS after --record; flat clk insertion 6.242 ns and skew 1.072 ns at ss),db50580,0.318,0.000,0.051 (ff),0,0,473060 (cells),bus plan passes,closure.rst
release 1.3 record build change on the top of commit fd7fb14,btag_top_eco,6_final (SIGNOFF OPEN: electrical; antenna; frozen via4 and met5),db50580,0.293,0.000,0.051 (ff),0,0 router markers,473060 (cells),4 unchanged nets moved on via4 and met5; 0 cells added,closure.rst
release 1.3 record build top with the post-route split of commit 7399985,btag_top,6_final (SIGNOFF PASS in its --record run; flat timing and bus plan pass),db50580,0.316 (flat),0.000,0.055 (ff),0,0,471860 (cells),flat clk 5.845 ns insertion and 0.676 ns skew at ss,closure.rst
base rebuild engine (make -j2 signoff from an empty folder at 34cd47a),btag_engine,6_final (SIGNOFF PASS 28 checks after --record and the shift-mode crossing entry),62c49f9,0.945,0.000,0.057 (ff),0,0,149362 (cells),50.5% placed; 54.4% final,closure.rst
base rebuild top first placement,btag_top,3_place (stopped in the tree stage),62c49f9,0.013,0.000,0.143 (ideal),not run,not run,3371294 (design),event number to queue head event 11.4 ns,closure.rst
base rebuild top from synthesis,btag_top,5_3_eco (round 1 done; stopped while routing round 2; no clk balance in either),7bbb4b0,-0.619 (after round 1),-4.103,0.045 (ff),0,0 markers after routing,not measured,place +0.512; grt -0.008; not signed off,closure.rst
base rebuild engine signed off beside the project folder (commit fdb6223),btag_engine,6_final (SIGNOFF PASS 29 checks; lock compared),62c49f9,0.945,0.000,0.057 (ff),0,0,149362 (cells),50.5% placed; 54.4% final,closure.rst
base rebuild top with the balance of commit 0b40c07 and the setup stage of commit fdb6223,btag_top,6_final (SIGNOFF PASS 30 checks in its --record run; flat shift setup -0.925 ns; floorplan check fails),7bbb4b0,0.076,0.000,0.057 (ff),0,0,534144 (cells),47.1% placed; densest placed square 80.9%,closure.rst
base rebuild top with the shift-enable tree of commit 5442bab,btag_top,6_final (SIGNOFF FAIL: electrical; flat timing passes),7bbb4b0,0.058,0.000,0.057 (ff),0,0,not recorded,47.1% placed,closure.rst
base rebuild top at commit ec083a6,btag_top,6_final (SIGNOFF PASS 30 checks in its --record run; flat timing passes; floorplan check fails),7bbb4b0,0.074,0.000,0.057 (ff),0,0,534280 (cells),47.1% placed; densest placed square 80.9%,closure.rst
widened core: top placed (commit 87c0c54),btag_top,3_place,7bbb4b0,0.306,0.000,0.140 (ideal clocks),not run,not run,429582 (cells),46.4% placed; densest placed square 77.1%,closure.rst
widened core: top after round 3 (commit 87c0c54),btag_top,5_5_eco (third post-route round),7bbb4b0,-0.279,-0.709,-0.346 (ff),0,0,not recorded,46.4% placed; latest clk sink 7.318 ns at ss,closure.rst
widened core: setup stage at commit 0bdab8b,btag_top,5_6_setup (stopped: DRT-1231),7bbb4b0,not reached,not reached,not reached,0,not reached,not recorded,46.4% placed,closure.rst
widened core: setup stage at commit 58a59ac,btag_top,5_6_setup (DRT-1231 then 614 markers; stage failed),7bbb4b0,not reached,not reached,not reached,0,614,not recorded,46.4% placed,closure.rst
widened core: setup stage at commit 3cc98a4,btag_top,5_6_setup (stopped: DRT-1231),7bbb4b0,not reached,not reached,not reached,0,not reached,not recorded,46.4% placed,closure.rst
widened core: setup stage at commit 1329f2c,btag_top,5_6_setup (0 markers; failed at its end with its script replaced while it ran),7bbb4b0,not reached,not reached,not reached,0,0,not recorded,46.4% placed,closure.rst
widened core: engine signed off beside the project folder (commit 87c0c54),btag_engine,6_final (SIGNOFF PASS 29 checks; lock compared),62c49f9,0.945,0.000,0.057 (ff),0,0,149362 (cells),50.5% placed; 54.4% final,closure.rst
widened core: top at commit e239000,btag_top,6_final (SIGNOFF PASS 30 checks in its --record run; flat timing passes; bus plan misses 1 of 36 rows),7bbb4b0,0.037,0.000,0.036 (ff),0,0,554220 (cells),46.4% placed; 49.0% final; densest placed square 77.1%,closure.rst
hold side of the input budgets: top at commit 493a3bc,btag_top,6_final (SIGNOFF FAIL: slack; hold -0.001 ns at ff on a configuration scan path; bus plan passes; flat timing fails the same path),7bbb4b0,0.035,0.000,-0.001 (ff),0,0,554310 (cells),46.4% placed,closure.rst
hold stage: top at commit 094b13d,btag_top,6_final (SIGNOFF PASS 30 checks in its --record run; bus plan passes; flat timing fails clk insertion 6.173 ns at ss),7bbb4b0,0.035,0.000,0.050 (ff),0,0,554360 (cells),46.4% placed,closure.rst
hold stage: top at commit 016e0f9,btag_top,6_final (SIGNOFF PASS 30 checks in its --record run; every project check passes),7bbb4b0,0.049,0.000,0.050 (ff),0,0,554334 (cells),46.4% placed; 49.0% final; densest placed square 77.1%,closure.rst
