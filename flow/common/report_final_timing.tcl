# Setup and hold of the final layout in one mode, at every corner, on its extracted wires

source [file join [file dirname [info script]] load_layout_timing.tcl]

foreach corner $::env(CORNERS) {
  puts [format "mode %s corner %s setup_wns %.4f setup_tns %.4f hold_wns %.4f hold_tns %.4f" \
    $::env(MODE) $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

foreach corner $::env(CORNERS) {
  puts "\nWorst setup paths, corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout}
  puts "\nWorst hold paths, corner $corner"
  report_checks -path_delay min -corner $corner -group_path_count 3
}
report_clock_skew
