# Static drop of the top's grid, for the split of a figure into its parts and for the drop with each tile's
# current spread along its supply pins. Settings come in the environment:
#   IR_LEFS      technology, cell, SRAM and tile LEF
#   IR_DEF       routed top, as DEF
#   IR_POWER     instance powers, a TSV with instance and total_w columns (the sign-off power report)
#   IR_BLOCKS    hardened blocks and their power in watts, "master watts ..."
#   IR_ADDED     power added to each instance of a macro, "master watts ..." (the SRAMs' 3 mW)
#   IR_SOURCES   folder with NET.vsrc, the bump feed points (flow/power_sources.py --vsrc)
#   IR_NET       VDD or VSS
#   IR_SPREAD    0: each block loaded as the layout tool loads it; N: each block's power spread over N slices
#   IR_IDEAL     layers and cuts whose resistance is taken as 1e-6 ohm, for the split
#   IR_OUT       output folder

set net_name $::env(IR_NET)
set spread $::env(IR_SPREAD)
set out $::env(IR_OUT)
file mkdir $out

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the kit's sheet resistances (ohm a square) and cut resistances (ohm a cut), as the sign-off analysis takes them
set resistance {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
foreach layer $::env(IR_IDEAL) {
  dict set resistance $layer 1e-6
}
dict for {layer ohms} $resistance {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# cell and SRAM powers
set powers [dict create]
set file [open $::env(IR_POWER)]
gets $file header
set columns [split $header "\t"]
set name_column [lsearch $columns instance]
set power_column [lsearch $columns total_w]
if {$name_column < 0 || $power_column < 0} {
  error "$::env(IR_POWER): no instance or total_w column"
}
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  dict set powers [lindex $fields $name_column] [lindex $fields $power_column]
}
close $file
set block_power [dict create {*}$::env(IR_BLOCKS)]
set added_power [dict create {*}$::env(IR_ADDED)]

# A slice is a stub block of the tile's height whose supply pins are the tile's pins cut to its width. The slices are
# written as LEF and read back, so the layout tool sees them as ordinary blocks.
proc slice_masters {master count} {
  set name [$master getName]
  if {[[ord::get_db] findMaster ${name}_slice_0] eq "NULL"} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / $count}]
    set lef [open $::out/${name}_slices.lef w]
    for {set index 0} {$index < $count} {incr index} {
      set low [expr {$index * $width}]
      puts $lef "MACRO ${name}_slice_$index\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
      puts $lef [format "  SIZE %.3f BY %.3f ;" [expr {double($width) / $units}] [expr {double([$master getHeight]) / $units}]]
      foreach supply {VDD VSS} {
        puts $lef "  PIN $supply\n    DIRECTION INOUT ;\n    USE [expr {$supply eq "VDD" ? "POWER" : "GROUND"}] ;\n    PORT"
        foreach mpin [[$master findMTerm $supply] getMPins] {
          foreach box [$mpin getGeometry] {
            set x0 [expr {max([$box xMin], $low) - $low}]
            set x1 [expr {min([$box xMax], $low + $width) - $low}]
            if {$x1 > $x0} {
              puts $lef "      LAYER [[$box getTechLayer] getName] ;"
              puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $units}] \
                [expr {double([$box yMin]) / $units}] [expr {double($x1) / $units}] [expr {double([$box yMax]) / $units}]]
            }
          }
        }
        puts $lef "    END\n  END $supply"
      }
      puts $lef "END ${name}_slice_$index\n"
    }
    puts $lef "END LIBRARY"
    close $lef
    read_lef $::out/${name}_slices.lef
  }
  set slices {}
  for {set index 0} {$index < $count} {incr index} {
    lappend slices [[ord::get_db] findMaster ${name}_slice_$index]
  }
  return $slices
}

# blocks: loaded whole, or as slices that abut across the block, mirrored with it
set loaded 0.0
set sliced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $block_power [$master getName]]} {
    set watts [dict get $block_power [$master getName]]
    if {$spread > 0} {
      foreach supply {VDD VSS} {
        [$inst findITerm $supply] disconnect
      }
      set box [$inst getBBox]
      set mirrored [string match *MY* [$inst getOrient]]
      set index 0
      foreach slice [slice_masters $master $spread] {
        set copy [odb::dbInst_create $block $slice "${name}_slice_$index"]
        set step [$slice getWidth]
        set x [expr {$mirrored ? [$box xMax] - ($index + 1) * $step : [$box xMin] + $index * $step}]
        $copy setOrient [$inst getOrient]
        $copy setLocation $x [$box yMin]
        $copy setPlacementStatus FIRM
        [$copy findITerm VDD] connect [$block findNet VDD]
        [$copy findITerm VSS] connect [$block findNet VSS]
        set_pdnsim_inst_power -inst [$copy getName] -power [expr {$watts / $spread}]
        incr index
        incr sliced
      }
    } else {
      set_pdnsim_inst_power -inst $name -power $watts
    }
    set loaded [expr {$loaded + $watts}]
  } elseif {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
    if {[dict exists $added_power [$master getName]]} {
      set watts [expr {$watts + [dict get $added_power [$master getName]]}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set loaded [expr {$loaded + $watts}]
  }
}
puts [format "loaded %.2f mW, %d slices" [expr {$loaded * 1e3}] $sliced]

analyze_power_grid -net $net_name -vsrc $::env(IR_SOURCES)/$net_name.vsrc -enable_em \
  -voltage_file $out/$net_name.voltage.csv -em_outfile $out/$net_name.current.csv
