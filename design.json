{
  "top": "gorgona_ifd",
  "files": [
    "rtl/ifd_pkg.sv",
    "rtl/gorgona_ifd.sv",
    "rtl/ifd_accumulator.sv",
    "rtl/ifd_ahb_slave.sv",
    "rtl/ifd_capture.sv",
    "rtl/ifd_clock_gate.sv",
    "rtl/ifd_core.sv",
    "rtl/ifd_cov_store.sv",
    "rtl/ifd_eigen.sv",
    "rtl/ifd_lane.sv",
    "rtl/ifd_operand_feed.sv",
    "rtl/ifd_peak.sv",
    "rtl/ifd_report.sv",
    "rtl/ifd_reset_sync.sv",
    "rtl/ifd_sample_buffer.sv",
    "rtl/ifd_sequencer.sv",
    "rtl/ifd_sram_1p256x64.sv",
    "rtl/ifd_sram_1p512x32.sv",
    "rtl/ifd_sram_2p512x32.sv",
    "rtl/ifd_sync.sv",
    "rtl/ifd_vector_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "clk_sample",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "HCLK",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "HRESETn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gorgona_ifd_tb",
    "files": [
      "tb/gorgona_ifd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=results",
      "+test=workload",
      "+test=sample_reset",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+5 +seed=5",
      "+test=sweep_capture",
      "+test=sweep_release",
      "+test=config",
      "+test=sample_errors",
      "+test=bus_errors",
      "+test=backpressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ifd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gorgona_ifd_func.sdc"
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
