include = "signoff/sju_cluster.limits.toml"
design = "design.json"
patience = 3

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
