{
  "top": "acs_compact",
  "files": [
    "build/compact_eco2/rtl/acs_sync.sv",
    "build/compact_eco2/rtl/acs_reset_sync.sv",
    "build/compact_eco2/rtl/acs_clock_gate.sv",
    "build/compact_eco2/rtl/acs_sram_1p_256x32.sv",
    "build/compact_eco2/rtl/acs_sram_1p_256x64.sv",
    "build/compact_eco2/rtl/acs_sram_2p_256x32.sv",
    "build/compact_eco2/rtl/acs_cmac.sv",
    "build/compact_eco2/rtl/acs_coef_bank.sv",
    "build/compact_eco2/rtl/acs_hist_bank.sv",
    "build/compact_eco2/rtl/acs_fir_engine.sv",
    "build/compact_eco2/rtl/acs_path.sv",
    "build/compact_eco2/rtl/acs_spec_mon.sv",
    "build/compact_eco2/rtl/acs_dev_track.sv",
    "build/compact_eco2/rtl/acs_bw_ctrl.sv",
    "build/compact_eco2/rtl/acs_host_if.sv",
    "build/compact_eco2/rtl/acs_regs.sv",
    "build/compact_eco2/rtl/acs_mbist.sv",
    "build/compact_eco2/rtl/acs_compact.sv"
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
      "build/compact_eco2/tb/acs_tb.sv"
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
      "+test=resets",
      "+test=switching",
      "+test=mbist",
      "+test=limits",
      "+test=standby",
      "+test=standby_cases",
      "+test=full_filter",
      "+test=stall"
    ],
    "defines": {
      "ACS_TB_TWO_MACS": "1",
      "ACS_TB_SUSTAINED_WINDOW": "1"
    }
  },
  "spec": "doc/spec.rst",
  "model": "build/compact_eco2/model/acs_model.py",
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
