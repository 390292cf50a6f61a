include = ["signoff/sju_cluster.limits.toml", "signoff/sju_cluster.bumps.toml"]
design = "design.json"
patience = 3

[power]
macro_mw.fakeram_256x128 = 3.0

[files]
synth = "build/sju_cluster/synth/netlist.v"
def = "build/sju_cluster/pnr/final.def"
gds = "build/sju_cluster/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sju_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sju_cluster/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sju_cluster/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sju_cluster/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "sju_tile"
lef = "build/sju_tile/abstract/sju_tile.lef"
gds = "build/sju_tile/pnr/final.gds"
lib = { slow = "build/sju_tile/abstract/sju_tile_slow.lib", typical = "build/sju_tile/abstract/sju_tile_typical.lib", fast = "build/sju_tile/abstract/sju_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# ports that the specification's limits leave to the implementation
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "leader_*"
modes = ["shift", "capture"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["shift", "capture"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tuple_*"
modes = ["shift", "capture"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["shift", "capture"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_clk"
modes = ["func", "mbist"]
output_ns = [0.2, 1.228]
load_ff = 10

[[timing.port]]
name = "cfg_clk"
modes = ["shift", "capture"]
output_pct = [0.0, 10.0]
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word on a word address, so the byte offset within the word is not decoded"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset.reset_stages", "u_clock_reset.u_east_port.reset_stages", "u_clock_reset.u_core_reset.enable_stages", "u_clock_reset.u_east_port.enable_stages"]
reason = "rst_n is asynchronous; it is synchronized on clk for the logic and clears the port gates at once"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clock_reset.u_cfg_reset.first_stage", "u_clock_reset.u_cfg_port.stages"]
reason = "cfg_rst_n is asynchronous; it is synchronized on clk for the AXI logic and clears the AXI port gate at once"

# shift and capture with the functional clock stopped
[[crossing]]
scheme = "static"
modes = ["shift", "capture"]
from = ["u_clock_reset.divider_state", "u_clock_reset.u_cfg_reset_delay.sync_out", "u_clock_reset.u_core_reset.enable_stages", "u_clock_reset.u_core_reset.reset_stages", "u_clock_reset.u_east_port.enable_stages"]
reason = "in shift and capture clk is stopped, so the divider and the reset synchronizers on clk hold their values while the shift phases pulse"
