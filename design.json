{
  "top": "cubeb_trk",
  "files": [
    "rtl/cubeb_clock_gate.sv",
    "rtl/cubeb_sync.sv",
    "rtl/cubeb_reset_sync.sv",
    "rtl/cubeb_sram_512x64.sv",
    "rtl/cubeb_sram_256x16.sv",
    "rtl/cubeb_capture.sv",
    "rtl/cubeb_replay.sv",
    "rtl/cubeb_wipeoff.sv",
    "rtl/cubeb_lane.sv",
    "rtl/cubeb_lane_array.sv",
    "rtl/cubeb_fft_cmul.sv",
    "rtl/cubeb_fft.sv",
    "rtl/cubeb_surface.sv",
    "rtl/cubeb_peak.sv",
    "rtl/cubeb_interp.sv",
    "rtl/cubeb_sequencer.sv",
    "rtl/cubeb_regport.sv",
    "rtl/cubeb_registers.sv",
    "rtl/cubeb_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.146,
      "target_ns": 8.146
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cubeb_trk_tb",
    "files": [
      "tb/cubeb_trk_bus.sv",
      "tb/cubeb_trk_bench.sv",
      "tb/cubeb_trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=short",
      "+test=stall +case=rate +density=30 +seed=1",
      "+test=stall +case=groups +density=128 +seed=2",
      "+test=stall +density=250 +seed=3",
      "+test=workload",
      "+test=resets +seed=4",
      "+test=errors +seed=5",
      "+test=overrun +seed=6",
      "+test=edges",
      "+test=cases +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cubeb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "update_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a Multipath Delay Feedback (MDF) FFT processor for OFDM"
    ]
  }
}
