{
  "top": "acs",
  "files": [
    "rtl/acs_sync.sv",
    "rtl/acs_reset_sync.sv",
    "rtl/acs_clock_gate.sv",
    "rtl/acs_sram_1p_256x32.sv",
    "rtl/acs_sram_1p_256x64.sv",
    "rtl/acs_sram_2p_256x32.sv",
    "rtl/acs_cmac.sv",
    "rtl/acs_coef_bank.sv",
    "rtl/acs_hist_bank.sv",
    "rtl/acs_fir_engine.sv",
    "rtl/acs_path.sv",
    "rtl/acs_spec_mon.sv",
    "rtl/acs_dev_track.sv",
    "rtl/acs_bw_ctrl.sv",
    "rtl/acs_host_if.sv",
    "rtl/acs_regs.sv",
    "rtl/acs_mbist.sv",
    "rtl/acs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.512, "target_ns": 7.512},
    {"port": "hclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hrst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "acs_tb",
    "files": ["tb/acs_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle",
      "+test=host_traffic",
      "+test=core_reset",
      "+test=host_reset",
      "+test=switching",
      "+test=mbist",
      "+test=limits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acs_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/acs_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
