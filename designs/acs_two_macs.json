{
  "top": "acs_two_macs",
  "files": [
    "build/two_macs/rtl/acs_sync.sv",
    "build/two_macs/rtl/acs_reset_sync.sv",
    "build/two_macs/rtl/acs_clock_gate.sv",
    "build/two_macs/rtl/acs_sram_1p_256x32.sv",
    "build/two_macs/rtl/acs_sram_1p_256x64.sv",
    "build/two_macs/rtl/acs_sram_2p_256x32.sv",
    "build/two_macs/rtl/acs_cmac.sv",
    "build/two_macs/rtl/acs_coef_bank.sv",
    "build/two_macs/rtl/acs_hist_bank.sv",
    "build/two_macs/rtl/acs_fir_engine.sv",
    "build/two_macs/rtl/acs_path.sv",
    "build/two_macs/rtl/acs_spec_mon.sv",
    "build/two_macs/rtl/acs_dev_track.sv",
    "build/two_macs/rtl/acs_bw_ctrl.sv",
    "build/two_macs/rtl/acs_host_if.sv",
    "build/two_macs/rtl/acs_regs.sv",
    "build/two_macs/rtl/acs_mbist.sv",
    "build/two_macs/rtl/acs_two_macs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.512,
      "target_ns": 7.512
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acs_tb",
    "files": [
      "build/two_macs/tb/acs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
      "+test=limits",
      "+test=standby",
      "+test=standby_cases",
      "+test=full_filter"
    ],
    "defines": {
      "ACS_TB_TWO_MACS": "1",
      "ACS_TB_SUSTAINED_WINDOW": "1"
    }
  },
  "spec": "doc/spec.rst",
  "model": "build/two_macs/model/acs_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/acs_func.sdc"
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
