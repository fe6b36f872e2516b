{
  "generated": "written by scripts/derive_design.py from design.json; change design.json and run the script",
  "top": "coconut_ine",
  "files": [
    "build/sram64/src/rtl/ine_tables_pkg.sv",
    "build/sram64/src/rtl/ine_reset_sync.sv",
    "build/sram64/src/rtl/ine_clock_gate.sv",
    "build/sram64/src/rtl/ine_sram_512x64.sv",
    "build/sram64/src/rtl/ine_recip.sv",
    "build/sram64/src/rtl/ine_llr_queue.sv",
    "build/sram64/src/rtl/ine_regs.sv",
    "build/sram64/src/rtl/ine_sequencer.sv",
    "build/sram64/src/rtl/ine_sample_writer.sv",
    "build/sram64/src/rtl/ine_prefetch.sv",
    "build/sram64/src/rtl/ine_soft_regen.sv",
    "build/sram64/src/rtl/ine_mixture.sv",
    "build/sram64/src/rtl/ine_rescaler.sv",
    "build/sram64/src/rtl/ine_em_updater.sv",
    "build/sram64/src/rtl/ine_mem_ctrl.sv",
    "build/sram64/src/rtl/coconut_ine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "axi_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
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
      "build/sram64/src/tb/tb_stream_checker.sv",
      "build/sram64/src/tb/tb_axi_checker.sv",
      "build/sram64/src/tb/tb_coconut_ine.sv"
    ],
    "inc": [],
    "data": [
      "build/sram64/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/sram64/src/tests/cases",
      "+test=stalls +seed=1 +cases=build/sram64/src/tests/cases",
      "+test=stalls +seed=2 +cases=build/sram64/src/tests/cases",
      "+test=axi +cases=build/sram64/src/tests/cases",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11 +cases=build/sram64/src/tests/cases",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+12 +cases=build/sram64/src/tests/cases",
      "+test=negate +cases=build/sram64/src/tests/cases",
      "+test=floors +cases=build/sram64/src/tests/cases",
      "+test=mu +cases=build/sram64/src/tests/cases",
      "+test=short +verilator+rand+reset+2 +verilator+seed+13 +cases=build/sram64/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/sram64/src/model/ine_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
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
