{
  "top": "doha_lkp",
  "files": [
    "rtl/lkp_sync.sv",
    "rtl/lkp_reset_sync.sv",
    "rtl/lkp_clock_gate.sv",
    "rtl/lkp_handshake.sv",
    "rtl/lkp_apb_regs.sv",
    "rtl/lkp_sram_256x64.sv",
    "rtl/lkp_sram_64x256.sv",
    "rtl/lkp_run_banks.sv",
    "rtl/lkp_prefetch.sv",
    "rtl/lkp_sort.sv",
    "rtl/lkp_merge.sv",
    "rtl/lkp_stream_in.sv",
    "rtl/lkp_stream_out.sv",
    "rtl/lkp_add_mod.sv",
    "rtl/lkp_mul_mod.sv",
    "rtl/lkp_quotient.sv",
    "rtl/lkp_build.sv",
    "rtl/lkp_fill.sv",
    "rtl/lkp_ctrl.sv",
    "rtl/doha_lkp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "doha_lkp_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/lkp_model_pkg.sv",
      "tb/doha_lkp_tb.sv",
      "tb/gate_rules.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=errors",
      "+test=build_edge",
      "+test=merge_disjoint",
      "+test=merge_level",
      "+test=long_passes",
      "+test=apb",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=4",
      "+test=test_mode +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lkp_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/doha_lkp_func.sdc"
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
