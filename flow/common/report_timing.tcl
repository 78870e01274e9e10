# Setup and hold of a placed database at one corner, with the flow's constraints

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(TIMING_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_logic_depth_histogram
