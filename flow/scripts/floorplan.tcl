# Stage 1: die, rows, tracks, macros, pins and taps

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $out/synth.v
link_design $design
read_constraints
run_hook floorplan

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# scan-swapped standard-cell area
set cell_area 0.0
set swap_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set swap_area [expr {$swap_area + [master_area $twin] - $area}]
    incr flops
  }
}
set scan_area [expr {$cell_area + $swap_area}]
set final_area [expr {$scan_area * (1.0 + $growth)}]
set sizes [open $out/reports/floorplan.sizes.txt w]
puts $sizes [format "synthesized_area_um2 %.1f" $cell_area]
puts $sizes [format "flops %d" $flops]
puts $sizes [format "scan_area_um2 %.1f" $scan_area]
puts $sizes [format "final_area_um2 %.1f" $final_area]

# M4 and M6 tracks repeat every 0.192 um, so macros and pins on that grid meet the top's tracks
set track_step 0.192

if {$design eq "cpr_tile"} {

  # outline: the height that makes a 2:1 die of four tile rows with their channels around the spine
  set core_area [expr {$final_area / $utilization}]
  lassign $margin_rows margin_bottom margin_top
  lassign $margin_sites margin_west margin_east
  set margin_y [expr {($margin_bottom + $margin_top) * $row_height}]
  set margin_x [expr {($margin_west + $margin_east) * $site_width}]
  set low [expr {$margin_y + 1.0}]
  set high 400.0
  for {set step 0} {$step < 60} {incr step} {
    set height [expr {($low + $high) / 2}]
    set width [expr {$core_area / ($height - $margin_y) + $margin_x}]
    set excess [expr {2 * $width + $spine_first_cut - $die_ratio * 4 * ($height + $channel)}]
    if {$excess > 0} {
      set low $height
    } else {
      set high $height
    }
  }
  set rows [expr {2 * round(($height - $margin_y) / $row_height / 2)}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
  set core_width [expr {$sites * $site_width}]

  # an outline kept from an earlier release, whatever this netlist's area would give
  if {[info exists core_size]} {
    lassign $core_size core_width core_height
  }
  set die_width [expr {$core_width + $margin_x}]
  set die_height [expr {$core_height + $margin_y}]
  set core_x [expr {$margin_west * $site_width}]
  set core_y [expr {$margin_bottom * $row_height}]
  initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
  source $platform/openRoad/make_tracks.tcl
  set_layers
  puts $sizes [format "core_um %.3f %.3f" $core_width $core_height]
  puts $sizes [format "die_um %.3f %.3f" $die_width $die_height]

  # pins on the inner edge: half the partial sums, clock, reset, scan, both lanes, the other half
  set sums [port_bits sum_data]
  set half [expr {[llength $sums] / 2}]
  set scan_inputs [port_bits scan_in]
  set scan_outputs [port_bits scan_out]
  set formats [port_bits sym_format]
  set symbols [port_bits sym_data]
  set delayed [port_bits dly_data]
  set derotated [port_bits out_data]
  set order [lrange $sums 0 [expr {$half - 1}]]
  lappend order clk rst_n scan_en [lindex $scan_inputs 0] [lindex $scan_outputs 0] sym_valid
  lappend order {*}[lrange $formats 0 1] {*}[lrange $symbols 0 15] {*}[lrange $formats 2 3] {*}[lrange $symbols 16 31]
  lappend order dec_valid {*}[port_bits dec_phase]
  lappend order {*}[lrange $delayed 0 15] {*}[lrange $derotated 0 15] {*}[lrange $delayed 16 31] {*}[lrange $derotated 16 31]
  lappend order [lindex $scan_inputs 1] [lindex $scan_outputs 1]
  lappend order {*}[lrange $sums $half end]

  # M6 pins stay clear of the M6 supply straps
  lassign $m6_strap strap_width strap_spacing strap_pitch strap_offset
  set strap_bands {}
  for {set y [expr {$core_y + $strap_offset}]} {$y < $die_height} {set y [expr {$y + $strap_pitch}]} {
    lappend strap_bands [list [expr {$y - 0.2}] [expr {$y + 2 * $strap_width + $strap_spacing + 0.2}]]
  }
  set low [expr {$core_y + $row_height}]
  set high [expr {$core_y + $core_height - $row_height}]
  set pitch [expr {($high - $low) / [llength $order]}]
  set index 0
  foreach port $order {
    set y [expr {$low + ($index + 0.5) * $pitch}]
    set layer [lindex $pin_layers [expr {$index % 2}]]
    if {$layer eq "M6"} {
      foreach band $strap_bands {
        if {$y > [lindex $band 0] && $y < [lindex $band 1]} {
          set layer M4
        }
      }
    }
    place_pin -pin_name $port -layer $layer -location [list $die_width $y] -force_to_die_boundary
    incr index
  }
  if {[llength $order] != [llength [$block getBTerms]]} {
    error "pin order holds [llength $order] of [llength [$block getBTerms]] ports"
  }

  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

} else {

  # tiles, SRAMs and their places in the data flow
  set tiles {}
  set delay_rams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "cpr_tile" && [regexp {u_tile_(\d+)} [$inst getName] -> index]} {
      dict set tiles $index $inst
    } elseif {$master eq "fakeregfile_64x64" && [regexp {u_delay_ram_(\d+)} [$inst getName] -> row]} {
      dict set delay_rams $row $inst
    } elseif {$master eq "fakeram_256x64"} {
      set format_ram $inst
    } elseif {$master eq "fakeram7_256x32"} {
      set pilot_ram $inst
    }
  }
  if {[dict size $tiles] != 2 * $tile_rows || [dict size $delay_rams] != $tile_rows} {
    error "found [dict size $tiles] tiles and [dict size $delay_rams] delay-line files"
  }
  set tile_master [$db findMaster cpr_tile]
  set tile_width [um [$tile_master getWidth]]
  set tile_height [um [$tile_master getHeight]]
  lassign $tile_halo halo_x halo_y

  # rows of tiles from the south, each with its channel on the north side, on the track grid
  set core_x [snap_up $core_margin $site_width]
  set core_y [snap_up $core_margin $row_height]
  set row_y [dict create]
  set y [snap_up $core_y $track_step]
  for {set row [expr {$tile_rows - 1}]} {$row >= 0} {incr row -1} {
    dict set row_y $row $y
    set y [snap_up [expr {$y + $tile_height + $channel}] $track_step]
  }
  set core_top [expr {[dict get $row_y 0] + $tile_height + $channel}]
  set core_height [snap_up [expr {$core_top - $core_y}] $row_height]

  # spine: the top's cells at the target utilization beside the SRAMs and their halos
  set macro_area 0.0
  foreach inst [concat [dict values $delay_rams] [list $format_ram $pilot_ram]] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + ([um [$master getWidth]] + 2 * $sram_halo) * ([um [$master getHeight]] + 2 * $sram_halo)}]
  }
  set spine_place [expr {($final_area / $utilization + $macro_area) / $core_height}]
  set spine_place [expr {max($spine_place, $spine_min)}]
  set spine [snap_up [expr {$spine_place + 2 * $halo_x}] $site_width]
  if {[info exists spine_width]} {
    set spine $spine_width
  }
  set core_width [expr {2 * $tile_width + $spine}]
  set die_width [expr {$core_width + 2 * $core_x}]
  set die_height [expr {$core_y + $core_height + $core_margin}]
  initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
  source $platform/openRoad/make_tracks.tcl
  puts $sizes [format "tile_um %.3f %.3f" $tile_width $tile_height]
  puts $sizes [format "spine_um %.3f" $spine]
  puts $sizes [format "core_um %.3f %.3f" $core_width $core_height]
  puts $sizes [format "die_um %.3f %.3f" $die_width $die_height]
  puts $sizes [format "die_ratio %.3f" [expr {$die_width / $die_height}]]

  # M7: two tracks of every three, so the third stays free for routes across the block
  set m7 [[ord::get_db_tech] findLayer M7]
  set grid [$block findTrackGrid $m7]
  lassign [$grid getGridPatternX 0] x_origin x_count m7_pitch
  lassign [$grid getGridPatternY 0] y_origin y_count y_pitch
  odb::dbTrackGrid_destroy $grid
  for {set track 0} {$track < $m7_free_track - 1} {incr track} {
    make_tracks M7 -x_offset [um [expr {$x_origin + $track * $m7_pitch}]] -x_pitch [um [expr {$m7_free_track * $m7_pitch}]] \
      -y_offset [um [expr {$y_origin + $track * $y_pitch}]] -y_pitch [um [expr {$m7_free_track * $y_pitch}]]
  }
  set_layers

  set spine_west [expr {$core_x + $tile_width}]
  set spine_east [expr {$spine_west + $spine}]

  # SRAMs: the format and pilot tables back to back in the middle of the spine, each delay-line file beside its row
  set spine_middle [expr {($spine_west + $spine_east) / 2}]
  set format_width [um [[$format_ram getMaster] getWidth]]
  set pilot_width [um [[$pilot_ram getMaster] getWidth]]
  set table_height [um [[$format_ram getMaster] getHeight]]
  set table_x [snap_down [expr {$spine_middle - ($format_width + $macro_gap + $pilot_width) / 2}] $site_width]
  set table_y [snap_down [expr {$core_y + ($core_height - $table_height) / 2}] $track_step]
  place_macro -macro_name [$format_ram getName] -location [list $table_x $table_y] \
    -orientation [dict get $sram_orient format] -exact
  place_macro -macro_name [$pilot_ram getName] \
    -location [list [snap_up [expr {$table_x + $format_width + $macro_gap}] $site_width] $table_y] \
    -orientation [dict get $sram_orient pilot] -exact
  set delay_width [um [[[dict get $delay_rams 0] getMaster] getWidth]]
  set delay_height [um [[[dict get $delay_rams 0] getMaster] getHeight]]
  set delay_x [snap_down [expr {$spine_middle - $delay_width / 2}] $site_width]
  set floor [expr {$table_y + $table_height + $macro_gap}]
  set ceiling [expr {$table_y - $macro_gap}]
  for {set row [expr {$tile_rows / 2 - 1}]} {$row >= 0} {incr row -1} {
    set y [expr {[dict get $row_y $row] + ($tile_height - $delay_height) / 2}]
    set y [snap_up [expr {max($y, $floor)}] $track_step]
    dict set delay_y $row $y
    set floor [expr {$y + $delay_height + $macro_gap}]
  }
  for {set row [expr {$tile_rows / 2}]} {$row < $tile_rows} {incr row} {
    set y [expr {[dict get $row_y $row] + ($tile_height - $delay_height) / 2}]
    set y [snap_down [expr {min($y, $ceiling - $delay_height)}] $track_step]
    dict set delay_y $row $y
    set ceiling [expr {$y - $macro_gap}]
  }
  if {$floor > $core_y + $core_height || $ceiling < $core_y} {
    error "the SRAMs need more than the spine's height"
  }
  dict for {row inst} $delay_rams {
    place_macro -macro_name [$inst getName] -location [list $delay_x [dict get $delay_y $row]] \
      -orientation [dict get $sram_orient delay] -exact
  }
  foreach inst [concat [dict values $delay_rams] [list $format_ram $pilot_ram]] {
    $inst setPlacementStatus FIRM
  }

  # The SRAMs keep a wider halo than the tiles, so their rows are cut before the tiles are placed.
  cut_rows -endcap_master $tap_master -halo_width_x $sram_halo -halo_width_y $sram_halo

  # tiles: row r holds tile 2r on the west (N) and tile 2r+1 on the east, mirrored (FN)
  dict for {index inst} $tiles {
    set row [expr {$index / 2}]
    if {$index % 2 == 0} {
      place_macro -macro_name [$inst getName] -location [list $core_x [dict get $row_y $row]] -orientation R0 -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $spine_east [dict get $row_y $row]] -orientation MY -exact
    }
    $inst setPlacementStatus FIRM
  }

  # channels: a fence that holds the port buffers of the channel's lanes and nothing else
  # Placement, repair and legalization all keep cells outside a fence unless they belong to its group. With
  # channel_fences set to "each", every channel is a fence of its own: a repeater that repair adds to a lane's wire
  # is then legalized into that lane's channel, never into the next row's, whose wire would cross a tile.
  set each_channel [expr {[info exists channel_fences] && $channel_fences eq "each"}]
  if {!$each_channel} {
    set channels [odb::dbRegion_create $block channels]
    $channels setRegionType EXCLUSIVE
  }
  for {set row 0} {$row < $tile_rows} {incr row} {
    set bottom [expr {[dict get $row_y $row] + $tile_height}]
    set top [expr {$row == 0 ? $core_y + $core_height : [dict get $row_y [expr {$row - 1}]]}]
    dict set channel_band $row [list $bottom $top]
    set west_box [list [dbu $core_x] [dbu $bottom] [dbu $spine_west] [dbu $top]]
    set east_box [list [dbu $spine_east] [dbu $bottom] [dbu [expr {$core_x + $core_width}]] [dbu $top]]
    if {$each_channel} {
      foreach side {west east} box [list $west_box $east_box] {
        set channel [odb::dbRegion_create $block channel_${row}_$side]
        $channel setRegionType EXCLUSIVE
        odb::dbBox_create $channel {*}$box
        odb::dbGroup_create $channel channel_repeaters_${row}_$side
      }
    } else {
      odb::dbBox_create $channels {*}$west_box
      odb::dbBox_create $channels {*}$east_box
    }
  }
  if {!$each_channel} {
    odb::dbGroup_create $channels channel_repeaters
  }

  # pins: each row's eq_* and dm_* lanes at its channel mouths, clock, reset and scan south at the spine
  set eq_data [port_bits eq_data]
  set dm_data [port_bits dm_data]
  set dm_format [port_bits dm_format]
  set lanes [expr {[llength $eq_data] / 16}]
  set lanes_per_row [expr {$lanes / $tile_rows}]
  set placed {}
  proc place_edge_pins {ports edge position low high layers} {
    set pitch [expr {($high - $low) / [llength $ports]}]
    set index 0
    foreach port $ports {
      set along [expr {$low + ($index + 0.5) * $pitch}]
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      if {$edge eq "south"} {
        place_pin -pin_name $port -layer $layer -location [list $along $position] -force_to_die_boundary
      } else {
        place_pin -pin_name $port -layer $layer -location [list $position $along] -force_to_die_boundary
      }
      incr index
    }
  }
  for {set row 0} {$row < $tile_rows} {incr row} {
    set west {}
    set east {}
    if {$row == 0} {
      set west {eq_valid eq_frame_start eq_config}
      set east {dm_valid dm_frame_start dm_config}
    }
    for {set lane [expr {$row * $lanes_per_row}]} {$lane < ($row + 1) * $lanes_per_row} {incr lane} {
      lappend west {*}[lrange $eq_data [expr {16 * $lane}] [expr {16 * $lane + 15}]]
      lappend east {*}[lrange $dm_data [expr {16 * $lane}] [expr {16 * $lane + 15}]]
      lappend east {*}[lrange $dm_format [expr {2 * $lane}] [expr {2 * $lane + 1}]]
    }
    lassign [dict get $channel_band $row] bottom top
    place_edge_pins $west west 0 [expr {$bottom + $halo_y}] [expr {$top - $halo_y}] $pin_layers
    place_edge_pins $east east $die_width [expr {$bottom + $halo_y}] [expr {$top - $halo_y}] $pin_layers
    lappend placed {*}$west {*}$east
  }
  set scan_inputs [port_bits scan_in]
  set scan_outputs [port_bits scan_out]
  set south_west {}
  set south_east {}
  for {set chain 0} {$chain < [llength $scan_inputs]} {incr chain} {
    set pair [list [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]]
    if {($chain / 2) % 2 == 0} {
      lappend south_west {*}$pair
    } else {
      lappend south_east {*}$pair
    }
  }
  set south [concat $south_west {rst_n clk scan_en} $south_east]
  place_edge_pins $south south 0 [expr {$spine_west + $halo_x}] [expr {$spine_east - $halo_x}] $south_pin_layers
  lappend placed {*}$south
  if {[llength $placed] != [llength [$block getBTerms]]} {
    error "pin plan holds [llength $placed] of [llength [$block getBTerms]] ports"
  }

  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y
}
close $sizes

run_hook floorplan_done
report_design_area
write_stage 1_floorplan
write_def $out/1_floorplan.def
