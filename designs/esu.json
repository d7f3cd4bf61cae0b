{
  "top": "esu",
  "files": [
    "rtl/esu_sync.sv",
    "rtl/esu_clock_mux.sv",
    "rtl/esu_clock_gate.sv",
    "rtl/esu_reset.sv",
    "rtl/esu_sram_256x64.sv",
    "rtl/esu_sram_256x128.sv",
    "rtl/esu_sram_64x256.sv",
    "rtl/esu_exp2_rom.sv",
    "rtl/esu_recip_rom.sv",
    "rtl/esu_lane_input.sv",
    "rtl/esu_lane_queue.sv",
    "rtl/esu_lane_scale.sv",
    "rtl/esu_lane_accum.sv",
    "rtl/esu_lane.sv",
    "rtl/esu_ingress.sv",
    "rtl/esu_desc_queue.sv",
    "rtl/esu_lane_choice.sv",
    "rtl/esu_balancer.sv",
    "rtl/esu_router.sv",
    "rtl/esu_merge.sv",
    "rtl/esu_normalizer.sv",
    "rtl/esu_settings.sv",
    "rtl/esu_ring_node.sv",
    "rtl/esu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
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
    "top": "esu_tb",
    "files": [
      "tb/esu_tables_pkg.sv",
      "tb/esu_ref_pkg.sv",
      "tb/esu_tb_random_pkg.sv",
      "tb/esu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=degrees",
      "+test=backpressure",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=mismatch",
      "+test=lanes",
      "+test=scaling",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/esu_model.py",
  "macros": [
    "esu_lane",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/esu/top.mk",
    "sdc": [
      "constraints/esu.func.sdc",
      "constraints/esu.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}