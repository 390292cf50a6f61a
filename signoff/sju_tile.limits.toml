# Sumner-SJU join tile: the specification's limits
kind = "block"
kit = "asap7"

# ceiling, twice the 38,000-cell estimate
cells = 76000

[limits]
# 3% at 1.25 times the workload is 2.4% at the workload: 0.8% in the tile, 1.6% in the top
ir_drop_pct = 0.8

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

# in shift and capture the tile's clk pin carries one 250 MHz shift phase
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# outline at RTL freeze: the tile at 72% utilization, with room for closure
[[goal]]
figure = "die_area_um2"
max = 6500
