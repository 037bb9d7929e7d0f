{
  "top": "tdec",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/parity_bank.v",
    "rtl/llr_bank.v",
    "rtl/siso_acs.v",
    "rtl/siso_llr.v",
    "rtl/siso_engine.v",
    "rtl/siso_pair.v",
    "rtl/net_settings.v",
    "rtl/qpp_agen.v",
    "rtl/bank_net.v",
    "rtl/tail_unit.v",
    "rtl/llr_input.v",
    "rtl/dec_output.v",
    "rtl/sequencer.v",
    "rtl/apb_regs.v",
    "rtl/tdec.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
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
    "top": "tdec_tb",
    "files": [
      "tb/tdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 17,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=mid",
      "+test=big_small",
      "+test=iter",
      "+test=saturated",
      "+test=malformed",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_core +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tdec_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "siso_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/common/settings.tcl",
    "sdc": [
      "constraints/tdec_120.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
