{
  "top": "basalt_rx",
  "files": [
    "build/stepb/rtl/sync_cell.sv",
    "build/stepb/rtl/reset_sync.sv",
    "build/stepb/rtl/clock_gate.sv",
    "build/stepb/rtl/sram_1024x64.sv",
    "build/stepb/rtl/chip_lfsr.sv",
    "build/stepb/rtl/sincos8.sv",
    "build/stepb/rtl/port_skid.sv",
    "build/stepb/rtl/bank_port.sv",
    "build/stepb/rtl/bank_channel.sv",
    "build/stepb/rtl/bank_arbiter.sv",
    "build/stepb/rtl/raw_writer.sv",
    "build/stepb/rtl/seeder.sv",
    "build/stepb/rtl/sample_banks.sv",
    "build/stepb/rtl/detector_lane.sv",
    "build/stepb/rtl/diff_detector.sv",
    "build/stepb/rtl/cordic_vector.sv",
    "build/stepb/rtl/coherent_estimator.sv",
    "build/stepb/rtl/canceller.sv",
    "build/stepb/rtl/packet_scheduler.sv",
    "build/stepb/rtl/apb_bridge.sv",
    "build/stepb/rtl/apb_regfile.sv",
    "build/stepb/rtl/basalt_rx.sv"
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
      "+test=workload +case=workload +stepping=b",
      "+test=collision +case=collision +case2=retry_update +stepping=b",
      "+test=collision +case=collision +early_release +stepping=b",
      "+test=single +case=strong_single +contention=preamble_overlap +throttle=17 +stepping=b",
      "+test=decode +case=doppler_pos +case2=doppler_neg +case3=ring_wrap +stepping=b",
      "+test=decode +case=step_drain +step_at_word=32 +case2=peak_lanes +case3=preamble_overlap +stepping=b",
      "+test=step +case=collision +step_returns +stepping=b",
      "+test=disable +case=collision +step_counter=strong_single +stepping=b",
      "+test=core_reset +case=strong_single +stepping=b",
      "+test=apb_reset +case=strong_single +stepping=b",
      "+test=queue +case=noise_low_threshold +early_return=strong_single +stepping=b",
      "+test=registers +saturation=saturation +stepping=b"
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
