# Slack at each corner with its own parasitics; the stock report reads the SPEF once, for one corner.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner {slow fast} {
  foreach {side name} {max setup min hold} {
    set slacks [lmap path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] { get_property $path slack }]
    set slack [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    puts $report "$corner $name $slack"
    puts "corners: $corner $name slack $slack"
  }
}
close $report
