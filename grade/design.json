{
  "generated": "written by scripts/derive_design.py from design.json; change design.json and run the script",
  "top": "coconut_ine",
  "files": [
    "rtl/ine_tables_pkg.sv",
    "rtl/ine_reset_sync.sv",
    "rtl/ine_clock_gate.sv",
    "rtl/ine_sram_512x32.sv",
    "rtl/ine_recip.sv",
    "rtl/ine_regs.sv",
    "rtl/ine_sequencer.sv",
    "rtl/ine_sample_writer.sv",
    "rtl/ine_prefetch.sv",
    "rtl/ine_soft_regen.sv",
    "rtl/ine_mixture.sv",
    "rtl/ine_rescaler.sv",
    "rtl/ine_em_updater.sv",
    "rtl/ine_mem_ctrl.sv",
    "rtl/coconut_ine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.576,
      "target_ns": 7.576
    },
    {
      "port": "axi_clk",
      "period_ns": 15.152,
      "target_ns": 15.152
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_coconut_ine",
    "files": [
      "tb/tb_stream_checker.sv",
      "tb/tb_axi_checker.sv",
      "tb/tb_coconut_ine.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=axi",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=negate",
      "+test=floors",
      "+test=mu",
      "+test=short +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ine_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/coconut_ine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
