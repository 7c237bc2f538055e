# Set-up shared by the layout stages

set design $::env(FLOW_DESIGN)
set out $::env(FLOW_OUT)
set platform $::env(PLATFORM_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out/reports

# the level's settings, or those of a derivative that FLOW_SETTINGS names
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
} else {
  source [file join $flow_dir settings $design.tcl]
}
set_thread_count $::env(FLOW_THREADS)

# tool hooks
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
proc run_hook {point} {
  if {[info procs ::hook_$point] ne ""} {
    ::hook_$point
  }
}

proc read_libraries {} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  if {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne ""} {
    define_corners slow fast
    foreach lib $::env(FLOW_LIBS) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(FLOW_FAST_LIBS) {
      read_liberty -corner fast $lib
    }
  } else {
    foreach lib $::env(FLOW_LIBS) {
      read_liberty $lib
    }
  }
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
  run_hook constraints
}

proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

proc read_stage {stage} {
  read_libraries
  read_db $::out/$stage.odb
  read_constraints
  set_layers
}

proc write_stage {stage} {
  write_db $::out/$stage.odb
}

proc report_stage {stage} {
  set reports $::out/reports
  report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/$stage.paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set flavours {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set area [expr {$area / $dbu / $dbu}]
  set summary [open $reports/$stage.summary.txt w]
  puts $summary "stage $stage"
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" $area]
  puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
  puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $summary [format "hold_ps %.1f" [sta::worst_slack -min]]
  dict for {flavour count} $flavours {
    puts $summary [format "vt_%s_share %.3f" $flavour [expr {double($count) / $cells}]]
  }
  close $summary
  puts [format "%s: %d cells, %.1f um2, WNS %.1f ps, TNS %.1f ps" $stage $cells $area \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# micrometres to database units and back
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc um {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# the scan flop that replaces a DFFHQN of the same size and threshold, or "" for any other master
proc scan_twin {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
}

# the port names of one bus, in bit order, or the single port of that name
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5 at 19.
proc set_clock_wires {} {
  set_wire_rc -clock -layer $::clock_wire_layer
}

# a stage behind the clock tree: propagated clocks, port budgets against the tree's mean arrival
proc read_clocked_stage {stage} {
  set ::clock_tree_built 1
  read_stage $stage
  set_clock_wires
}

# the routed stages' figures for the run table
proc report_route {stage} {
  set summary [open $::out/reports/$stage.summary.txt a]
  foreach {name value} [list overflow [expr {[info exists ::overflow] ? $::overflow : ""}] \
    drc [expr {[info exists ::drc_count] ? $::drc_count : ""}]] {
    if {$value ne ""} {
      puts $summary "$name $value"
    }
  }
  close $summary
}
