# Archivolt-CPR tile constraints at the 1.125 GHz speed grade, func and shift modes (times in ps, loads in fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 888 [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test mode
if {$mode eq "shift"} {
  # Shift: scan_en holds every scan flop on its scan input and every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional: scan_en is tied low outside the block, so the scan muxes and test enables stay off.
  set_case_analysis 0 [get_ports scan_en]
}

# drive and load inside the top
set_load 5 [all_outputs]
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ports against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tile_inputs [get_ports {rst_n sym_* dec_* dly_data* scan_en scan_in*}]
set tile_outputs [get_ports {sum_data* out_data* scan_out*}]

# top side of every input: register or SRAM in the spine, wire and buffers
set_input_delay {*}$outside -max 533 $tile_inputs
set_input_delay {*}$outside -min 20 $tile_inputs

# top side of every output: spine wire and the tile-pair adders or output registers
set_output_delay {*}$outside -max 533 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
