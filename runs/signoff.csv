name,figure,value
ophelia,bench_cycles_per_hit,30.485
ophelia,bench_end_to_result_cycles,1755
ophelia,bench_max_cycles_per_hit,32.357
ophelia,bench_stall_percent,1.461
ophelia,bench_traffic_end_ns,934200
ophelia,bench_traffic_start_ns,8012
ophelia,cell_area_um2,771502
ophelia,core_area_um2,4.60748e+06
ophelia,die_area_um2,4.70876e+06
ophelia,excepted_endpoints,616
ophelia,exceptions,10
ophelia,hold_slack_ns,0.045173
ophelia,max_delays_ns,10
ophelia,period_ns,13.333
ophelia,power_mw,85.412
ophelia,setup_slack_ns,-4.38072
ophelia,synth_cells,52477
ophelia,timed_endpoints,35491
ophelia,wire_length_um,4.22116e+06
