# Sumner-SJU cluster top: the specification's limits
kind = "block"
kit = "asap7"

# ceiling, twice the 37,000-cell estimate of the top's own logic
cells = 74000

[limits]
# 3% at 1.25 times the workload is 2.4% at the workload: 1.6% in the top, 0.8% in the tile
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "shift_clk*"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "leader_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tuple_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_leaders_per_cycle"
min = 15.6

# outline at RTL freeze: eight tiles at 72% utilization, 10 um channels, the spine as routed, 3:2
[[goal]]
figure = "die_area_um2"
max = 211000
