name,figure,value
sju_tile,bench_contended_miss_latency_cycles,22
sju_tile,bench_cycles,3187
sju_tile,bench_leaders_per_cycle,15.927
sju_tile,bench_miss_latency_cycles,7
sju_tile,bench_short_stream_leaders_per_cycle,8.159
sju_tile,bench_workload_end_ns,1660.5
sju_tile,bench_workload_start_ns,378.2
sju_tile,cell_area_um2,4323.48
sju_tile,core_area_um2,6046.62
sju_tile,die_area_um2,6387.21
sju_tile,excepted_endpoints,0
sju_tile,exceptions,6
sju_tile,hold_slack_ns,0.005034
sju_tile,period_ns,0.714
sju_tile,power_mw,16.1074
sju_tile,setup_slack_ns,0.007021
sju_tile,synth_cells,22967
sju_tile,timed_endpoints,38352
sju_tile,wire_length_um,132104
