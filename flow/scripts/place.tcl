# Stage 4: global placement, repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

read_stage 3_scan
run_hook place

# a buffer at every port
buffer_ports

# timing-driven placement from the scan stage's places, around the tile's fixed bit slices
global_placement -timing_driven -virtual_cts -skip_initial_place -density $place_density
write_def $out/4_gpl.def

# repair
estimate_parasitics -placement
repair_design
if {$design eq "cpr_top" && [clear_channels]} {
  detailed_placement
  estimate_parasitics -placement
}
# bit slices free for repair, which may move them a little
if {$design eq "cpr_tile"} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach register $slice_registers {
      if {[string match "$register*" [$inst getName]]} {
        $inst setPlacementStatus PLACED
      }
    }
  }
}
repair_timing -setup -setup_margin $setup_margin

# legal places
# Legalizing can push cells back into a channel, so the clearing repeats until none is left.
detailed_placement
if {$design eq "cpr_top"} {
  for {set round 0} {$round < 4 && [clear_channels]} {incr round} {
    detailed_placement
  }
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place
run_hook place_done
write_stage 4_place
write_def $out/4_place.def

# congestion of a first global route, for the record only
global_route -verbose -allow_congestion -congestion_report_file $out/reports/4_place.congestion.rpt
