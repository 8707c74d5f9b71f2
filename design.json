{
  "top": "rsmp",
  "files": [
    "rtl/rsmp_coeff_pkg.sv",
    "rtl/rsmp_clock_gate.sv",
    "rtl/rsmp_sync.sv",
    "rtl/rsmp_sram_2p.sv",
    "rtl/rsmp_input.sv",
    "rtl/rsmp_slot_table.sv",
    "rtl/rsmp_offset_powers.sv",
    "rtl/rsmp_tv_mult.sv",
    "rtl/rsmp_subfilter.sv",
    "rtl/rsmp_branch_sum.sv",
    "rtl/rsmp_scatter.sv",
    "rtl/rsmp_bank.sv",
    "rtl/rsmp_output.sv",
    "rtl/rsmp_timing_bus.sv",
    "rtl/rsmp_regs.sv",
    "rtl/rsmp_bridge_sample.sv",
    "rtl/rsmp_ahb_slave.sv",
    "rtl/rsmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "srst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rsmp_tb",
    "files": [
      "model/rsmp_model.sv",
      "tb/rsmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=schedules",
      "+test=rates",
      "+test=saturate",
      "+test=rearm",
      "+test=strobes",
      "+test=sreset",
      "+test=hreset",
      "+test=errors",
      "+test=tone",
      "+test=meet"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rsmp_model.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
