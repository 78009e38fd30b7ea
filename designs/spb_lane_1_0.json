{
  "top": "spb_lane",
  "files": [
    "rtl/spb_lane.sv",
    "rtl/lane_input.sv",
    "rtl/slot_control.sv",
    "rtl/bin_diff.sv",
    "rtl/coef_bank.sv",
    "rtl/unfold_array.sv",
    "rtl/unfold_norm.sv",
    "rtl/release_1_0/spectrum_acc.sv",
    "rtl/release_1_0/spectrum_ram.sv",
    "rtl/lane_output.sv",
    "rtl/ring_node.sv",
    "rtl/ring_bridge.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "spb_lane_tb",
    "files": [
      "tb/spb_model.sv",
      "tb/spb_lane_bench.sv",
      "tb/spb_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=spec_ready",
      "+test=ring",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=disable",
      "+test=coefficients",
      "+test=both_resets",
      "+test=gaps",
      "+test=unknown_start"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/spb_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane.mk",
    "sdc": [
      "constraints/spb_lane.func.sdc",
      "constraints/spb_lane.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
