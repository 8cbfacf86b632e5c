{
  "top": "xtc",
  "files": [
    "rtl/xtc_pkg.sv",
    "rtl/xtc_clock_gate.sv",
    "rtl/xtc_reset_sync.sv",
    "rtl/xtc_sram_2p.sv",
    "rtl/xtc_sram_1p.sv",
    "rtl/xtc_raw_writer.sv",
    "rtl/xtc_bank.sv",
    "rtl/xtc_list_store.sv",
    "rtl/xtc_scheduler.sv",
    "rtl/xtc_gather.sv",
    "rtl/xtc_lane.sv",
    "rtl/xtc_lane_fifo.sv",
    "rtl/xtc_out_seq.sv",
    "rtl/xtc_regs.sv",
    "rtl/xtc_axil.sv",
    "rtl/xtc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "clk_cfg", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "xtc_tb",
    "files": ["tb/xtc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tail",
      "+test=backpressure +seed=3",
      "+test=control",
      "+test=list_errors",
      "+test=framing",
      "+test=saturate",
      "+test=reset_core +seed=5",
      "+test=reset_cfg +seed=6",
      "+test=reset_both +seed=7",
      "+test=random +seed=1",
      "+test=saturated"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xtc_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_window_cycles", "claimed": 256},
  "lineage": {"kind": "own", "documents": []}
}
