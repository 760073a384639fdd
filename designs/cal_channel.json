{
  "top": "cal_channel",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/select_capture.sv",
    "rtl/element_correlator.sv",
    "rtl/interleave_combiner.sv",
    "rtl/cic_decimator.sv",
    "rtl/pn_generator.sv",
    "rtl/lms_canceller.sv",
    "rtl/halfband_decimator.sv",
    "rtl/cal_channel.sv"
  ],
  "inc": [],
  "defines": {
    "ELEMENT_REMAINDER": "1"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gaibandha_cal_tb",
    "files": [
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
      "rtl/reset_sync.sv",
      "rtl/sram_256x32.sv",
      "rtl/core_config.sv",
      "rtl/axil_regs.sv",
      "rtl/chirp_control.sv",
      "rtl/chirp_buffer.sv",
      "rtl/stream_readout.sv",
      "rtl/gaibandha_cal.sv",
      "rtl/gaibandha_cal_x4.sv",
      "tb/gaibandha_cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "defines": {
      "NUM_CHANNELS": "4",
      "TOP": "gaibandha_cal_x4",
      "ELEMENT_REMAINDER": "1",
      "ADAPT_RESET_CLEAR": "1"
    },
    "instance": "dut.u_core.g_channel[0].u_channel",
    "plusargs": [
      "+test=workload",
      "+test=long_backpressure",
      "+test=chirp_length",
      "+test=registers",
      "+test=saturation",
      "+test=pn_toggle +more=lms_after_scan",
      "+test=combiner",
      "+test=reset_core",
      "+test=reset_axil +more=reset_axil_hold",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=select_patterns +more=element_dead_zone:element_settings:element_shift_drop",
      "+test=convergence"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gaibandha_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cal_channel/settings.tcl",
    "sdc": [
      "constraints/cal_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
