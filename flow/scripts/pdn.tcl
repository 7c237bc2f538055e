# Stage 2: power grid

source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan
run_hook pdn

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer strap} {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

if {$design eq "cpr_tile"} {

  # rails, M5 and M6 straps, with the M6 straps as the tile's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_straps core M5 $m5_strap
  add_straps core M6 $m6_strap
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

} else {

  # M7 track pattern: two used tracks, then the free one, every 0.192 um
  set block [ord::get_db_block]
  set core_x [um [[$block getCoreArea] xMin]]
  set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
  lassign [$m7_grid getGridPatternX 0] m7_origin m7_count m7_period
  set m7_origin [um $m7_origin]
  set m7_period [um $m7_period]
  proc next_slot {x base} {
    return [expr {$base + ceil(($x - $base) / $::m7_period - 1e-9) * $::m7_period}]
  }

  # M9 straps centred on a used M7 track, so the one-cut stacks down to the tiles stay on it
  lassign $m9_strap m9_width m9_spacing m9_pitch m9_start
  set m9_offset [expr {[next_slot [expr {$core_x + $m9_start}] $m7_origin] - $core_x}]

  # M5 straps centred 44 nm beside a used M7 track, so their stacks' M7 pads keep clear of the free tracks
  lassign $m5_strap m5_width m5_spacing m5_pitch m5_start
  set m5_beside [expr {$m7_origin + 0.044}]
  set m5_offset [expr {[next_slot [expr {$core_x + $m5_start}] $m5_beside] - $core_x}]

  # M8 in the spine and channels: the tile rows repeat every eight M8 pitches, so each channel sees the same straps.
  # Straps over 1 um wide need 1 um to the tile grids, which a 6.1 um channel cannot give two of them, so the
  # channels carry a narrow VSS and VDD strap on the centres of the spine's wide ones.
  lassign $m8_strap m8_width m8_spacing m8_pitch
  lassign $channel_m8_strap channel_width channel_clearance
  set core_y [um [[$block getCoreArea] yMin]]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cpr_tile"} {
      lappend rows [um [[$inst getBBox] yMin]]
    }
  }
  set rows [lsort -real -unique $rows]
  set row_pitch [expr {[lindex $rows 1] - [lindex $rows 0]}]
  if {abs($row_pitch / $m8_pitch - round($row_pitch / $m8_pitch)) > 1e-6} {
    error "tile rows every $row_pitch um are no whole number of M8 pitches ($m8_pitch um)"
  }
  set tile_height [um [[[ord::get_db] findMaster cpr_tile] getHeight]]
  set channel_bottom [expr {[lindex $rows 0] + $tile_height + [lindex $tile_halo 1]}]
  set vss_centre [expr {$channel_bottom + $channel_clearance + $channel_width / 2}]
  set m8_offset [expr {fmod($vss_centre - $core_y, $m8_pitch)}]
  set channel_offset [expr {fmod($vss_centre - $core_y, $row_pitch)}]
  set channel_spacing [expr {$m8_width + $m8_spacing - $channel_width}]

  # rails, M5 straps in the spine and channels, M8 and M9 mesh
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
  add_pdn_stripe -grid core -layer M8 -width $channel_width -spacing $channel_spacing -pitch $row_pitch \
    -offset $channel_offset
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M8} -max_rows $stack_cuts -cut_pitch $stack_cut_pitch
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # tiles: M8 straps in the gaps between the pin pairs, and one-cut stacks from every pin to every M9 strap of its rail
  define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {cpr_tile}
  lassign $tile_m8_strap width spacing pitch offset
  add_pdn_stripe -grid tiles -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset -starts_with GROUND
  add_pdn_connect -grid tiles -layers {M6 M9} -max_columns 1 -cut_pitch $stack_cut_pitch
  add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch {0.114 0.114}

  # SRAMs: M5 straps across every M4 supply bar, stacked up to each M8 strap, on the same M7 rule as the spine's
  lassign $sram_m5_strap width spacing pitch start
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32}} continue
    set name [$inst getName]
    set x [um [[$inst getBBox] xMin]]
    set offset [expr {[next_slot [expr {$x + $start}] $m5_beside] - $x}]
    define_pdn_grid -name sram_$name -voltage_domains CORE -macro -instances [list "^[string map {. \\.} $name]\$"]
    add_pdn_stripe -grid sram_$name -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
    add_pdn_connect -grid sram_$name -layers {M4 M5}
    add_pdn_connect -grid sram_$name -layers {M5 M8} -max_rows $stack_cuts -cut_pitch $stack_cut_pitch
  }
}

pdngen
run_hook pdn_done

check_power_grid -net VDD
check_power_grid -net VSS
write_stage 2_pdn
