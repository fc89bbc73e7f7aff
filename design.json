{
  "top": "jerash_spf",
  "files": [
    "rtl/jspf_pkg.sv",
    "rtl/jspf_clock_gate.sv",
    "rtl/jspf_root_gate.sv",
    "rtl/jspf_reset_sync.sv",
    "rtl/jspf_sram_256x64.sv",
    "rtl/jspf_sram_256x128.sv",
    "rtl/jspf_regfile_128x64.sv",
    "rtl/jspf_ingress.sv",
    "rtl/jspf_filter.sv",
    "rtl/jspf_vector_buffer.sv",
    "rtl/jspf_expander.sv",
    "rtl/jspf_cand_queue.sv",
    "rtl/jspf_confirm.sv",
    "rtl/jspf_front.sv",
    "rtl/jspf_history.sv",
    "rtl/jspf_dispatch.sv",
    "rtl/jspf_dfa_maps.sv",
    "rtl/jspf_dfa_context.sv",
    "rtl/jspf_match_out.sv",
    "rtl/jspf_back.sv",
    "rtl/jspf_ctl_regs.sv",
    "rtl/jspf_table_write.sv",
    "rtl/jspf_bist.sv",
    "rtl/jspf_stats.sv",
    "rtl/jerash_spf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jerash_spf_tb",
    "files": [
      "tb/jspf_model.sv",
      "tb/jspf_stimulus.sv",
      "tb/jerash_spf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=out_stall",
      "+test=history",
      "+test=filters",
      "+test=tables",
      "+test=resets",
      "+test=bist +test_mode=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/jspf_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/jerash_spf_flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
