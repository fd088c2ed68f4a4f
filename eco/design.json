{
  "top": "gorgona_ifd",
  "files": [
    "build/eco/src/rtl/ifd_pkg.sv",
    "build/eco/src/rtl/gorgona_ifd.sv",
    "build/eco/src/rtl/ifd_accumulator.sv",
    "build/eco/src/rtl/ifd_ahb_slave.sv",
    "build/eco/src/rtl/ifd_capture.sv",
    "build/eco/src/rtl/ifd_clock_gate.sv",
    "build/eco/src/rtl/ifd_core.sv",
    "build/eco/src/rtl/ifd_cov_store.sv",
    "build/eco/src/rtl/ifd_eigen.sv",
    "build/eco/src/rtl/ifd_lane.sv",
    "build/eco/src/rtl/ifd_operand_feed.sv",
    "build/eco/src/rtl/ifd_peak.sv",
    "build/eco/src/rtl/ifd_report.sv",
    "build/eco/src/rtl/ifd_reset_sync.sv",
    "build/eco/src/rtl/ifd_sample_buffer.sv",
    "build/eco/src/rtl/ifd_sequencer.sv",
    "build/eco/src/rtl/ifd_sram_1p256x64.sv",
    "build/eco/src/rtl/ifd_sram_1p512x32.sv",
    "build/eco/src/rtl/ifd_sram_2p512x32.sv",
    "build/eco/src/rtl/ifd_sync.sv",
    "build/eco/src/rtl/ifd_vector_regs.sv"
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
      "build/eco/src/tb/gorgona_ifd_tb.sv"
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
      "+test=core_reset +limit_us=27300",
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
      "constraints/gorgona_ifd_eco_func.sdc"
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
