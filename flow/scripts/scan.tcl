# Stage 3: scan flops swapped in, a first placement, chains stitched by location

source [file join [file dirname [info script]] common.tcl]

read_stage 2_pdn
run_hook scan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap every DFFHQN for its SDFH twin under the same name
# A new instance replaces each flop, because odb gives no instance a master with more pins.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_swapped"
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

# bit slices of the tile's registers, placed ahead of the rest
if {$design eq "cpr_tile"} {
  write_def $out/3_scan.swapped.def
  exec python3 $flow_dir/slice_place.py place --def $out/3_scan.swapped.def --lef {*}$::env(FLOW_LEFS) \
    --registers {*}$slice_registers --tcl $out/slice_place.tcl --sites $out/slice_sites.csv >@ stdout
  source $out/slice_place.tcl
}

# first placement, for the chain order only
global_placement -density $place_density

# flop centres
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order flops in strips along the longer side of their extent, starting at the strip and end nearest a point
proc serpentine {flops from_x from_y} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set points [lmap flop $flops { concat $flop [centre $flop] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set strip [expr {max(2.0 * sqrt(double($width) * $height / [llength $flops]), [dbu 0.54])}]
  if {$width >= $height} {
    set across 2
    set along 1
    set base [tcl::mathfunc::min {*}$ys]
    set near_start [expr {abs($from_y - [tcl::mathfunc::min {*}$ys]) > abs($from_y - [tcl::mathfunc::max {*}$ys])}]
    set along_start [expr {abs($from_x - [tcl::mathfunc::min {*}$xs]) <= abs($from_x - [tcl::mathfunc::max {*}$xs])}]
  } else {
    set across 1
    set along 2
    set base [tcl::mathfunc::min {*}$xs]
    set near_start [expr {abs($from_x - [tcl::mathfunc::min {*}$xs]) > abs($from_x - [tcl::mathfunc::max {*}$xs])}]
    set along_start [expr {abs($from_y - [tcl::mathfunc::min {*}$ys]) <= abs($from_y - [tcl::mathfunc::max {*}$ys])}]
  }
  set strips [dict create]
  foreach point $points {
    dict lappend strips [expr {int(([lindex $point $across] - $base) / $strip)}] $point
  }
  set keys [lsort -integer [dict keys $strips]]
  if {$near_start} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward $along_start
  foreach key $keys {
    set sorted [lsort -integer -index $along [dict get $strips $key]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap point $sorted { lindex $point 0 }]
    set forward [expr {!$forward}]
  }
  return $order
}

# one chain from an input net, returning the last flop's output net
proc stitch {flops input_net} {
  [[lindex $flops 0] findITerm SI] connect $input_net
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set previous [[[lindex $flops [expr {$index - 1}]] findITerm QN] getNet]
    [[lindex $flops $index] findITerm SI] connect $previous
  }
  return [[[lindex $flops end] findITerm QN] getNet]
}

# drivers left without loads, such as the ties behind the RTL's scan_out, go
proc remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} return
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead $input
    }
  }
  odb::dbNet_destroy $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chains [open $out/reports/scan_chains.txt w]

if {$design eq "cpr_tile"} {

  # two chains: the southern half of the flops and the northern half, each from its scan_in pin
  set sorted [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [centre $flop] 1] }]]
  set half [expr {([llength $sorted] + 1) / 2}]
  set groups [list [lmap item [lrange $sorted 0 [expr {$half - 1}]] { lindex $item 0 }] \
    [lmap item [lrange $sorted $half end] { lindex $item 0 }]]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set box [$input getBBox]
    set order [serpentine [lindex $groups $chain] [$box xMin] [$box yMin]]
    set last [stitch $order [$input getNet]]
    set old [$output getNet]
    $output disconnect
    $output connect $last
    remove_dead $old
    puts $chains "chain $chain scan_in\[$chain\] [llength $order] scan_out\[$chain\]"
    puts $chains "  [join [lmap flop $order { $flop getName }] "\n  "]"
  }

} else {

  # 16 chains: top segment i, near tile i/2 in its row and column, then that tile's chain i%2
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cpr_tile" && [regexp {u_tile_(\d+)} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }
  set rows [expr {[dict size $tiles] / 2}]
  set by_y [lsort -integer -decreasing -index 1 [lmap flop $flops { list $flop [lindex [centre $flop] 1] }]]
  set count [llength $by_y]
  for {set row 0} {$row < $rows} {incr row} {
    set band [lrange $by_y [expr {$row * $count / $rows}] [expr {($row + 1) * $count / $rows - 1}]]
    set by_x [lsort -integer -index 1 [lmap item $band { list [lindex $item 0] [lindex [centre [lindex $item 0]] 0] }]]
    set half [expr {[llength $by_x] / 2}]
    foreach side {0 1} part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
      set tile [dict get $tiles [expr {2 * $row + $side}]]
      set by_y_part [lsort -integer -index 1 [lmap item $part { list [lindex $item 0] [lindex [centre [lindex $item 0]] 1] }]]
      set quarter [expr {[llength $by_y_part] / 2}]
      foreach port {0 1} segment [list [lrange $by_y_part 0 [expr {$quarter - 1}]] [lrange $by_y_part $quarter end]] {
        set chain [expr {4 * $row + 2 * $side + $port}]
        set segment [lmap item $segment { lindex $item 0 }]
        set box [$tile getBBox]
        set entry_x [expr {$side == 0 ? [$box xMax] : [$box xMin]}]
        set entry_y [expr {[$box yMin] + ($port == 0 ? 1 : 3) * ([$box yMax] - [$box yMin]) / 4}]
        set order [lreverse [serpentine $segment $entry_x $entry_y]]
        set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set loads [$input_net getITerms]
        foreach iterm $loads {
          $iterm disconnect
        }
        set last [stitch $order $input_net]
        foreach iterm $loads {
          $iterm connect $last
        }
        puts $chains "chain $chain scan_in\[$chain\] [llength $order] [$tile getName]/scan_in\[$port\] -> scan_out\[$chain\]"
        puts $chains "  [join [lmap flop $order { $flop getName }] "\n  "]"
      }
    }
  }
}
close $chains

run_hook scan_done
write_stage 3_scan
