{
  "top": "vvc_alf",
  "files": [
    "rtl/alf_pkg.sv",
    "rtl/alf_ahb_slave.sv",
    "rtl/alf_booth_encode.sv",
    "rtl/alf_booth_rows.sv",
    "rtl/alf_ccalf.sv",
    "rtl/alf_chroma_lane.sv",
    "rtl/alf_classify.sv",
    "rtl/alf_clock_gate.sv",
    "rtl/alf_coef.sv",
    "rtl/alf_csa_tree.sv",
    "rtl/alf_engine_queue.sv",
    "rtl/alf_filter_sum.sv",
    "rtl/alf_fixed_map.sv",
    "rtl/alf_line_store.sv",
    "rtl/alf_luma_lane.sv",
    "rtl/alf_regs.sv",
    "rtl/alf_regs_core.sv",
    "rtl/alf_reset_sync.sv",
    "rtl/alf_ring.sv",
    "rtl/alf_sram_2p.sv",
    "rtl/alf_sram_sp.sv",
    "rtl/alf_stripe.sv",
    "rtl/alf_sync.sv",
    "rtl/alf_window.sv",
    "rtl/vvc_alf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ahb_hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "vvc_alf_tb",
    "files": ["tb/vvc_alf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=ctu32",
      "+test=ctu64,main_direction",
      "+test=ctu128",
      "+test=wide",
      "+test=swap",
      "+test=slot_rules,overload",
      "+test=core_reset,output_hold,core_reset_access,core_reset_slow_fabric",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=ahb_errors",
      "+test=counters"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/alf_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
