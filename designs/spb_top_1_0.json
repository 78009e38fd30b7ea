{
  "top": "spb_top",
  "files": [
    "rtl/release_1_0/spb_top.sv",
    "rtl/release_1_0/rec_slice.sv",
    "rtl/skid_buffer.sv",
    "rtl/spec_merge.sv",
    "rtl/merge_stage.sv",
    "rtl/spec_slice.sv",
    "rtl/ring_top.sv",
    "rtl/reset_sync.sv",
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spb_top_tb",
    "files": [
      "tb/spb_model.sv",
      "tb/spb_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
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
      "+test=unknown_start"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/spb_model.sv",
  "macros": [
    "spb_lane",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/spb_top.func.sdc",
      "constraints/spb_top.shift.sdc"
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
