name,figure,value
mfu,bench_fetch_cycles,4
mfu,bench_lanes,6
mfu,bench_model_cycles,1772
mfu,bench_workload_end_ns,290906
mfu,bench_workload_start_ns,491
mfu,cell_area_um2,847021
mfu,core_area_um2,4.62631e+06
mfu,die_area_um2,4.73881e+06
mfu,die_aspect_ratio,1.6
mfu,excepted_endpoints,39050
mfu,exceptions,10
mfu,hold_slack_ns,0.149629
mfu,max_delays_ns,12.5
mfu,model_cycles_allowed,1800
mfu,model_cycles_spare,28
mfu,period_ns,12.5
mfu,power_mw,131.95
mfu,setup_slack_ns,0.195994
mfu,synth_cells,79399
mfu,timed_endpoints,70321
mfu,wire_length_um,4.91671e+06
