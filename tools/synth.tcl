# gatesyn script: one level at the slow corner, registers kept for the scan swap and the equivalence check

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports
set_thread_count $::env(SYNTH_THREADS)

# slow corner, three thresholds, macros last
read_liberty {*}$::env(SYNTH_LIBS)
if {[info exists ::env(SYNTH_MACRO_LIBS)] && $::env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}
read_lef {*}$::env(SYNTH_LEFS)

# barred cells, so that every flop is a DFFHQN with an SDFH twin
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set rtl_options [list -top $top -library_dir $::env(SYNTH_LIBRARY_DIR)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# constraints: the level's own SDC in the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

# reports
report_results > $out/reports/synth_results.rpt
report_estimate -path_count 4 > $out/reports/synth_estimate.rpt
report_cell_usage -flat > $out/reports/synth_cells.rpt
report_checks -path_count 20 > $out/reports/synth_paths.rpt

write_netlist $out/synth.v
