# Port tables of a level's Liberty view on the flow's own index, timed point by point in the view's session

# The slews bracket those met at the clock and data pins inside the top (3 to 66 ps at SS), and the loads a port's
# own wire plus the 5 and 10 fF of the SDCs. Each port's written limit stays the last point.
set view_slews {0 5 10 15 20 30 40 60 80 160}
set view_loads {1.25 2.5 5 7.5 10 12.5 15 20 30 46.08}

set written $out/reports/${design}_$corner.written.lib
set plan $out/reports/view_points_$corner.tsv
set timing $out/reports/view_timing_$corner.tsv
exec python3 $flow_dir/liberty_tables.py plan --liberty $written --slews {*}$view_slews --loads {*}$view_loads \
  --out $plan >@ stdout 2>@ stderr

# points of each port
set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
set inputs {}
set outputs {}
set file [open $plan]
foreach line [split [read -nonewline $file] \n] {
  lassign [split $line \t] kind name index points own
  set port [dict get $ports $name]
  switch $kind {
    clock {
      set clock_port $port
      set clock_slews [split $points ,]
    }
    input {
      lappend inputs [list $name $port [split $points ,]]
    }
    output {
      lappend outputs [list $name $port [split $points ,] $own]
    }
  }
}
close $file

# The view carries no port delays or uncertainty, so neither does the timing behind it.
set clock [get_property $clock_port clocks]
set period [get_property $clock period]
set data_ports [lmap input $inputs { lindex $input 1 }]
if {[llength $data_ports]} {
  unset_input_delay -clock $clock $data_ports
  set_input_delay 0 -clock $clock $data_ports
}
set_clock_uncertainty 0 $clock

proc port_time {port property} {
  set value [get_property $port $property]
  if {$value eq "" || abs($value) > 1e20} {
    return -
  }
  return $value
}

proc longest {entries} {
  return [tcl::mathfunc::max 0 {*}[lmap entry $entries { llength [lindex $entry 2] }]]
}

proc step_point {points step} {
  return [lindex $points [expr {min($step, [llength $points] - 1)}]]
}

set table [open $timing w]

# setup and hold at the inputs, derated as the level's own checks are
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  for {set step 0} {$step < [longest $inputs]} {incr step} {
    foreach input $inputs {
      lassign $input name port points
      set_input_transition [step_point $points $step] $port
    }
    foreach input $inputs {
      lassign $input name port points
      if {$step >= [llength $points]} continue
      set row [list input $name $clock_slew [lindex $points $step]]
      foreach edge {rise fall} {
        set slack [port_time $port slack_max_$edge]
        lappend row [expr {$slack eq "-" ? "-" : [format %.4f [expr {$period - $slack}]]}]
      }
      foreach edge {rise fall} {
        set slack [port_time $port slack_min_$edge]
        lappend row [expr {$slack eq "-" ? "-" : [format %.4f [expr {-$slack}]]}]
      }
      puts $table [join $row \t]
    }
  }
}
foreach input $inputs {
  set_input_transition 0 [lindex $input 1]
}

# Clock-to-output arcs are written without derates, since the chip's timing derates the instance itself.
unset_timing_derate
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  for {set step 0} {$step < [longest $outputs]} {incr step} {
    foreach output $outputs {
      lassign $output name port points own
      set_load [expr {max(0.0, [step_point $points $step] - $own)}] $port
    }
    foreach output $outputs {
      lassign $output name port points own
      if {$step >= [llength $points]} continue
      set row [list output $name $clock_slew [lindex $points $step]]
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
        slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        set value [port_time $port $property]
        lappend row [expr {$value eq "-" ? "-" : [format %.4f $value]}]
      }
      puts $table [join $row \t]
    }
  }
}
close $table

# The written tables keep a port wire's delay at its value for an ideal slew, where this timing lets it grow with
# the slew, so the two part by up to about 2.4 ps at slow inputs. More than the limit means the methods differ.
exec python3 $flow_dir/liberty_tables.py rewrite --liberty $written --plan $plan --timing $timing --limit-ps 5 \
  --report $out/reports/view_tables_$corner.txt --out $views/${design}_$corner.lib >@ stdout 2>@ stderr
