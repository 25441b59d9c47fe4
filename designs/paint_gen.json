{
  "top": "paint_gen",
  "files": [
    "rtl/pg_pkg.sv",
    "rtl/common/pg_add3.sv",
    "rtl/common/pg_clock_gate.sv",
    "rtl/common/pg_copy_reg.sv",
    "rtl/common/pg_paint_store_ram.sv",
    "rtl/common/pg_ramp_bank_ram.sv",
    "rtl/common/pg_reset_sync.sv",
    "rtl/common/pg_sync2.sv",
    "rtl/slice/paint_slice.sv",
    "rtl/slice/slice_atan.sv",
    "rtl/slice/slice_atan_table.sv",
    "rtl/slice/slice_context.sv",
    "rtl/slice/slice_interp.sv",
    "rtl/slice/slice_isqrt.sv",
    "rtl/slice/slice_perspective.sv",
    "rtl/slice/slice_ramp_port.sv",
    "rtl/slice/slice_recip.sv",
    "rtl/slice/slice_recip_seed.sv",
    "rtl/slice/slice_spread.sv",
    "rtl/slice/slice_stepper.sv",
    "rtl/slice/slice_sweep.sv",
    "rtl/top/gen_ahb_slave.sv",
    "rtl/top/gen_ahb_target.sv",
    "rtl/top/gen_color_out.sv",
    "rtl/top/gen_flow_ctrl.sv",
    "rtl/top/gen_lane_start.sv",
    "rtl/top/gen_ramp_access.sv",
    "rtl/top/gen_ramp_arbiter.sv",
    "rtl/top/gen_ramp_bank.sv",
    "rtl/top/gen_ramp_pair.sv",
    "rtl/top/gen_ramp_queue.sv",
    "rtl/top/gen_ramp_queue_ctrl.sv",
    "rtl/top/gen_ramp_return.sv",
    "rtl/top/gen_ramp_xbar.sv",
    "rtl/top/gen_scan_stage.sv",
    "rtl/top/gen_span_ctrl.sv",
    "rtl/top/gen_store_port.sv",
    "rtl/top/paint_gen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "paint_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "paint_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "paint_gen_tb",
    "files": [
      "tb/paint_gen_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflict",
      "+test=ahb",
      "+test=reset_fabric",
      "+test=reset_paint",
      "+test=shapes",
      "+test=rewrite",
      "+test=ramp_ends",
      "+test=ready",
      "+test=gradients",
      "+test=latency_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/paint_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "paint_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/paint_gen/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
