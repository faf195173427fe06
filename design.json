{
  "top": "menkent_tcr",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/coefficient_bank.sv",
    "rtl/phase_accumulator.sv",
    "rtl/interpolator.sv",
    "rtl/lane_steering.sv",
    "rtl/timing_detector.sv",
    "rtl/trig_table.sv",
    "rtl/carrier_phase.sv",
    "rtl/derotator_lane.sv",
    "rtl/derotator.sv",
    "rtl/slicer.sv",
    "rtl/error_accumulator.sv",
    "rtl/symbol_packer.sv",
    "rtl/reciprocal.sv",
    "rtl/kalman_block.sv",
    "rtl/kalman_filter.sv",
    "rtl/offset_tracker.sv",
    "rtl/apb_slave.sv",
    "rtl/register_file.sv",
    "rtl/apb_interface.sv",
    "rtl/menkent_tcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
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
    "top": "menkent_tcr_tb",
    "files": [
      "tb/menkent_tcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=acq_2001",
      "+test=acq_2004",
      "+test=rate_2100",
      "+test=rate_1995",
      "+test=resets",
      "+test=reset_alone",
      "+test=run_restart",
      "+test=xy_offset",
      "+test=apb_map",
      "+test=reset_defaults"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/menkent_tcr.py",
  "macros": [
    "fakeram7_64x21",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/menkent_tcr/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Dual-Polarization Carrier Phase Recovery Algorithm Based on Simplified Extended Kalman Filter (Li, Wang, Guo, Mu; Acta Optica Sinica 39(11), 2019)",
      "Extended Kalman Based Polarization and Carrier Phase Quickly Tracking for PDM-16QAM (Cao, Yang, Wang et al.; Acta Optica Sinica 34(12), 2014)",
      "Blind Carrier Phase Recovery Methods for Faster-than-Nyquist Coherent Optical Communication Systems (Deng, Li, Zhao; Optical Communication Technology 50(4), 2026)"
    ]
  }
}