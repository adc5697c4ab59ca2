name,figure,value
prop_tile,bench_tile_latency_cycles,33
prop_tile,cell_area_um2,4368.46
prop_tile,core_area_um2,7056.14
prop_tile,die_area_um2,7446.88
prop_tile,excepted_endpoints,0
prop_tile,exceptions,2
prop_tile,hold_slack_ns,0.007009
prop_tile,period_ns,1
prop_tile,power_mw,18.4684
prop_tile,setup_slack_ns,0.010848
prop_tile,synth_cells,26584
prop_tile,tile_aspect,2
prop_tile,timed_endpoints,18880
prop_tile,wire_length_um,132930
prop_top,bench_plane_cycles,160
prop_top,bench_workload_end_ns,4192.6
prop_top,bench_workload_start_ns,90.1
prop_top,cell_area_um2,4911.48
prop_top,core_area_um2,212858
prop_top,die_area_um2,214901
prop_top,excepted_endpoints,180
prop_top,exceptions,16
prop_top,hold_slack_ns,0.004021
prop_top,max_delays_ns,7
prop_top,period_ns,1
prop_top,power_mw,319.601
prop_top,setup_slack_ns,0.004418
prop_top,synth_cells,23462
prop_top,timed_endpoints,36598
prop_top,wire_length_um,1.53287e+06
