name,figure,value
mfu,bench_fetch_cycles,4
mfu,bench_lanes,6
mfu,bench_model_cycles,1772
mfu,bench_workload_end_ns,290906
mfu,bench_workload_start_ns,491
mfu,cell_area_um2,841626
mfu,core_area_um2,4.61657e+06
mfu,die_area_um2,4.73465e+06
mfu,die_aspect_ratio,1.6
mfu,excepted_endpoints,7458
mfu,exceptions,10
mfu,hold_slack_ns,0.117649
mfu,max_delays_ns,12.5
mfu,model_cycles_allowed,1800
mfu,model_cycles_spare,28
mfu,period_ns,12.5
mfu,power_mw,131.583
mfu,setup_slack_ns,0.162728
mfu,synth_cells,79399
mfu,timed_endpoints,59712
mfu,wire_length_um,4.97413e+06
