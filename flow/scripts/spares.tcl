# Spare cells in clusters on a regular grid

# masters of one cluster, in row order with the ties in the middle
proc spare_masters {} {
  set names $::spare_cells
  set middle [expr {[llength $names] / 2}]
  set names [linsert $names $middle {*}$::spare_ties]
  set db [ord::get_db]
  set masters {}
  foreach name $names {
    set cells [get_lib_cells -quiet */$name$::spare_flavour]
    if {[llength $cells] == 0} {
      error "spares: no library cell $name$::spare_flavour"
    }
    lappend masters [$db findMaster [get_name [lindex $cells 0]]]
  }
  return $masters
}

proc spare_count {} {
  return [expr {[lindex $::spare_grid 0] * [lindex $::spare_grid 1]}]
}

proc spare_name {cluster index} {
  return [format "spare_%02d_%02d" $cluster $index]
}

# the area that the grid spans: the core, or for the top the spine between the tile columns and their halos
proc spare_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  if {$::spare_region eq "spine"} {
    set west [$core xMin]
    set east [$core xMax]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "cpr_tile"} continue
      set box [$inst getBBox]
      if {[$inst getOrient] eq "R0"} {
        set west [expr {max($west, [$box xMax] + [dbu [lindex $::tile_halo 0]])}]
      } else {
        set east [expr {min($east, [$box xMin] - [dbu [lindex $::tile_halo 0]])}]
      }
    }
    lset area 0 $west
    lset area 2 $east
  }
  return $area
}

# boxes that no spare may touch: fixed cells, macros with their halos, blockages and fences
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} continue
    set box [$inst getBBox]
    set master [$inst getMaster]
    set halo_x 0
    set halo_y 0
    if {[$master isBlock]} {
      if {[$master getName] eq "cpr_tile"} {
        lassign [lmap value $::tile_halo { dbu $value }] halo_x halo_y
      } else {
        set halo_x [dbu $::sram_halo]
        set halo_y $halo_x
      }
    }
    lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_free {boxes x_min y_min x_max y_max} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x_min < $right && $left < $x_max && $y_min < $top && $bottom < $y_max} {
      return 0
    }
  }
  return 1
}

# the free row span nearest a point that holds a whole cluster inside the area
proc spare_site {centre_x centre_y width area boxes} {
  lassign $area area_x_min area_y_min area_x_max area_y_max
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $area_y_min || [$box yMax] > $area_y_max} continue
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}] $row]
  }
  set best ""
  foreach item [lsort -integer -index 0 $rows] {
    lassign $item row_distance row
    if {$best ne "" && $row_distance >= $best_cost} break
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set low [expr {max([$box xMin], $area_x_min)}]
    set high [expr {min([$box xMax], $area_x_max) - $width}]
    set origin [$box xMin]
    set start [expr {$origin + round(double($centre_x - $width / 2 - $origin) / $step) * $step}]
    for {set offset 0} {$offset <= $high - $low + abs($start - $low)} {incr offset $step} {
      set cost [expr {$row_distance + $offset}]
      if {$best ne "" && $cost >= $best_cost} break
      foreach x [list [expr {$start - $offset}] [expr {$start + $offset}]] {
        if {$x >= $low && $x <= $high && [spare_free $boxes $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
          set best [list $x $row]
          set best_cost $cost
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site near ([um $centre_x], [um $centre_y])"
  }
  return $best
}

# clusters on the grid, every input on the cluster's TIELO and every output open
# The flop's clock pin is tied low as well, so the spares add no clock load or clock power. A fix that uses the flop
# joins its clock pin to the nearest ungated leaf, which the spare list names.
proc place_spares {} {
  set block [ord::get_db_block]
  set masters [spare_masters]
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  set area [spare_area]
  lassign $area x_min y_min x_max y_max
  lassign $::spare_grid columns rows
  set boxes [spare_obstacles]
  set cluster 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set centre_x [expr {$x_min + round(($column + 0.5) * ($x_max - $x_min) / $columns)}]
      set centre_y [expr {$y_max - round(($row + 0.5) * ($y_max - $y_min) / $rows)}]
      lassign [spare_site $centre_x $centre_y $width $area $boxes] x site_row
      set y [[$site_row getBBox] yMin]
      lappend boxes [list $x $y [expr {$x + $width}] [[$site_row getBBox] yMax]]

      set low [odb::dbNet_create $block [format "spare_%02d_low" $cluster]]
      set insts {}
      set index 0
      foreach master $masters {
        set inst [odb::dbInst_create $block $master [spare_name $cluster $index]]
        $inst setOrient [$site_row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        lappend insts $inst
        incr index
      }
      foreach inst $insts {
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isOutputSignal] && [string match TIELO* [[$inst getMaster] getName]]} {
            $iterm connect $low
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
      set_dont_touch [$low getName]
      foreach inst $insts {
        set_dont_touch [$inst getName]
      }
      incr cluster
    }
  }
  global_connect
  puts "spares: $cluster clusters of [llength $masters] cells"
}

# every spare still in place, of its own master and tied low, or the stage fails
proc check_spares {stage} {
  set block [ord::get_db_block]
  set masters [spare_masters]
  set found 0
  set faults {}
  for {set cluster 0} {$cluster < [spare_count]} {incr cluster} {
    set low [$block findNet [format "spare_%02d_low" $cluster]]
    for {set index 0} {$index < [llength $masters]} {incr index} {
      set name [spare_name $cluster $index]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults "$name missing"
        continue
      }
      if {[[$inst getMaster] getName] ne [[lindex $masters $index] getName]} {
        lappend faults "$name is a [[$inst getMaster] getName]"
      }
      if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "$name is [$inst getPlacementStatus]"
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$low eq "NULL" || [$iterm getNet] ne $low} {
          lappend faults "$name/$pin not tied low"
        }
      }
      incr found
    }
  }
  set expected [expr {[spare_count] * [llength $masters]}]
  set summary [open $::out/reports/$stage.summary.txt a]
  puts $summary "spares $found"
  close $summary
  if {[llength $faults] > 0} {
    error "spares at $stage: $found of $expected, [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
  }
  puts "spares at $stage: $found of $expected"
}

# true for a clock net with no clock gate between it and the clock port
proc ungated_net {net} {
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

# clock leaves: clock buffers whose net reaches flop clock pins, each with whether a gate stands above it
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set flops 0
      foreach sink [$net getITerms] {
        if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
          incr flops
        }
      }
      if {$flops > 0} {
        lappend leaves [list $inst $net [ungated_net $net]]
      }
    }
  }
  return $leaves
}

# spare list: name, cell, lower-left corner in um, orientation and, for a flop, the nearest clock leaf and the nearest
# one with no clock gate above it, each with its distance
proc write_spares {path stage} {
  set block [ord::get_db_block]
  set masters [spare_masters]
  set leaves [clock_leaves]
  if {[llength $leaves] == 0} {
    error "spares: no clock leaf found"
  }
  set file [open $path w]
  puts $file "name\tcell\tx_um\ty_um\torientation\tnearest_leaf\tdistance_um\tnearest_ungated_leaf\tdistance_um"
  for {set cluster 0} {$cluster < [spare_count]} {incr cluster} {
    for {set index 0} {$index < [llength $masters]} {incr index} {
      set inst [$block findInst [spare_name $cluster $index]]
      lassign [$inst getLocation] x y
      set columns {"" "" "" ""}
      if {[$inst findITerm CLK] ne "NULL"} {
        set nearest {"" "" "" ""}
        foreach entry $leaves {
          lassign $entry buffer net ungated
          lassign [$buffer getLocation] leaf_x leaf_y
          set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
          foreach slot [expr {$ungated ? {0 2} : {0}}] {
            if {[lindex $nearest [expr {$slot + 1}]] eq "" || $span < [lindex $nearest [expr {$slot + 1}]]} {
              lset nearest $slot [$net getName]
              lset nearest [expr {$slot + 1}] $span
            }
          }
        }
        set columns [list [lindex $nearest 0] [format %.1f [um [lindex $nearest 1]]] [lindex $nearest 2] \
          [expr {[lindex $nearest 3] eq "" ? "" : [format %.1f [um [lindex $nearest 3]]]}]]
      }
      puts $file [join [concat [list [$inst getName] [[$inst getMaster] getName] [format %.3f [um $x]] \
        [format %.3f [um $y]] [$inst getOrient]] $columns] \t]
    }
  }
  close $file
  set summary [open $::out/reports/$stage.summary.txt a]
  puts $summary "spares [expr {[spare_count] * [llength $masters]}]"
  close $summary
}
