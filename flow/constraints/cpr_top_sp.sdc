# Archivolt-CPR top constraints for the single-port memory set, func and shift modes (times in ps, loads in fF)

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
  create_clock -name clk -period 941 [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAMs
# Their views are typical only, so their delays carry 10% instead of 5%, and their setup and hold times grow by 10%.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# test mode
if {$mode eq "shift"} {
  # Shift: scan_en holds every scan flop on its scan input and every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional: scan_en is tied low outside the block, so the scan muxes and test enables stay off.
  set_case_analysis 0 [get_ports scan_en]
}

# drive and load
set_load 5 [all_outputs]
set_load 10 [get_ports dm_*]
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ports against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# equalizer, west edge
set_input_delay {*}$outside -max 376 [get_ports eq_*]
set_input_delay {*}$outside -min 0 [get_ports eq_*]

# demapper, east edge across a channel
set_output_delay {*}$outside -max 470 [get_ports dm_*]
set_output_delay {*}$outside -min 0 [get_ports dm_*]

# reset and scan enable, south edge
set_input_delay {*}$outside -max 376 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en}]

# scan chain ends, south edge
# They switch only in shift, so their budgets are short and leave the functional period to the chains inside.
set_input_delay {*}$outside -max 200 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
