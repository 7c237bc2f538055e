# ECO slip: the pilot-slip flag from spare cells on the routed top, metal only
# The routed top of release 1.2 is read as it stands and written to this ECO's own folder as 8_final, so the
# flow's view, hand-off and check scripts run on it unchanged.

source [file join $::env(FLOW_SCRIPTS) common.tcl]
source [file join $::env(FLOW_SCRIPTS) spares.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set_layers
set_clock_wires
set block [ord::get_db_block]

# plan: new nets, then pins moved onto nets
set plan [open $::env(ECO_PLAN)]
set lines [split [read $plan] \n]
close $plan
set touched [dict create]
set used [dict create]
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  if {[lindex $fields 0] eq "net"} {
    set name [lindex $fields 1]
    if {[$block findNet $name] ne "NULL"} {
      error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
    continue
  }
  lassign [lrange $fields 1 3] inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: no instance $inst_name or no net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[string match spare_* $inst_name]} {
    dict set used $inst_name 1
  }

  # Spares and their tie nets are dont_touch, so the mark comes off for the move and goes back after it.
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  foreach item [list $old $net] {
    if {$item ne "NULL" && [$item isDoNotTouch]} {
      $item setDoNotTouch 0
      dict set held [$item getName] 1
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
}
foreach name [dict keys $used] {
  [$block findInst $name] setDoNotTouch 1
}
if {[info exists held]} {
  foreach name [dict keys $held] {
    [$block findNet $name] setDoNotTouch 1
  }
}
puts "eco: [dict size $used] spare cells used, [dict size $touched] nets touched"

# every spare that the plan leaves is still tied low
set faults {}
set masters [spare_masters]
for {set cluster 0} {$cluster < [spare_count]} {incr cluster} {
  set low [$block findNet [format "spare_%02d_low" $cluster]]
  for {set index 0} {$index < [llength $masters]} {incr index} {
    set name [spare_name $cluster $index]
    if {[dict exists $used $name]} continue
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
        lappend faults "$name/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $faults] > 0} {
  error "eco: spares off their tie net: [join $faults {, }]"
}

# incremental routing of the touched nets alone
set touched_file [open $out/reports/eco_touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
global_route -start_incremental
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/reports/8_final.drc.rpt -verbose 1
check_antennas -report_file $out/reports/8_final.antenna.rpt
detailed_route -check_only -output_drc $out/reports/8_final.drc.rpt
set report [open $out/reports/8_final.drc.rpt]
set ::drc_count [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: $::drc_count routing violations"

# database and files, as the flow's last stage writes them
write_stage 8_final
write_def $out/final.def
write_verilog $out/final.v
write_sdc $out/final.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_stage 8_final
report_route 8_final

# the hand-off's spare list, without the spares used
write_spares $out/reports/spares_all.tsv 8_final
set all [open $out/reports/spares_all.tsv]
set left [open $out/reports/spares.tsv w]
foreach line [split [string trimright [read $all] \n] \n] {
  if {![dict exists $used [lindex [split $line \t] 0]]} {
    puts $left $line
  }
}
close $all
close $left
