name,figure,value
btag_engine,bench_cycles,9594
btag_engine,bench_decision_latency,13
btag_engine,bench_tracks_per_cycle,1
btag_engine,cell_area_um2,149362
btag_engine,core_area_um2,283472
btag_engine,die_area_um2,289952
btag_engine,excepted_endpoints,5192
btag_engine,exceptions,9
btag_engine,hold_slack_ns,0.056661
btag_engine,max_delays_ns,78.75
btag_engine,period_ns,12.5
btag_engine,power_mw,6.81272
btag_engine,setup_slack_ns,0.944634
btag_engine,synth_cells,15380
btag_engine,timed_endpoints,14041
btag_engine,wire_length_um,450992
btag_top,bench_cycles,9594
btag_top,bench_decision_latency,13
btag_top,bench_tracks_per_cycle,1
btag_top,cell_area_um2,554334
btag_top,core_area_um2,5.92921e+06
btag_top,die_area_um2,6.0384e+06
btag_top,excepted_endpoints,19046
btag_top,exceptions,10
btag_top,hold_slack_ns,0.050358
btag_top,max_delays_ns,78.75
btag_top,period_ns,12.5
btag_top,power_mw,130.908
btag_top,setup_slack_ns,0.04875
btag_top,synth_cells,44575
btag_top,timed_endpoints,38699
btag_top,wire_length_um,2.98961e+06
btag_top_eco,bench_cycles,9594
btag_top_eco,bench_decision_latency,13
btag_top_eco,bench_tracks_per_cycle,1
btag_top_eco,cell_area_um2,473062
btag_top_eco,core_area_um2,5.8598e+06
btag_top_eco,die_area_um2,6.0384e+06
btag_top_eco,excepted_endpoints,5900
btag_top_eco,exceptions,11
btag_top_eco,hold_slack_ns,0.050918
btag_top_eco,max_delays_ns,78.75
btag_top_eco,period_ns,12.5
btag_top_eco,power_mw,116.85
btag_top_eco,setup_slack_ns,0.292539
btag_top_eco,synth_cells,38639
btag_top_eco,timed_endpoints,29648
btag_top_eco,wire_length_um,2.56078e+06
