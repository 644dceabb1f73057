{
  "top": "rxpt_top",
  "files": [
    "rtl/rxpt_pkg.sv",
    "rtl/rxpt_cdc_bridge.sv",
    "rtl/rxpt_clamp.sv",
    "rtl/rxpt_clock_gate.sv",
    "rtl/rxpt_deskew.sv",
    "rtl/rxpt_header_search.sv",
    "rtl/rxpt_ilo_loop.sv",
    "rtl/rxpt_lane.sv",
    "rtl/rxpt_lane_regs.sv",
    "rtl/rxpt_loop_filter.sv",
    "rtl/rxpt_mgmt_decoder.sv",
    "rtl/rxpt_output_stage.sv",
    "rtl/rxpt_phase_detector.sv",
    "rtl/rxpt_phase_gather.sv",
    "rtl/rxpt_power_seq.sv",
    "rtl/rxpt_prbs_checker.sv",
    "rtl/rxpt_reg_bus.sv",
    "rtl/rxpt_reset_pipe.sv",
    "rtl/rxpt_retrain.sv",
    "rtl/rxpt_skew_max.sv",
    "rtl/rxpt_sync.sv",
    "rtl/rxpt_tile.sv",
    "rtl/rxpt_tile_bus.sv",
    "rtl/rxpt_tile_sum.sv",
    "rtl/rxpt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "mgmt_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxpt_tb",
    "files": [
      "tb/cells/asap7_cells.v",
      "tb/rxpt_tb_pkg.sv",
      "tb/rxpt_fe_model.sv",
      "tb/rxpt_far_end.sv",
      "tb/rxpt_ref_model.sv",
      "tb/rxpt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rx_reset +seed=2",
      "+test=both_resets +seed=4 +verilator+rand+reset+2",
      "+test=mgmt_packets +seed=5",
      "+test=lane_toggle +seed=6",
      "+test=wraps +seed=7",
      "+test=skew9 +seed=8",
      "+test=power_header +seed=9",
      "+test=window_edges +seed=10",
      "+test=registers +seed=11",
      "+test=checker +seed=12",
      "+test=repairs +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rxpt_ref_model.sv",
  "macros": [
    "rxpt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxpt_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}