{
  "top": "dds_tile",
  "files": [
    "rtl/common/*.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bicske_dds_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=updates",
      "+test=realign +pclk_offset_ns=4.7",
      "+test=ramps +pclk_offset_ns=8.3",
      "+test=workload",
      "+test=latency +pclk_offset_ns=2.1",
      "+test=apb +pclk_offset_ns=2.9",
      "+test=sram_race +pclk_offset_ns=6.1",
      "+test=reset_core +pclk_offset_ns=3.7 +period_ns=7.5",
      "+test=reset_apb +pclk_offset_ns=5.3 +period_ns=7.5",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5 +pclk_offset_ns=7.1",
      "+test=reset_sweep +pclk_ns=20.13 +pclk_offset_ns=0.4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/*.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dds_tile.sdc"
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
