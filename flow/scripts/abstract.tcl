# Hand-off views of a level: its LEF, and Liberty for one corner per session

source [file join [file dirname [info script]] common.tcl]

set stage $::env(ABSTRACT_STAGE)
set corner $::env(ABSTRACT_CORNER)
set views $out/views
file mkdir $views

read_stage $stage
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
