# Stage 5: clock tree, then setup and hold repair with the slow and fast corners

source [file join [file dirname [info script]] common.tcl]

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
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_cts
run_hook cts_done
write_stage 5_cts
