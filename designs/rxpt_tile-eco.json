{
  "top": "rxpt_tile",
  "files": [
    "build/eco/src/rtl/rxpt_pkg.sv",
    "build/eco/src/rtl/rxpt_clock_gate.sv",
    "build/eco/src/rtl/rxpt_deskew.sv",
    "build/eco/src/rtl/rxpt_header_search.sv",
    "build/eco/src/rtl/rxpt_lane.sv",
    "build/eco/src/rtl/rxpt_lane_regs.sv",
    "build/eco/src/rtl/rxpt_loop_filter.sv",
    "build/eco/src/rtl/rxpt_phase_detector.sv",
    "build/eco/src/rtl/rxpt_prbs_checker.sv",
    "build/eco/src/rtl/rxpt_reset_pipe.sv",
    "build/eco/src/rtl/rxpt_skew_max.sv",
    "build/eco/src/rtl/rxpt_tile.sv",
    "build/eco/src/rtl/rxpt_tile_bus.sv",
    "build/eco/src/rtl/rxpt_tile_sum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    }
  ],
  "reset": {
    "port": "tile_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rxpt_tb",
    "files": [
      "build/eco/src/rtl/rxpt_cdc_bridge.sv",
      "build/eco/src/rtl/rxpt_clamp.sv",
      "build/eco/src/rtl/rxpt_ilo_loop.sv",
      "build/eco/src/rtl/rxpt_mgmt_decoder.sv",
      "build/eco/src/rtl/rxpt_output_stage.sv",
      "build/eco/src/rtl/rxpt_phase_gather.sv",
      "build/eco/src/rtl/rxpt_power_seq.sv",
      "build/eco/src/rtl/rxpt_reg_bus.sv",
      "build/eco/src/rtl/rxpt_retrain.sv",
      "build/eco/src/rtl/rxpt_sync.sv",
      "build/eco/src/rtl/rxpt_top.sv",
      "tb/cells/asap7_cells.v",
      "build/eco/src/tb/rxpt_tb_pkg.sv",
      "build/eco/src/tb/rxpt_fe_model.sv",
      "build/eco/src/tb/rxpt_far_end.sv",
      "build/eco/src/tb/rxpt_ref_model.sv",
      "build/eco/src/tb/rxpt_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile_0",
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
      "+test=checker +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/rxpt_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxpt_tile_func.sdc"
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