# Worst slacks of the final database under one SDC, for comparing the hand-off SDC with the project's

source [file join [file dirname [info script]] common.tcl]

# The wires are read ahead of the SDC, so that a reference register is chosen on them as in the hand-off SDC.
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_libraries
read_db $out/8_final.odb
read_spef $out/final.spef
read_constraints

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set summary [open $::env(REPLAY_OUT) w]
foreach delay {max min} {
  puts $summary "$delay all [worst -path_delay $delay]"
  puts $summary "$delay from_inputs [worst -path_delay $delay -from [all_inputs]]"
  puts $summary "$delay to_outputs [worst -path_delay $delay -to [all_outputs]]"
}
close $summary
