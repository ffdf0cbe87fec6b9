{
  "top": "bicske_dds",
  "files": [
    "build/eco/tree/rtl/common/*.sv",
    "build/eco/tree/rtl/tile/*.sv",
    "build/eco/tree/rtl/top/*.sv"
  ],
  "inc": [],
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
    "top": "bicske_dds_tb",
    "files": [
      "build/eco/tree/tb/*.sv"
    ],
    "inc": [
      "build/eco/tree/tb"
    ],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=dac_enable +pclk_offset_ns=6.7 +case_root=build/eco/tree/tests/cases/",
      "+test=realign +pclk_offset_ns=4.7 +case_root=build/eco/tree/tests/cases/",
      "+test=ramps +pclk_offset_ns=8.3 +case_root=build/eco/tree/tests/cases/",
      "+test=workload +case_root=build/eco/tree/tests/cases/",
      "+test=latency +pclk_offset_ns=2.1 +case_root=build/eco/tree/tests/cases/",
      "+test=apb +pclk_offset_ns=2.9 +case_root=build/eco/tree/tests/cases/",
      "+test=sram_race +pclk_offset_ns=6.1 +case_root=build/eco/tree/tests/cases/",
      "+test=reset_core +pclk_offset_ns=3.7 +case_root=build/eco/tree/tests/cases/",
      "+test=reset_apb +pclk_offset_ns=5.3 +case_root=build/eco/tree/tests/cases/",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7 +case_root=build/eco/tree/tests/cases/",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5 +pclk_offset_ns=7.1 +case_root=build/eco/tree/tests/cases/",
      "+test=reset_sweep +pclk_ns=20.13 +pclk_offset_ns=0.4 +case_root=build/eco/tree/tests/cases/"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/tree/model/*.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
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
