{
  "top": "sju_cluster",
  "files": [
    "rtl/sju_pkg.sv",
    "rtl/sju_axi_regs.sv",
    "rtl/sju_bank.sv",
    "rtl/sju_bank_arbiter.sv",
    "rtl/sju_bank_queue.sv",
    "rtl/sju_bist.sv",
    "rtl/sju_clear_sync.sv",
    "rtl/sju_clock_buffer.sv",
    "rtl/sju_clock_gate.sv",
    "rtl/sju_clock_mux.sv",
    "rtl/sju_clock_reset.sv",
    "rtl/sju_cluster.sv",
    "rtl/sju_counters.sv",
    "rtl/sju_event_counter.sv",
    "rtl/sju_fifo.sv",
    "rtl/sju_fill.sv",
    "rtl/sju_interlock.sv",
    "rtl/sju_lane.sv",
    "rtl/sju_lane_compare.sv",
    "rtl/sju_leader_dist.sv",
    "rtl/sju_leader_slot.sv",
    "rtl/sju_memory.sv",
    "rtl/sju_port_gate.sv",
    "rtl/sju_reset_sync.sv",
    "rtl/sju_return_arbiter.sv",
    "rtl/sju_return_half.sv",
    "rtl/sju_return_port.sv",
    "rtl/sju_skid_buffer.sv",
    "rtl/sju_sram_256x128.sv",
    "rtl/sju_status_hold.sv",
    "rtl/sju_sync.sv",
    "rtl/sju_tile.sv",
    "rtl/sju_tile_config.sv",
    "rtl/sju_tuple_collect.sv",
    "rtl/sju_tuple_slot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "scan_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sju_tb",
    "files": [
      "tb/sju_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +case=random_a +seed=1",
      "+test=random +case=random_b +seed=2",
      "+test=gallop,gallop_alone",
      "+test=interlock",
      "+test=limits",
      "+test=axi",
      "+test=reset",
      "+test=bist",
      "+test=bist +fault_bank=9 +fault_row=77 +fault_bit=100 +fault_value=1 +fault2_bank=3 +fault2_row=200 +fault2_bit=5 +fault2_value=0",
      "+test=modes",
      "+test=counters"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sju_model.py",
  "macros": [
    "fakeram_256x128",
    "sju_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/sju_cluster/func.sdc"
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