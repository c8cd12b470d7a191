{
  "top": "basalt_rx",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1024x64.sv",
    "rtl/chip_lfsr.sv",
    "rtl/sincos8.sv",
    "rtl/port_skid.sv",
    "rtl/bank_port.sv",
    "rtl/bank_channel.sv",
    "rtl/bank_arbiter.sv",
    "rtl/raw_writer.sv",
    "rtl/seeder.sv",
    "rtl/sample_banks.sv",
    "rtl/detector_lane.sv",
    "rtl/diff_detector.sv",
    "rtl/cordic_vector.sv",
    "rtl/coherent_estimator.sv",
    "rtl/canceller.sv",
    "rtl/packet_scheduler.sv",
    "rtl/apb_bridge.sv",
    "rtl/apb_regfile.sv",
    "rtl/basalt_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "basalt_rx_tb",
    "files": [
      "tb/basalt_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=collision +case=collision +case2=retry_update",
      "+test=collision +case=collision +early_release",
      "+test=single +case=strong_single +contention=preamble_overlap +throttle=17",
      "+test=decode +case=doppler_pos +case2=doppler_neg +case3=ring_wrap +case4=late_candidate",
      "+test=decode +case=step_drain +step_at_word=32 +case2=peak_lanes +case3=preamble_overlap +case4=fractional_timing",
      "+test=step +case=collision +step_returns",
      "+test=disable +case=collision +step_counter=strong_single",
      "+test=core_reset +case=strong_single",
      "+test=apb_reset +case=strong_single",
      "+test=queue +case=noise_low_threshold +early_return=strong_single",
      "+test=registers +saturation=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/basalt_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/basalt_rx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_cancel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
