# Stage 5: clock tree, then setup and hold repair with the slow and fast corners

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_stage 4_place
set_clock_wires
run_hook cts

set block [ord::get_db_block]

# SRAM clock pins
# They leave the clock net while the tree is built and are hung on the register tree after, because the builder
# would put them on a macro tree of their own, far ahead of the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "cpr_tile"} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}

# tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# each SRAM clock pin joins the leaf net of the nearest register on an ungated branch
# A leaf behind a clock gate would stop the SRAM's clock whenever that stage idles, so gated leaves are skipped.
proc ungated_clock {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

set registers {}
set free_leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $free_leaves [$leaf getName]]} {
    dict set free_leaves [$leaf getName] [ungated_clock $leaf]
  }
  if {[dict get $free_leaves [$leaf getName]]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  error "no register sits on an ungated clock leaf"
}
set hung [open $out/reports/5_cts.sram_clocks.txt w]
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach register $registers {
    lassign [[$register findITerm CLK] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  $iterm connect $leaf
  puts $hung [format "%s/%s %s %s %.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf getName] \
    [$best getName] [um $best_distance]]
}
close $hung

# An SRAM clock pin loads 25 fF, which slows the leaf's edges at its registers, so each SRAM gets a buffer of its own.
# Its input is taken sram_clock_levels buffers above the leaf, so the SRAM is clocked a little ahead of the registers
# that launch into it: the SRAM's hold check (55 ps with the view's derate) is then met by the paths as they are.
set sram_pins [dict create]
foreach iterm $sram_clocks {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
dict for {name pins} $sram_pins {
  set feed [[lindex $pins 0] getNet]
  for {set level 0} {$level < $sram_clock_levels} {incr level} {
    set above ""
    foreach driver [$feed getITerms] {
      if {[$driver isOutputSignal]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set above [$input getNet]
          }
        }
      }
    }
    if {$above eq ""} break
    set feed $above
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $feed
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  insert_buffer -buffer_cell $sram_clock_buffer -location [list [um $pin_x] [um $pin_y]] \
    -load_pins [lmap iterm $pins { get_pins $name/[[$iterm getMTerm] getName] }] \
    -buffer_name sram_clock -net_name sram_clock
}

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_clock_wires
estimate_parasitics -placement

# scan chains again, by clock leaf
# Each chain keeps its flops, grouped by the leaf that clocks them. The groups run from the latest early arrival to
# the earliest, so a step between leaves launches from the later one and needs no hold buffer. Inside a group the
# flops follow the nearest neighbour. A top segment ends with the group nearest its tile's scan_in pin.
proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the flop whose SI a net reaches through repeaters
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
      }
      if {[repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# the pin where the chain's end is cut from the last flop: walking back from the end through repeaters, it moves up
# to a repeater's input only while every net on the way feeds nothing else, so a repeater that also drives logic
# keeps its input
proc chain_end_pin {end} {
  set pin $end
  set cut $end
  set shared 0
  set net [$end getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan: no driver ahead of [$end getName]"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list $cut $inst]
    }
    if {![repeater $inst]} {
      error "scan: [$inst getName] stands in the chain ahead of [$end getName]"
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      set shared 1
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin $iterm
        set net [$iterm getNet]
      }
    }
    if {!$shared} {
      set cut $pin
    }
  }
}

proc clock_point {inst} {
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  return [list $x $y]
}

# nearest-neighbour walk through a group from a point
proc walk {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      lassign [clock_point $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign [clock_point $flop] x y
  }
  return $order
}

# repeaters left without loads go, with whatever fed only them
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  set driver [driver_of $net]
  if {$driver ne "" && ![repeater [$driver getInst]]} return
  if {$driver ne ""} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpr_tile" && [regexp {u_tile_(\d+)} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
set chains [open $out/reports/scan_chains.txt w]
set steps 0
set crossings 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$design eq "cpr_tile"} {
    set end_name "scan_out\[$chain\]"
    set end [$block findBTerm $end_name]
  } else {
    set tile [dict get $tiles [expr {$chain / 2}]]
    set end_name "[$tile getName]/scan_in\[[expr {$chain % 2}]\] -> scan_out\[$chain\]"
    set end [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
  }

  # the chain as it stands
  set flops {}
  set net [$input getNet]
  while {[set flop [next_in_chain $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  lassign [chain_end_pin $end] end_pin last
  if {[llength $flops] == 0 || $last ne [lindex $flops end]} {
    error "scan: chain $chain does not run from scan_in\[$chain\] to $end_name"
  }
  set entry [[[lindex $flops 0] findITerm SI] getNet]

  # groups by leaf, with their mean early arrival
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set arrivals {}
  dict for {leaf members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]}]
    }
    lappend arrivals [list $leaf [expr {$sum / [llength $members]}]]
  }
  set leaves [lmap item [lsort -real -decreasing -index 1 $arrivals] { lindex $item 0 }]
  if {$design ne "cpr_tile"} {
    lassign [$end getAvgXY] found end_x end_y
    set nearest ""
    foreach leaf $leaves {
      foreach flop [dict get $groups $leaf] {
        lassign [clock_point $flop] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $leaf
          set nearest_distance $distance
        }
      }
    }
    set leaves [concat [lsearch -all -inline -exact -not $leaves $nearest] [list $nearest]]
  }

  # order: each group from where the last one stopped; the top's last group walked back from its tile's pin
  set box [$input getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set order {}
  foreach leaf $leaves {
    if {$design ne "cpr_tile" && $leaf eq [lindex $leaves end]} {
      lappend order {*}[lreverse [walk [dict get $groups $leaf] $end_x $end_y]]
    } else {
      lappend order {*}[walk [dict get $groups $leaf] $x $y]
    }
    lassign [clock_point [lindex $order end]] x y
  }

  # stitch
  set old_nets {}
  set previous $entry
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    lappend old_nets [[$scan_input getNet] getName]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  lappend old_nets [[$end_pin getNet] getName]
  $end_pin disconnect
  $end_pin connect $previous
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_unloaded $net
    }
  }

  incr steps [expr {[llength $order] - 1}]
  incr crossings [expr {[llength $leaves] - 1}]
  puts $chains "chain $chain scan_in\[$chain\] [llength $order] $end_name"
  puts $chains "  [join [lmap flop $order { $flop getName }] "\n  "]"
}
close $chains
puts "scan: $scan_chains chains stitched again, $crossings of $steps steps between leaves"
estimate_parasitics -placement
report_clock_skew > $out/reports/5_cts.skew.rpt
report_stage 5_cts_tree

# repair: setup at the slow corner, hold at both
# scan_en is held by case analysis, which would leave it unbuffered, and the margin covers the extracted wires
repair_design -case_ports -slew_margin $slew_margin

# scan_en tree
# The layout timer reports no slew on a net held by case analysis, but sign-off does, so every buffer and inverter
# behind the port is sized up by rule and then kept as it is.
set db [ord::get_db]
set nets [list [[$block findBTerm scan_en] getNet]]
set sized 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(INV|BUF)x\w+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind vt]} continue
    $inst swapMaster [$db findMaster [dict get $scan_enable_cells $kind]_ASAP7_75t_$vt]
    set_dont_touch [get_cells [$inst getName]]
    incr sized
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "scan_en: $sized buffers and inverters sized up"
repair_timing -setup -setup_margin $setup_margin
# Hold is repaired to the margin and no further: ends that already meet it get no padding.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_cts
check_spares 5_cts
run_hook cts_done
write_stage 5_cts
