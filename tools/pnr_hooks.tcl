# laypnr hooks, sourced by every layout stage

# failing paths by register, with where their time goes, for the run records
proc hook_place_done {} {
  report_failing_paths -format tsv -max_count 200 -file $::out/reports/4_place.failing.tsv
}

# A level whose settings turn crosstalk_buffers off gets no repair buffers against switching neighbours, which
# laypnr adds on wires into and over hardened blocks and which no limit of the specification asks for.
proc hook_constraints {} {
  if {[info exists ::crosstalk_buffers] && !$::crosstalk_buffers} {
    set_signoff_parts -noise_cures 0
  }
}
