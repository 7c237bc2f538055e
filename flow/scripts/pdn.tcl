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

  # rails and M5 straps in the spine and channels, M8 and M9 mesh over the whole block
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_straps core M5 $m5_strap
  add_straps core M8 $m8_strap
  add_straps core M9 $m9_strap
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  # Vias from V6 up need a wider cut pitch than the default, or the layout rules fail.
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # tiles: their M6 pins meet the M9 straps through stacked vias
  define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {cpr_tile}
  add_pdn_connect -grid tiles -layers {M6 M9} -cut_pitch {0.114 0.114}

  # SRAMs: their M4 supply bars meet the M5 straps
  define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32}
  add_pdn_connect -grid srams -layers {M4 M5}
}

pdngen
run_hook pdn_done

check_power_grid -net VDD
check_power_grid -net VSS
write_stage 2_pdn
