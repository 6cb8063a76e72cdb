{
  "top": "agc_quad",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/agc_gain.sv",
    "rtl/agc_asym.sv",
    "rtl/agc_baseline.sv",
    "rtl/agc_slicer.sv",
    "rtl/agc_ta_detect.sv",
    "rtl/agc_track.sv",
    "rtl/agc_lms.sv",
    "rtl/bist_collar.sv",
    "rtl/agc_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ajka_agc_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_1p_256x64.sv",
      "rtl/pt_stage.sv",
      "rtl/agc_track_regs.sv",
      "rtl/agc_regfile.sv",
      "rtl/agc_capture.sv",
      "rtl/mbist_ctrl.sv",
      "rtl/jtag_tap.sv",
      "rtl/ajka_agc.sv",
      "tb/agc_model.sv",
      "tb/ajka_agc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "instance": "dut.u_quad1",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=loops",
      "+test=passthrough",
      "+test=ta",
      "+test=regs",
      "+test=capture",
      "+test=mbist",
      "+test=resets",
      "+test=gaps",
      "+test=bist_abort",
      "+test=tap_update"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/agc_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/agc_quad_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
