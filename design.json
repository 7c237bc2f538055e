{
  "top": "cpr_top",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_constants_pkg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_rotator.sv",
    "rtl/cpr_slicer.sv",
    "rtl/cpr_distance.sv",
    "rtl/cpr_derotator.sv",
    "rtl/cpr_tile.sv",
    "rtl/cpr_config.sv",
    "rtl/cpr_delay_control.sv",
    "rtl/cpr_delay_ram.sv",
    "rtl/cpr_feed.sv",
    "rtl/cpr_format_ram.sv",
    "rtl/cpr_input_stage.sv",
    "rtl/cpr_min_search.sv",
    "rtl/cpr_output_stage.sv",
    "rtl/cpr_pattern_sequencer.sv",
    "rtl/cpr_pilot_ram.sv",
    "rtl/cpr_pilot_sequencer.sv",
    "rtl/cpr_pilot_unit.sv",
    "rtl/cpr_reset.sv",
    "rtl/cpr_response_path.sv",
    "rtl/cpr_slot_pipeline.sv",
    "rtl/cpr_sum_tree.sv",
    "rtl/cpr_top.sv",
    "rtl/cpr_unwrap.sv",
    "rtl/cpr_window.sv"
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
    "top": "cpr_tb",
    "files": [
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/cpr_model.py",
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
      "flow/constraints/cpr_top.sdc"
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
