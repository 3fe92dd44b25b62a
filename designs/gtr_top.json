{
  "top": "gtr_top",
  "files": [
    "rtl/gtr_coef_pkg.sv",
    "rtl/gtr_clock_gate.sv",
    "rtl/gtr_tile_delay.sv",
    "rtl/gtr_tile_detector.sv",
    "rtl/gtr_tile_filter.sv",
    "rtl/gtr_tile_frame.sv",
    "rtl/gtr_tile_input.sv",
    "rtl/gtr_tile_loop.sv",
    "rtl/gtr_tile_phase.sv",
    "rtl/gtr_tile_reliability.sv",
    "rtl/gtr_tile_tap.sv",
    "rtl/gtr_tile.sv",
    "rtl/gtr_seed_pkg.sv",
    "rtl/gtr_sync.sv",
    "rtl/gtr_sram_256x64.sv",
    "rtl/gtr_top_buffer.sv",
    "rtl/gtr_top_capture.sv",
    "rtl/gtr_top_config_port.sv",
    "rtl/gtr_top_feeder.sv",
    "rtl/gtr_top_loop.sv",
    "rtl/gtr_top_normalizer.sv",
    "rtl/gtr_top_output.sv",
    "rtl/gtr_top_packer.sv",
    "rtl/gtr_top_registers.sv",
    "rtl/gtr_top_reset.sv",
    "rtl/gtr_top_row.sv",
    "rtl/gtr_top_setting.sv",
    "rtl/gtr_top_tree.sv",
    "rtl/gtr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gtr_tb",
    "files": [
      "tb/gtr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps,false_lock_band,average_stop",
      "+test=erasures,false_lock_edges",
      "+test=dropout,weights,false_lock",
      "+test=defect,false_lock_coast",
      "+test=saturation,false_lock_fast,false_lock_loop",
      "+test=slips,false_lock_slow,settings_stop",
      "+test=rounding,track_errors,false_lock_states",
      "+test=backpressure",
      "+test=latency,false_lock_reset",
      "+test=resets",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gtr_model.py",
  "macros": [
    "fakeram_256x64",
    "gtr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gtr_top/setup.tcl",
    "sdc": [
      "constraints/gtr_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
