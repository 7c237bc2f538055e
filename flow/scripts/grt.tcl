# Stage 6: global routing, repair on its wires, and a clean route for the router

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_clocked_stage 5_cts
run_hook grt

# stream wires in the channels: wider spacing, so that the 64 to 72 bits of a lane group, which switch together
# along 160 um, couple less
# Each net between a channel's port buffer and the spine gets the rule, again after repair, whose new buffers
# leave new nets at the port buffers.
proc space_channel_wires {} {
  if {![info exists ::channel_wire_spacing]} {
    return
  }
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule channel_wires] eq "NULL"} {
    create_ndr -name channel_wires -spacing $::channel_wire_spacing
  }
  set nets {}
  foreach group [$block getGroups] {
    if {![string match {channel_repeaters*} [$group getName]]} continue
    foreach inst [$group getInsts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
        dict set nets [$net getName] 1
      }
    }
  }
  foreach net [dict keys $nets] {
    assign_ndr -ndr channel_wires -net $net
  }
  puts "channel wires: [dict size $nets] nets spaced $::channel_wire_spacing"
}
space_channel_wires

# no top signal wire over a tile on the layers in tile_signal_blockage
# A stream wire to a register a row or two down the spine otherwise takes M7 over the tile beside its channel.
if {[info exists tile_signal_blockage] && $design eq "cpr_top"} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cpr_tile"} continue
    set box [$inst getBBox]
    foreach layer_name $tile_signal_blockage {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  puts "tiles: signal routing blocked on $tile_signal_blockage"
}

# A route with overflow stops the stage, so detailed routing starts only from a clean one.
global_route -verbose -congestion_report_file $out/reports/6_grt.congestion.rpt
estimate_parasitics -global_routing
report_stage 6_grt_first

# repair on the routes' wires
# scan_en is held by case analysis, which would leave it unbuffered, and the margin covers the extracted wires
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
# Hold is repaired to the margin and no further: ends that already meet it get no padding.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
detailed_placement
check_placement -verbose

space_channel_wires
global_route -verbose -congestion_report_file $out/reports/6_grt.congestion.rpt
set ::overflow 0
estimate_parasitics -global_routing
report_stage 6_grt
report_route 6_grt
check_spares 6_grt
run_hook grt_done
write_stage 6_grt
