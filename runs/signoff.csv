name,figure,value
sova_lane,bench_llr_latency_cycles,150
sova_lane,bench_llr_per_cycle,6
sova_lane,cell_area_um2,13145.7
sova_lane,core_area_um2,22634.6
sova_lane,die_area_um2,22962
sova_lane,excepted_endpoints,0
sova_lane,exceptions,1
sova_lane,hold_slack_ns,0.000554
sova_lane,period_ns,0.8886
sova_lane,power_mw,44.1968
sova_lane,setup_slack_ns,0.022863
sova_lane,synth_cells,81577
sova_lane,timed_endpoints,66270
sova_lane,wire_length_um,429428
sova_top,bench_llr_latency_cycles,150
sova_top,bench_llr_per_cycle,6
sova_top,cell_area_um2,5085.12
sova_top,core_area_um2,194563
sova_top,die_area_um2,198792
sova_top,excepted_endpoints,2008
sova_top,exceptions,5
sova_top,hold_slack_ns,0.007044
sova_top,max_delays_ns,11.8886
sova_top,period_ns,0.8886
sova_top,power_mw,236.268
sova_top,setup_slack_ns,0.042328
sova_top,synth_cells,29077
sova_top,timed_endpoints,23556
sova_top,wire_length_um,468404
