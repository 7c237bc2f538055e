# Stage 7: detailed routing, antenna check and repair on extracted wires

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_clocked_stage 6_grt
run_hook route

detailed_route -output_drc $out/reports/7_route.drc.rpt -verbose 1
check_antennas -report_file $out/reports/7_route.antenna.rpt

# last repairs, each round routed and extracted again
# As after the tree, hold is repaired to the margin and no further.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $out/reports/7_route.drc.rpt]
check_antennas -report_file $out/reports/7_route.antenna.rpt

detailed_route -check_only -output_drc $out/reports/7_route.drc.rpt
set report [open $out/reports/7_route.drc.rpt]
set ::drc_count [regexp -all -line {^\s*violation type} [read $report]]
close $report
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage 7_route
report_route 7_route
check_spares 7_route
run_hook route_done
write_stage 7_route
