# Stage 4: global placement, repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_stage 3_scan
run_hook place

# a buffer at every port
buffer_ports

# the port buffers of the eq_* and dm_* lanes join the channels' fence, next to their pins
# With a fence for each channel, a port's fence is the one on its side whose rows hold its pin.
proc channel_group {block port} {
  set group [$block findGroup channel_repeaters]
  if {$group ne "NULL"} {
    return $group
  }
  set side [expr {[string match {eq_*} [$port getName]] ? "west" : "east"}]
  set pin [$port getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach region [$block getRegions] {
    if {![string match "channel_*_$side" [$region getName]]} continue
    foreach box [$region getBoundaries] {
      if {$y >= [$box yMin] && $y <= [$box yMax]} {
        return [$block findGroup "channel_repeaters_[lindex [split [$region getName] _] 1]_$side"]
      }
    }
  }
  error "no channel on the $side side holds the pin of [$port getName]"
}

if {$design eq "cpr_top"} {
  set block [ord::get_db_block]
  set members 0
  foreach port [$block getBTerms] {
    if {![string match {eq_*} [$port getName]] && ![string match {dm_*} [$port getName]]} continue
    set group [channel_group $block $port]
    foreach iterm [[$port getNet] getITerms] {
      $group addInst [$iterm getInst]
      incr members
    }
  }
  puts "channels: $members port buffers in the fence"
}

# timing-driven placement from the scan stage's places, around the tile's fixed bit slices
# The placer only weights nets here and changes no cells. Its own repair passes time the unsized netlist while the
# cells are still spreading, where paths read hundreds of picoseconds worse than after repair, and buy buffers for it.
global_placement -timing_driven -virtual_cts -skip_initial_place -density $place_density -keep_resize_below_overflow 0

# spare clusters, clear of the fixed bit slices, macro halos and channels
place_spares
write_def $out/4_gpl.def

# repair
estimate_parasitics -placement
repair_design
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
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place
check_spares 4_place
run_hook place_done
write_stage 4_place
write_def $out/4_place.def

# congestion of a first global route, for the record only
global_route -verbose -allow_congestion -congestion_report_file $out/reports/4_place.congestion.rpt
