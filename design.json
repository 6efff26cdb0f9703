{
  "top": "doeskin_ipf",
  "files": [
    "rtl/doeskin_ipf.v",
    "rtl/ipf_burst_queue.v",
    "rtl/ipf_clock_gate.v",
    "rtl/ipf_desc_table.v",
    "rtl/ipf_feedback.v",
    "rtl/ipf_issue.v",
    "rtl/ipf_lookup.v",
    "rtl/ipf_regport.v",
    "rtl/ipf_sram_128x64.v",
    "rtl/ipf_sram_256x64.v",
    "rtl/ipf_sync.v",
    "rtl/ipf_tracker.v",
    "rtl/ipf_trigger_bank.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "doeskin_ipf_tb",
    "files": [
      "model/ipf_model.sv",
      "tb/models/ICGx2_ASAP7_75t_L.v",
      "tb/doeskin_ipf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflicts",
      "+test=registers",
      "+test=credits",
      "+test=feedback",
      "+test=rewrite",
      "+test=filter",
      "+test=usefulness",
      "+test=reset_core",
      "+test=reset_transfer",
      "+test=reset_random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ipf_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/doeskin_ipf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_l2_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
