name,figure,value
sju_cluster,bench_contended_miss_latency_cycles,22
sju_cluster,bench_cycles,3199
sju_cluster,bench_gallop_alone_lane0_cycles,154
sju_cluster,bench_gallop_alone_lane0_requests,48
sju_cluster,bench_gallop_alone_lane1_cycles,154
sju_cluster,bench_gallop_alone_lane1_requests,48
sju_cluster,bench_leaders_per_cycle,15.927
sju_cluster,bench_miss_latency_cycles,7
sju_cluster,bench_short_stream_leaders_per_cycle,8.159
sju_cluster,bench_workload_end_ns,1669.1
sju_cluster,bench_workload_start_ns,386.7
sju_cluster,cell_area_um2,10893.5
sju_cluster,core_area_um2,206900
sju_cluster,die_area_um2,208911
sju_cluster,excepted_endpoints,49684
sju_cluster,exceptions,30
sju_cluster,hold_slack_ns,0.00783
sju_cluster,max_delays_ns,6.142
sju_cluster,multicycles,3
sju_cluster,period_ns,0.714
sju_cluster,power_mw,281.802
sju_cluster,setup_slack_ns,0.007618
sju_cluster,synth_cells,51732
sju_cluster,timed_endpoints,140162
sju_cluster,wire_length_um,1.58847e+06
sju_tile,bench_contended_miss_latency_cycles,22
sju_tile,bench_cycles,3199
sju_tile,bench_gallop_alone_lane0_cycles,154
sju_tile,bench_gallop_alone_lane0_requests,48
sju_tile,bench_gallop_alone_lane1_cycles,154
sju_tile,bench_gallop_alone_lane1_requests,48
sju_tile,bench_leaders_per_cycle,15.927
sju_tile,bench_miss_latency_cycles,7
sju_tile,bench_short_stream_leaders_per_cycle,8.159
sju_tile,bench_workload_end_ns,1669.1
sju_tile,bench_workload_start_ns,386.7
sju_tile,cell_area_um2,4329.88
sju_tile,core_area_um2,6046.62
sju_tile,die_area_um2,6387.21
sju_tile,excepted_endpoints,25384
sju_tile,exceptions,8
sju_tile,hold_slack_ns,0.010116
sju_tile,multicycles,3
sju_tile,period_ns,0.714
sju_tile,power_mw,15.7653
sju_tile,setup_slack_ns,0.004586
sju_tile,synth_cells,23093
sju_tile,timed_endpoints,51044
sju_tile,wire_length_um,131836
