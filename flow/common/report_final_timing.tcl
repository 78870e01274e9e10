# Setup and hold of the final layout in one mode, at every corner, on its extracted wires

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LAYOUT_DB)

# One extraction serves both corners. The router's rules have a single set of values.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LAYOUT_SPEF)
}

set ::clock_tree_built 1
source $::env(MODE_SDC)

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
