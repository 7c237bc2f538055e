# laypnr hooks, sourced by every layout stage

# failing paths by register, with where their time goes, for the run records
proc hook_place_done {} {
  report_failing_paths -format tsv -max_count 200 -file $::out/reports/4_place.failing.tsv
}
