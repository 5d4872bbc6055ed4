{
  "top": "churr_demod",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sample_ram.sv",
    "rtl/symbol_ram.sv",
    "rtl/rx_lane.sv",
    "rtl/sample_store.sv",
    "rtl/slot_timer.sv",
    "rtl/despreader.sv",
    "rtl/cov_estimator.sv",
    "rtl/weight_solver.sv",
    "rtl/symbol_store.sv",
    "rtl/combiner.sv",
    "rtl/ring_if.sv",
    "rtl/churr_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dclk",
      "period_ns": 8.477,
      "target_ns": 8.477
    },
    {
      "port": "rxclk0",
      "period_ns": 33.908,
      "target_ns": 33.908
    },
    {
      "port": "rxclk1",
      "period_ns": 33.908,
      "target_ns": 33.908
    },
    {
      "port": "rclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dclk_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rclk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "churr_demod_tb",
    "files": [
      "tb/churr_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_offset",
      "+test=offset_range",
      "+test=stall",
      "+test=drain_rules",
      "+test=burst_queue",
      "+test=config_change",
      "+test=reset_dclk",
      "+test=reset_lanes",
      "+test=ring",
      "+test=lane_faults",
      "+test=write_queue"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/churr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/churr_demod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_combine_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
