{
  "top": "rsmp",
  "files": [
    "build/rsmp_metal/src/rtl/rsmp_coeff_pkg.sv",
    "build/rsmp_metal/src/rtl/rsmp_clock_gate.sv",
    "build/rsmp_metal/src/rtl/rsmp_sync.sv",
    "build/rsmp_metal/src/rtl/rsmp_sram_2p.sv",
    "build/rsmp_metal/src/rtl/rsmp_input.sv",
    "build/rsmp_metal/src/rtl/rsmp_slot_table.sv",
    "build/rsmp_metal/src/rtl/rsmp_offset_powers.sv",
    "build/rsmp_metal/src/rtl/rsmp_tv_mult.sv",
    "build/rsmp_metal/src/rtl/rsmp_subfilter.sv",
    "build/rsmp_metal/src/rtl/rsmp_branch_sum.sv",
    "build/rsmp_metal/src/rtl/rsmp_scatter.sv",
    "build/rsmp_metal/src/rtl/rsmp_bank.sv",
    "build/rsmp_metal/src/rtl/rsmp_output.sv",
    "build/rsmp_metal/src/rtl/rsmp_timing_bus.sv",
    "build/rsmp_metal/src/rtl/rsmp_regs.sv",
    "build/rsmp_metal/src/rtl/rsmp_bridge_sample.sv",
    "build/rsmp_metal/src/rtl/rsmp_ahb_slave.sv",
    "build/rsmp_metal/src/rtl/rsmp.sv"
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
      "build/rsmp_metal/src/model/rsmp_model.sv",
      "build/rsmp_metal/src/tb/rsmp_tb.sv"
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
      "+test=meet",
      "+test=status"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/rsmp_metal/src/model/rsmp_model.sv",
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
