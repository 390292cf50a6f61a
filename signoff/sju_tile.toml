include = "signoff/sju_tile.limits.toml"
design = "designs/sju_tile.json"

[files]
synth = "build/sju_tile/synth/netlist.v"
def = "build/sju_tile/pnr/final.def"
gds = "build/sju_tile/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sju_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sju_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sju_tile/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# tile budgets, derived from the top's in the specification, section Budgets
[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 2.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.544]
output_ns = [0.0, 0.574]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.83]
output_ns = [0.0, 3.86]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's test clock selection sits in the top's clock unit, so the tile keeps test_mode only for the port list that the top wires"

# tile bench: the gallop's probe lines at the request port, on idle banks and with returns held back
[[extra_bench]]
top = "sju_tile_tb"
files = ["tb/sju_tile_tb.sv"]
plusargs = ["+test=exact", "+test=delayed +seed=1", "+test=delayed +seed=2"]
