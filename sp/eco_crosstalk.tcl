# ECO on release 4.0's routed top: a buffer after each setup endpoint's driver and one before each hold endpoint

source [file join $::env(FLOW_SCRIPTS) common.tcl]
source [file join $::env(FLOW_SCRIPTS) spares.tcl]

read_clocked_stage 8_final
set block [ord::get_db_block]

# endpoints, a line each: setup or hold, then the pin as the timing reports name it
set list [open $::env(ECO_ENDPOINTS)]
set endpoints {}
foreach line [split [read $list] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend endpoints $line
}
close $list

remove_fillers

set touched [dict create]
set index 0
foreach line $endpoints {
  lassign $line kind pin_name
  set slash [string last / $pin_name]
  set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
  set pin [string range $pin_name [expr {$slash + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  dict set touched [$net getName] 1

  # Setup: the buffer stands at the driver, so the weak driver sees a short wire. Hold: it stands at the register.
  if {$kind eq "setup"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    set x [um [[$driver getBBox] xMin]]
    set y [um [[$driver getBBox] yMin]]
    set cell BUFx6f_ASAP7_75t_R
  } else {
    set x [um [[$inst getBBox] xMin]]
    set y [um [[$inst getBBox] yMin]]
    set cell BUFx2_ASAP7_75t_R
  }
  insert_buffer -buffer_cell $cell -location [list $x $y] -load_pins [list [get_pins $inst_name/$pin]] \
    -buffer_name eco_${kind}_$index -net_name eco_${kind}_$index
  dict set touched [[$iterm getNet] getName] 1
  incr index
}
puts "eco: $index buffers inserted, [dict size $touched] nets touched"

detailed_placement
check_placement -verbose
filler_placement $filler_cells
global_connect

global_route -start_incremental
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/reports/8_final.drc.rpt -verbose 1
detailed_route -check_only -output_drc $out/reports/8_final.drc.rpt
set report [open $out/reports/8_final.drc.rpt]
set ::drc_count [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: $::drc_count routing violations"

write_stage 8_final
write_def $out/final.def
write_verilog $out/final.v
write_sdc $out/final.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_stage 8_final
write_spares $out/reports/spares.tsv 8_final
