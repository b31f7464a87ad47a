{
  "top": "naivasha_qff",
  "files": [
    "rtl/qff_sync.sv",
    "rtl/qff_reset_sync.sv",
    "rtl/qff_clock_gate.sv",
    "rtl/qff_sram.sv",
    "rtl/qff_ingress.sv",
    "rtl/qff_broadcast.sv",
    "rtl/qff_apb.sv",
    "rtl/qff_decide.sv",
    "rtl/qff_sequencer.sv",
    "rtl/qff_playback.sv",
    "rtl/qff_channel.sv",
    "rtl/qff_pair.sv",
    "rtl/naivasha_qff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.0,
      "target_ns": 7.0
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
    "top": "naivasha_qff_tb",
    "files": [
      "tb/qff_model.sv",
      "tb/naivasha_qff_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=r1",
      "+test=r5",
      "+test=notwaiting",
      "+test=apberr",
      "+test=resets",
      "+test=latebranch+scoutrow",
      "+test=fetchrate",
      "+test=delays+resets +seed=2",
      "+test=r5+fetchrate +seed=2",
      "+test=r1+notwaiting +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/qff_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/naivasha_qff_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_branch_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
