# Flat timing of the top with every tile linked as its netlist, in one mode at one corner

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file mkdir [file dirname $out]

# libraries, netlists, link
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
# The tiles stay instances, so that each takes its SPEF by -path. The unwrap check reads the top's SPEF alone
# and links flat, because path reports of a hierarchical link list no points.
if {$::env(CHECK_UNWRAP) eq ""} {
  link_design -hier cpr_top
} else {
  link_design cpr_top
}

# constraints of the top, with propagated clocks once the tree is built
set ::SIGNOFF_MODE $mode
set ::clock_tree_built $::env(CHECK_PROPAGATED)
read_sdc $::env(CHECK_SDC)

# parasitics: the top's own, then the tile's at every instance
# A level without SPEF has ideal wires, which serves only to try the check on a placed database.
set tiles {}
foreach inst [get_cells -quiet u_tile_*] {
  if {[regexp {^u_tile_\d+$} [get_full_name $inst]]} {
    lappend tiles [get_full_name $inst]
  }
}
if {$::env(CHECK_TOP_SPEF) ne ""} {
  read_spef $::env(CHECK_TOP_SPEF)
}
if {$::env(CHECK_TILE_SPEF) ne "" && $::env(CHECK_UNWRAP) eq ""} {
  foreach tile $tiles {
    read_spef -path $tile $::env(CHECK_TILE_SPEF)
  }
}
report_parasitic_annotation -report_unannotated

set summary [open $out w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "netlists $::env(CHECK_NETLISTS)"
puts $summary "top_spef [expr {$::env(CHECK_TOP_SPEF) eq "" ? "none" : $::env(CHECK_TOP_SPEF)}]"
set tile_spef $::env(CHECK_TILE_SPEF)
if {$tile_spef eq "" || $::env(CHECK_UNWRAP) ne ""} {
  set tile_spef none
}
puts $summary "tile_spef $tile_spef"
puts $summary "clocks [expr {$::env(CHECK_PROPAGATED) ? "propagated" : "ideal"}]"
puts $summary "tiles [llength $tiles]"
puts $summary "registers [llength [all_registers]]"

if {$::env(CHECK_UNWRAP) eq ""} {

  # slack of the whole block, and its worst paths by endpoint
  puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
      puts $summary [format "path %s %.1f %s %s" $delay [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }

} else {

  # unwrap: every path from the decided-phase register back to its own D pins
  set name [string map {. \\. [ \\[ ] \\] $ \\$} $::env(CHECK_UNWRAP)]
  set pattern "^$name\\\[\[0-9\]+\\\]"
  set flops {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend flops $cell
    }
  }
  puts $summary "unwrap_registers [llength $flops]"
  set data_pins {}
  foreach flop $flops {
    foreach pin [get_pins -of_objects $flop] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend data_pins $pin
      }
    }
  }
  foreach pin $data_pins {
    set paths [find_timing_paths -from $flops -to $pin -path_delay max]
    if {[llength $paths] == 0} {
      puts $summary "loop [get_full_name $pin] none"
      continue
    }
    set path [lindex $paths 0]
    puts $summary [format "loop %s %.1f %s" [get_full_name $pin] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
  if {[llength $flops] > 0} {
    report_checks -from $flops -to $data_pins -path_delay max -digits 1 -fields {slew cap fanout} \
      > [file rootname $out].paths.rpt
  }
}
puts $summary "done"
close $summary
