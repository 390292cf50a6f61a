{
  "top": "sju_tile",
  "files": [
    "rtl/sju_pkg.sv",
    "rtl/sju_fifo.sv",
    "rtl/sju_clock_gate.sv",
    "rtl/sju_lane_compare.sv",
    "rtl/sju_lane.sv",
    "rtl/sju_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/sju_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/sju_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "leaders_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}