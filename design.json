{
  "top": "kse",
  "files": [
    "rtl/kit/ihp/kse_sram_1024x64.sv",
    "rtl/kit/ihp/kse_sram_512x64.sv",
    "rtl/kit/ihp/kse_sram_512x32.sv",
    "rtl/kit/ihp/kse_clock_gate.sv",
    "rtl/kit/ihp/kse_sync2.sv",
    "rtl/kit/ihp/kse_reset_sync.sv",
    "rtl/kse_rsqrt_pkg.sv",
    "rtl/kse_fp_add.sv",
    "rtl/kse_fp_mul.sv",
    "rtl/kse_fp_from_int.sv",
    "rtl/kse_rsqrt.sv",
    "rtl/kse_regs.sv",
    "rtl/kse_ring_node.sv",
    "rtl/kse_ring_bridge.sv",
    "rtl/kse_axis_in.sv",
    "rtl/kse_line_window.sv",
    "rtl/kse_seq.sv",
    "rtl/kse_sched.sv",
    "rtl/kse_align.sv",
    "rtl/kse_bcast.sv",
    "rtl/kse_lane_round.sv",
    "rtl/kse_lane.sv",
    "rtl/kse_cal.sv",
    "rtl/kse_ne_store.sv",
    "rtl/kse_solver_weight.sv",
    "rtl/kse_solver.sv",
    "rtl/kse_out.sv",
    "rtl/kse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.928,
      "target_ns": 8.928
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "kse_tb",
    "files": [
      "tb/kse_ring_driver.sv",
      "tb/kse_stream_source.sv",
      "tb/kse_stream_sink.sv",
      "tb/kse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=errors",
      "+test=edges",
      "+test=swap",
      "+test=frames",
      "+test=cal_twice",
      "+test=short_reset",
      "+test=extremes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kse_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/kse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": 12288
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
