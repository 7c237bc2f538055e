{
  "top": "cpr_top",
  "files": [
    "build/eco/slip/source/rtl/cpr_pkg.sv",
    "build/eco/slip/source/rtl/cpr_constants_pkg.sv",
    "build/eco/slip/source/rtl/cpr_clock_gate.sv",
    "build/eco/slip/source/rtl/cpr_rotator.sv",
    "build/eco/slip/source/rtl/cpr_slicer.sv",
    "build/eco/slip/source/rtl/cpr_distance.sv",
    "build/eco/slip/source/rtl/cpr_derotator.sv",
    "build/eco/slip/source/rtl/cpr_tile.sv",
    "build/eco/slip/source/rtl/cpr_config.sv",
    "build/eco/slip/source/rtl/cpr_delay_control.sv",
    "build/eco/slip/source/rtl/cpr_delay_ram.sv",
    "build/eco/slip/source/rtl/cpr_feed.sv",
    "build/eco/slip/source/rtl/cpr_format_ram.sv",
    "build/eco/slip/source/rtl/cpr_input_stage.sv",
    "build/eco/slip/source/rtl/cpr_min_search.sv",
    "build/eco/slip/source/rtl/cpr_output_stage.sv",
    "build/eco/slip/source/rtl/cpr_pattern_sequencer.sv",
    "build/eco/slip/source/rtl/cpr_pilot_ram.sv",
    "build/eco/slip/source/rtl/cpr_pilot_sequencer.sv",
    "build/eco/slip/source/rtl/cpr_pilot_unit.sv",
    "build/eco/slip/source/rtl/cpr_reset.sv",
    "build/eco/slip/source/rtl/cpr_response_path.sv",
    "build/eco/slip/source/rtl/cpr_slot_pipeline.sv",
    "build/eco/slip/source/rtl/cpr_sum_tree.sv",
    "build/eco/slip/source/rtl/cpr_top.sv",
    "build/eco/slip/source/rtl/cpr_unwrap.sv",
    "build/eco/slip/source/rtl/cpr_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpr_tb",
    "files": [
      "build/eco/slip/source/tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/slip/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=metric_hold",
      "+test=mixed_formats",
      "+test=near_ties",
      "+test=packets",
      "+test=patterns_long",
      "+test=patterns_short",
      "+test=phase_offsets",
      "+test=pilot_wrap",
      "+test=pilots",
      "+test=resets",
      "+test=review_cases",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/slip/source/model/cpr_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "cpr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/cpr_top_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
