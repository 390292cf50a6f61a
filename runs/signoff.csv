name,figure,value
sju_tile,bench_contended_miss_latency_cycles,22
sju_tile,bench_cycles,3187
sju_tile,bench_leaders_per_cycle,15.927
sju_tile,bench_miss_latency_cycles,7
sju_tile,bench_short_stream_leaders_per_cycle,8.159
sju_tile,bench_workload_end_ns,1660.5
sju_tile,bench_workload_start_ns,378.2
sju_tile,cell_area_um2,4327.02
sju_tile,core_area_um2,5756.26
sju_tile,die_area_um2,6088.68
sju_tile,excepted_endpoints,0
sju_tile,exceptions,6
sju_tile,hold_slack_ns,0.009319
sju_tile,period_ns,0.714
sju_tile,power_mw,16.0742
sju_tile,setup_slack_ns,0.003923
sju_tile,synth_cells,22967
sju_tile,timed_endpoints,38352
sju_tile,wire_length_um,131562
