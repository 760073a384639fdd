{
  "top": "gaibandha_cal",
  "files": [
    "build/gaibandha_cal_eco/source/rtl/clock_gate.sv",
    "build/gaibandha_cal_eco/source/rtl/gated_register.sv",
    "build/gaibandha_cal_eco/source/rtl/reset_sync.sv",
    "build/gaibandha_cal_eco/source/rtl/sram_256x32.sv",
    "build/gaibandha_cal_eco/source/rtl/select_capture.sv",
    "build/gaibandha_cal_eco/source/rtl/element_correlator.sv",
    "build/gaibandha_cal_eco/source/rtl/interleave_combiner.sv",
    "build/gaibandha_cal_eco/source/rtl/cic_decimator.sv",
    "build/gaibandha_cal_eco/source/rtl/pn_generator.sv",
    "build/gaibandha_cal_eco/source/rtl/lms_canceller.sv",
    "build/gaibandha_cal_eco/source/rtl/halfband_decimator.sv",
    "build/gaibandha_cal_eco/source/rtl/cal_channel.sv",
    "build/gaibandha_cal_eco/source/rtl/core_config.sv",
    "build/gaibandha_cal_eco/source/rtl/axil_regs.sv",
    "build/gaibandha_cal_eco/source/rtl/chirp_control.sv",
    "build/gaibandha_cal_eco/source/rtl/chirp_buffer.sv",
    "build/gaibandha_cal_eco/source/rtl/stream_readout.sv",
    "build/gaibandha_cal_eco/source/rtl/gaibandha_cal.sv"
  ],
  "inc": [],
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
      "CASE_SET": "eco"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/gaibandha_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gaibandha_cal_func.sdc"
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
