# Stage 8: fillers in every row, the final database and its files

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_clocked_stage 7_route
run_hook final

filler_placement $filler_cells
global_connect
check_placement -verbose
check_spares 8_final

# The DEF is written ahead of extraction, which drops the router's patches.
write_stage 8_final
write_def $out/final.def
write_verilog $out/final.v
write_sdc $out/final.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_stage 8_final
write_spares $out/reports/spares.tsv 8_final
run_hook final_done
