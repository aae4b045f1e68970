{
  "top": "revelstoke_each",
  "files": [
    "rtl/each_pkg.sv",
    "rtl/each_clock_gate.sv",
    "rtl/each_sync.sv",
    "rtl/each_reset_sync.sv",
    "rtl/each_sync_clear.sv",
    "rtl/each_sram_512x64.sv",
    "rtl/each_sram_512x32.sv",
    "rtl/each_async_fifo.sv",
    "rtl/each_link_flush.sv",
    "rtl/each_link.sv",
    "rtl/each_cmd_parser.sv",
    "rtl/each_cmd_report.sv",
    "rtl/each_cmd.sv",
    "rtl/each_capture.sv",
    "rtl/each_buffer_port.sv",
    "rtl/each_codegen.sv",
    "rtl/each_search.sv",
    "rtl/each_lane.sv",
    "rtl/each_energy.sv",
    "rtl/each_grid_port.sv",
    "rtl/each_peak.sv",
    "rtl/each_finger_fetch.sv",
    "rtl/each_finger_combine.sv",
    "rtl/each_finger.sv",
    "rtl/revelstoke_each.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.477,
      "target_ns": 8.477
    },
    {
      "port": "clk_fab",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "revelstoke_each_tb",
    "files": [
      "tb/revelstoke_each_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls_even",
      "+test=stalls_odd",
      "+test=lanes",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=errors",
      "+test=overrun",
      "+test=config",
      "+test=clipping",
      "+test=symmetric",
      "+test=inserted_chip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/each_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/period.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "J.-W. Kim et al., A Development of DS/CDMA MODEM Architecture and Its Implementation",
      "H. M. Chang, S. R. Ryu and M. H. Sunwoo, Design of a DSSS MODEM Architecture for Wireless LAN"
    ]
  }
}
