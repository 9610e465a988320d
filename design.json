{
  "top": "leros_ime",
  "files": [
    "rtl/leros_ime_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_reset.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/revision_cell.sv",
    "rtl/axil_regs.sv",
    "rtl/tap.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mbist_collar.sv",
    "rtl/se_length.sv",
    "rtl/cur_ingest.sv",
    "rtl/ref_ingest.sv",
    "rtl/search_ctrl.sv",
    "rtl/window_read.sv",
    "rtl/sad_lane.sv",
    "rtl/mv_cost.sv",
    "rtl/tracker.sv",
    "rtl/nv_row.sv",
    "rtl/correction.sv",
    "rtl/leros_ime.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.667, "target_ns": 6.667},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axil_aresetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "leros_ime_tb",
    "files": [
      "tb/models/sram_fault_pkg.sv",
      "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
      "tb/leros_ime_tb_pkg.sv",
      "tb/watchdog.sv",
      "tb/stream_source.sv",
      "tb/fv_responder.sv",
      "tb/result_checker.sv",
      "tb/axil_master.sv",
      "tb/tap_driver.sv",
      "tb/leros_ime_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=6.667 +layout_revision=4",
      "+test=widths +period_ns=6.667 +layout_revision=4",
      "+test=wide +period_ns=6.667 +layout_revision=4",
      "+test=backpressure +period_ns=6.667 +layout_revision=4",
      "+test=predictors +period_ns=6.667 +layout_revision=4",
      "+test=frames +period_ns=6.667 +layout_revision=4",
      "+test=strips_late +period_ns=6.667 +layout_revision=4",
      "+test=core_reset +period_ns=6.667 +layout_revision=4",
      "+test=lite_reset +period_ns=6.667 +layout_revision=4",
      "+test=tap_mbist +period_ns=6.667 +layout_revision=4",
      "+test=frame_wrap +period_ns=6.667 +layout_revision=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/leros_ime_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_mb", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
