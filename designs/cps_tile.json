{
  "top": "cps_tile",
  "files": [
    "rtl/cps_fp_pkg.sv",
    "rtl/cps_pkg.sv",
    "rtl/cps_tile_pkg.sv",
    "rtl/cps_clock_gate.sv",
    "rtl/cps_fadd_align.sv",
    "rtl/cps_fadd_round.sv",
    "rtl/cps_fadd_sum.sv",
    "rtl/cps_fadd.sv",
    "rtl/cps_derivatives.sv",
    "rtl/cps_tile_carry_save.sv",
    "rtl/cps_tile_enable.sv",
    "rtl/cps_edge_test.sv",
    "rtl/cps_mean_snap.sv",
    "rtl/cps_fcsa.sv",
    "rtl/cps_fmul.sv",
    "rtl/cps_fbooth.sv",
    "rtl/cps_frcp.sv",
    "rtl/cps_plane_eval.sv",
    "rtl/cps_perspective.sv",
    "rtl/cps_sample_search.sv",
    "rtl/cps_tile_capture.sv",
    "rtl/cps_tile_output.sv",
    "rtl/cps_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cps_tb",
    "files": [
      "rtl/cps_top_pkg.sv",
      "rtl/cps_sync.sv",
      "rtl/cps_apb_target.sv",
      "rtl/cps_collector.sv",
      "rtl/cps_command.sv",
      "rtl/cps_feeder.sv",
      "rtl/cps_ingress.sv",
      "rtl/cps_sram_256x128.sv",
      "rtl/cps_primitive_buffer.sv",
      "rtl/cps_reset_sync.sv",
      "rtl/cps_reset_stages.sv",
      "rtl/cps_result_or.sv",
      "rtl/cps_sram_64x256.sv",
      "rtl/cps_sample_tables.sv",
      "rtl/cps_top.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/cells/ICGx1_ASAP7_75t_R.v",
      "tb/cps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=sparse",
      "+test=tables",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb_errors",
      "+test=special",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cps_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cps_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
