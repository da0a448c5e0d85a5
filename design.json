{
  "top": "ink_split",
  "files": [
    "rtl/ink_split_pkg.sv",
    "rtl/curve_ram.sv",
    "rtl/line_ram.sv",
    "rtl/engine_control.sv",
    "rtl/skew_line.sv",
    "rtl/split_interpolator.sv",
    "rtl/joint_allocator.sv",
    "rtl/error_forward.sv",
    "rtl/error_line.sv",
    "rtl/output_packer.sv",
    "rtl/engine_lane.sv",
    "rtl/strip_engine.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_reset.sv",
    "rtl/axi_slave.sv",
    "rtl/register_block.sv",
    "rtl/pixel_distributor.sv",
    "rtl/flow_control.sv",
    "rtl/drop_merger.sv",
    "rtl/ink_split.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ink_split_tb",
    "files": [
      "model/ink_split_model.sv",
      "tb/strip_engine_checks.sv",
      "tb/ink_split_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bubbles +seed=2",
      "+test=bubbles +seed=3",
      "+test=core_reset +seed=4",
      "+test=reg_reset +seed=5",
      "+test=reset_min +seed=6 +verilator+rand+reset+2",
      "+test=registers +seed=7",
      "+test=extremes +seed=8",
      "+test=divider +seed=9",
      "+test=reset_edge +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ink_split_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "strip_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ink_split.mk",
    "sdc": [
      "constraints/ink_split/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
