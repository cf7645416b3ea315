{
  "top": "ova_rx",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_copy.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x16.sv",
    "rtl/adc_input.sv",
    "rtl/tracker_hilbert.sv",
    "rtl/tracker_cordic.sv",
    "rtl/tracker_grid.sv",
    "rtl/tracker_divider.sv",
    "rtl/phase_tracker.sv",
    "rtl/farrow_step.sv",
    "rtl/farrow_detector.sv",
    "rtl/farrow_resampler.sv",
    "rtl/record_writer.sv",
    "rtl/span_control.sv",
    "rtl/fft_addr.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_butterfly.sv",
    "rtl/gate_unit.sv",
    "rtl/fft_engine.sv",
    "rtl/jones_pkg.sv",
    "rtl/jones_lane.sv",
    "rtl/jones_sums.sv",
    "rtl/jones_norm.sv",
    "rtl/jones_format.sv",
    "rtl/jones_fifo.sv",
    "rtl/jones_unit.sv",
    "rtl/reg_port.sv",
    "rtl/cfg_bridge.sv",
    "rtl/ova_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ova_rx_tb",
    "files": [
      "tb/ova_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=busy_access",
      "+test=markers",
      "+test=shortlong",
      "+test=overrun",
      "+test=restart",
      "+test=lowlevel",
      "+test=tone256",
      "+test=directed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ova/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ova_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": "span_cycles_over_jones",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
