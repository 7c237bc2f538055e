# laypnr hooks, sourced by every layout stage

# failing paths by register, with where their time goes, for the run records
proc hook_place_done {} {
  report_failing_paths -format tsv -max_count 200 -file $::out/reports/4_place.failing.tsv
}

# A level whose settings turn crosstalk_buffers off gets no repair buffers against switching neighbours, which
# laypnr adds on wires into and over hardened blocks and which no limit of the specification asks for.
# A level whose settings turn crosstalk_timing on is timed and repaired with laypnr's crosstalk term alone: late
# edges pushed out and early edges brought in by switching neighbours whose timing windows meet them, every other
# factor of the sign-off aim at its neutral value.
proc hook_constraints {} {
  if {[info exists ::crosstalk_timing] && $::crosstalk_timing} {
    crosstalk_terms 2
  }
  if {[info exists ::crosstalk_buffers] && !$::crosstalk_buffers} {
    set_signoff_parts -noise_cures 0
  }
}

# The views are timed as sign-off times the level, without the crosstalk term that its layout was repaired with.
# The aim's parts are reset too: with the aim off and its parts still set, the written tables and the session's own
# timing of the tile's ports parted by up to 99 ps, and with the term at coupling 1 by up to 55 ps.
proc hook_views {} {
  if {[info exists ::crosstalk_timing] && $::crosstalk_timing} {
    set_signoff_aim -off
    set_signoff_parts -reset
  }
}

# crosstalk_terms: the crosstalk term at a coupling factor (1 leaves it out, 2 counts it), all else neutral
# The aim's layout parts (port buffers, trees, register clusters, rows at blocks, fences) stay as without it.
proc crosstalk_terms {coupling} {
  set factors "-share 1 -early 1 -coupling $coupling -stacks 0 -ports 0 -pins 0 -cover 1"
  set parts "-layout 0 -tight_blocks 0 -timecheck_fences 0 -fitted_terms 0"
  set_signoff_aim {*}$factors
  set_signoff_parts {*}$parts
  return "$factors; parts $parts"
}
