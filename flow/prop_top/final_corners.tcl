# The report above reads the SPEF once for both corners. Read it for each corner and time again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set summary {}
foreach corner $::env(CORNERS) {
  foreach {side name} {max setup min hold} {
    # One worst path comes back for each clock's path group (clk, hclk).
    set slack [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $side -scenes $corner] {
      get_property $path slack
    }]]
    lappend summary [format "%-5s %-6s worst slack %8.1f ps" $corner $name $slack]
  }
}
set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $::env(REPORTS_DIR)/6_corners.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $::env(REPORTS_DIR)/6_corners.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/6_corners.rpt
