# Stand-alone check of hand-off SDC files: plain SDC commands with literal values, nothing sourced, nothing left to resolve
# usage: tclsh flow/check_sdc.tcl FILE...

set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_timing_derate set_case_analysis set_load set_driving_cell
  set_input_transition set_input_delay set_output_delay set_max_transition set_max_capacitance set_max_fanout
  set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_units current_design}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
  all_registers}

proc count_command {name args} {
  dict incr ::counts $name
  return ""
}

proc object_query {name args} {
  return "$name:[join $args]"
}

proc check_file {path} {
  if {![file readable $path]} {
    return "FAIL  $path: can't be read"
  }
  set file [open $path]
  set text [read $file]
  close $file

  # Every Tcl command of the child is hidden, so a variable, an expression, a source or a helper proc is an error.
  set ::counts {}
  set child [interp create]
  foreach command [$child eval {info commands}] {
    interp hide $child $command
  }
  foreach name $::sdc_commands {
    interp alias $child $name {} count_command $name
  }
  foreach name $::queries {
    interp alias $child $name {} object_query $name
  }

  # one command at a time, so that a failure names its line
  set result ""
  set statement ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$statement eq ""} {
      set first $number
    }
    append statement $line \n
    if {![info complete $statement]} continue
    if {[catch {interp eval $child $statement} message]} {
      set shown [string range [string trim [lindex [split $statement \n] 0]] 0 79]
      if {[regexp {^invalid command name "source"} $message]} {
        set message "sources a file"
      } elseif {[regexp {^invalid command name "(.*)"} $message -> name]} {
        set message "calls $name, which is no SDC command"
      }
      set result "FAIL  $path: line $first, $message: $shown"
      break
    }
    set statement ""
  }
  interp delete $child
  if {$result ne ""} {
    return $result
  }
  if {[string trim $statement] ne ""} {
    return "FAIL  $path: line $first, command never ends"
  }
  if {![dict exists $::counts create_clock]} {
    return "FAIL  $path: no create_clock"
  }
  set total [tcl::mathop::+ {*}[dict values $::counts]]
  return "pass  $path: $total commands, [dict get $::counts create_clock] clock(s)"
}

if {![llength $argv]} {
  puts "check_sdc: no file given"
  exit 2
}
set failed 0
foreach path $argv {
  set result [check_file $path]
  puts $result
  if {[string match FAIL* $result]} {
    incr failed
  }
}
puts [expr {$failed ? "check_sdc: FAIL ($failed of [llength $argv])" : "check_sdc: pass ([llength $argv] files)"}]
exit [expr {$failed ? 1 : 0}]
