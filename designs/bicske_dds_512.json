{
  "top": "bicske_dds_512",
  "files": [
    "rtl/common/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv",
    "rtl/derivative/*.sv"
  ],
  "inc": [
    "rtl/top"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bicske_dds_512_tb",
    "files": [
      "tb/bicske_dds_bench_pkg.sv",
      "tb/d512/bicske_dds_512_bench_pkg.sv",
      "tb/d512/bicske_dds_512_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=ramps +pclk_offset_ns=8.3",
      "+test=realign,bist_resets,presetn_waiting,presetn_status +pclk_offset_ns=4.7",
      "+test=workload",
      "+test=latency,bist_run +pclk_offset_ns=2.1",
      "+test=apb +pclk_offset_ns=2.9",
      "+test=access_order +pclk_offset_ns=1.7",
      "+test=sram_race,bist_offsets +pclk_offset_ns=6.1",
      "+test=reset_core +pclk_offset_ns=3.7",
      "+test=reset_apb +pclk_offset_ns=5.3",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5 +pclk_offset_ns=7.1",
      "+test=reset_sweep,bist_scan +pclk_ns=20.13 +pclk_offset_ns=0.4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/*.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "dds_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bicske_dds.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
