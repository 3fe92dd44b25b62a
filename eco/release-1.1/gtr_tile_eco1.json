{
  "top": "gtr_tile",
  "files": [
    "build/eco1/src/rtl/gtr_coef_pkg.sv",
    "build/eco1/src/rtl/gtr_clock_gate.sv",
    "build/eco1/src/rtl/gtr_tile_delay.sv",
    "build/eco1/src/rtl/gtr_tile_detector.sv",
    "build/eco1/src/rtl/gtr_tile_filter.sv",
    "build/eco1/src/rtl/gtr_tile_frame.sv",
    "build/eco1/src/rtl/gtr_tile_input.sv",
    "build/eco1/src/rtl/gtr_tile_loop.sv",
    "build/eco1/src/rtl/gtr_tile_phase.sv",
    "build/eco1/src/rtl/gtr_tile_reliability.sv",
    "build/eco1/src/rtl/gtr_tile_tap.sv",
    "build/eco1/src/rtl/gtr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gtr_tb",
    "files": [
      "build/eco1/src/rtl/gtr_seed_pkg.sv",
      "build/eco1/src/rtl/gtr_sync.sv",
      "build/eco1/src/rtl/gtr_sram_256x64.sv",
      "build/eco1/src/rtl/gtr_top_buffer.sv",
      "build/eco1/src/rtl/gtr_top_capture.sv",
      "build/eco1/src/rtl/gtr_top_config_port.sv",
      "build/eco1/src/rtl/gtr_top_feeder.sv",
      "build/eco1/src/rtl/gtr_top_loop.sv",
      "build/eco1/src/rtl/gtr_top_normalizer.sv",
      "build/eco1/src/rtl/gtr_top_output.sv",
      "build/eco1/src/rtl/gtr_top_packer.sv",
      "build/eco1/src/rtl/gtr_top_registers.sv",
      "build/eco1/src/rtl/gtr_top_reset.sv",
      "build/eco1/src/rtl/gtr_top_row.sv",
      "build/eco1/src/rtl/gtr_top_setting.sv",
      "build/eco1/src/rtl/gtr_top_tree.sv",
      "build/eco1/src/rtl/gtr_top.sv",
      "build/eco1/src/tb/gtr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.gen_tile[0].u_tile",
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=gaps,false_lock_band +cases=build/eco1/src/tests/cases",
      "+test=erasures,false_lock_edges +cases=build/eco1/src/tests/cases",
      "+test=dropout,weights,false_lock +cases=build/eco1/src/tests/cases",
      "+test=defect,false_lock_coast +cases=build/eco1/src/tests/cases",
      "+test=saturation,false_lock_fast,false_lock_loop +cases=build/eco1/src/tests/cases",
      "+test=slips,false_lock_slow +cases=build/eco1/src/tests/cases",
      "+test=rounding,track_errors,false_lock_states +cases=build/eco1/src/tests/cases",
      "+test=backpressure +cases=build/eco1/src/tests/cases",
      "+test=latency,false_lock_reset +cases=build/eco1/src/tests/cases",
      "+test=resets +cases=build/eco1/src/tests/cases",
      "+test=registers +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/gtr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gtr_tile/setup.tcl",
    "sdc": [
      "constraints/gtr_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
