{
  "top": "maesteg",
  "files": [
    "rtl/maesteg_pkg.sv",
    "rtl/best_two.sv",
    "rtl/bist_compare.sv",
    "rtl/bist_port.sv",
    "rtl/cand_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/datapath.sv",
    "rtl/fe_rx.sv",
    "rtl/maesteg.sv",
    "rtl/maesteg_core.sv",
    "rtl/mbist.sv",
    "rtl/read_crossbar.sv",
    "rtl/reg_file.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_cells.sv",
    "rtl/ring_if.sv",
    "rtl/search_issue.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/seed_queue.sv",
    "rtl/slot_timer.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/stub_fifo.sv",
    "rtl/stub_tx.sv",
    "rtl/sync_2ff.sv",
    "rtl/tdmon.sv",
    "rtl/top_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_xing",
      "period_ns": 26.085,
      "target_ns": 26.085
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maesteg_tb",
    "files": [
      "tb/maesteg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=config",
      "+test=edges",
      "+test=errors",
      "+test=overload",
      "+test=random",
      "+test=reset_chip",
      "+test=reset_domains",
      "+test=wrap",
      "+test=mask"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/maesteg_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "tdmon"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/maesteg_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A readout chip for an L1 tracking trigger using asynchronous logic, sections 1 and 2.1.2"
    ]
  }
}
