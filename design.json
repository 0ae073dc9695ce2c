{
  "top": "swiftlet_dpe",
  "files": [
    "rtl/dpe_sync.sv",
    "rtl/dpe_reset_sync.sv",
    "rtl/dpe_clock_gate.sv",
    "rtl/dpe_sram_256x64.sv",
    "rtl/dpe_pix_rx.sv",
    "rtl/dpe_cdc_fifo.sv",
    "rtl/dpe_unpack.sv",
    "rtl/dpe_background.sv",
    "rtl/dpe_accum_lane.sv",
    "rtl/dpe_cordic.sv",
    "rtl/dpe_unwrap.sv",
    "rtl/dpe_confidence.sv",
    "rtl/dpe_fusion.sv",
    "rtl/dpe_out.sv",
    "rtl/dpe_zone_seq.sv",
    "rtl/dpe_csr.sv",
    "rtl/swiftlet_dpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "clk_pix",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swiftlet_dpe_tb",
    "files": [
      "model/fakeram_256x64.sv",
      "model/dpe_model_pkg.sv",
      "tb/dpe_scene_pkg.sv",
      "tb/dpe_scoreboard_pkg.sv",
      "tb/swiftlet_dpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=reads",
      "+test=saturation",
      "+test=clip",
      "+test=rowlen",
      "+test=outstall",
      "+test=settings",
      "+test=fusion",
      "+test=resets",
      "+test=axil"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpe_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/swiftlet_dpe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
