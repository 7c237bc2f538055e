{
  "top": "cpr_top",
  "files": [
    "build/sp/source/rtl/cpr_pkg.sv",
    "build/sp/source/rtl/cpr_constants_pkg.sv",
    "build/sp/source/rtl/cpr_clock_gate.sv",
    "build/sp/source/rtl/cpr_rotator.sv",
    "build/sp/source/rtl/cpr_slicer.sv",
    "build/sp/source/rtl/cpr_distance.sv",
    "build/sp/source/rtl/cpr_derotator.sv",
    "build/sp/source/rtl/cpr_tile.sv",
    "build/sp/source/rtl/cpr_config.sv",
    "build/sp/source/rtl/cpr_delay_control.sv",
    "build/sp/source/rtl/cpr_delay_bank.sv",
    "build/sp/source/rtl/cpr_delay_pair.sv",
    "build/sp/source/rtl/cpr_feed.sv",
    "build/sp/source/rtl/cpr_format_ram.sv",
    "build/sp/source/rtl/cpr_input_stage.sv",
    "build/sp/source/rtl/cpr_min_search.sv",
    "build/sp/source/rtl/cpr_output_stage.sv",
    "build/sp/source/rtl/cpr_pattern_sequencer.sv",
    "build/sp/source/rtl/cpr_pilot_ram.sv",
    "build/sp/source/rtl/cpr_pilot_sequencer.sv",
    "build/sp/source/rtl/cpr_pilot_unit.sv",
    "build/sp/source/rtl/cpr_reset.sv",
    "build/sp/source/rtl/cpr_response_path.sv",
    "build/sp/source/rtl/cpr_slot_pipeline.sv",
    "build/sp/source/rtl/cpr_sum_tree.sv",
    "build/sp/source/rtl/cpr_top.sv",
    "build/sp/source/rtl/cpr_unwrap.sv",
    "build/sp/source/rtl/cpr_window.sv"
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
  "model": "build/sp/source/model/cpr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "cpr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/cpr_top_sp.sdc"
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
