{
  "top": "gaibandha_cal_x4",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/select_capture.sv",
    "rtl/element_correlator.sv",
    "rtl/interleave_combiner.sv",
    "rtl/cic_decimator.sv",
    "rtl/pn_generator.sv",
    "rtl/lms_canceller.sv",
    "rtl/halfband_decimator.sv",
    "rtl/cal_channel.sv",
    "rtl/core_config.sv",
    "rtl/axil_regs.sv",
    "rtl/chirp_control.sv",
    "rtl/chirp_buffer.sv",
    "rtl/stream_readout.sv",
    "rtl/gaibandha_cal.sv",
    "rtl/gaibandha_cal_x4.sv"
  ],
  "inc": [],
  "defines": {
    "ELEMENT_REMAINDER": "1",
    "ADAPT_RESET_CLEAR": "1"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "axil_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gaibandha_cal_tb",
    "files": [
      "tb/gaibandha_cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    ],
    "defines": {
      "NUM_CHANNELS": "4",
      "TOP": "gaibandha_cal_x4",
      "ELEMENT_REMAINDER": "1",
      "ADAPT_RESET_CLEAR": "1"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/gaibandha_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "cal_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gaibandha_cal_x4/settings.tcl",
    "sdc": [
      "constraints/gaibandha_cal_x4_func.sdc"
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
