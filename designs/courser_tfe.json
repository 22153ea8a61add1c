{
  "top": "courser_tfe",
  "files": [
    "rtl/tfe_pkg.sv",
    "rtl/courser_tfe.sv",
    "rtl/tfe_arbiter.sv",
    "rtl/tfe_clear_timer.sv",
    "rtl/tfe_clock_gate.sv",
    "rtl/tfe_clock_mux.sv",
    "rtl/tfe_clock_or2.sv",
    "rtl/tfe_clock_or3.sv",
    "rtl/tfe_cordic.sv",
    "rtl/tfe_estimator.sv",
    "rtl/tfe_fit.sv",
    "rtl/tfe_history.sv",
    "rtl/tfe_lane.sv",
    "rtl/tfe_lane_accum.sv",
    "rtl/tfe_lane_compress.sv",
    "rtl/tfe_lane_products.sv",
    "rtl/tfe_lane_return.sv",
    "rtl/tfe_lane_round.sv",
    "rtl/tfe_lane_tree.sv",
    "rtl/tfe_mailbox.sv",
    "rtl/tfe_packet.sv",
    "rtl/tfe_receiver.sv",
    "rtl/tfe_regfile.sv",
    "rtl/tfe_reset_sync.sv",
    "rtl/tfe_sram_256x64.sv",
    "rtl/tfe_sync2.sv",
    "rtl/tfe_test_clock_mux.sv",
    "rtl/tfe_unwrap.sv",
    "rtl/tfe_window.sv",
    "rtl/tfe_word.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_b",
      "period_ns": 1.333,
      "target_ns": 1.333
    },
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lane_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "courser_tfe_tb",
    "files": [
      "tb/tfe_tb_pkg.sv",
      "tb/courser_tfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_a",
      "+test=workload_b",
      "+test=mixed_clocks",
      "+test=reset_core",
      "+test=reset_lane,clear_storm,clear_latency",
      "+test=reset_min +seed=7",
      "+test=packets",
      "+test=window,window_exact",
      "+test=commit,commit_burst",
      "+test=fullscale",
      "+test=wrap",
      "+test=history"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tfe_model.py",
  "macros": [
    "fakeram_256x64",
    "tfe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/courser_tfe/config.mk",
    "sdc": [
      "constraints/courser_tfe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_latency_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
