# Worst setup slack through each net in the fan-in of the decided-phase register, for the ECO's choice of taps

source [file join $::env(FLOW_SCRIPTS) common.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set_clock_wires
read_spef $::env(ECO_SPEF)

set ends [get_pins -of_objects [get_cells u_unwrap.phase*] -filter "direction==input"]
set report [open $::env(ECO_SLACK) w]
puts $report "net\tslack_ps"
foreach pin [get_fanin -to $ends -flat -trace_arcs all] {
  if {[get_property $pin direction] ne "output"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set path [find_timing_paths -through $pin -path_delay max]
  if {$path eq ""} continue
  puts $report "[get_full_name $net]\t[format %.1f [get_property $path slack]]"
}
close $report
