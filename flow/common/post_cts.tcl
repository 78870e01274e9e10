# Port budgets against the built tree, then repair at both corners

# The port delays count from the mean clock arrival at the registers, which the SDC finds only
# once the tree stands and the clock is marked built. scan_en stays free here, so hold repair
# covers the shift paths too.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
