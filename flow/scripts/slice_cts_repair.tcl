# BOUNDARY BUDGETS BEHIND THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(HBF_SDC_FILE)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_cts_hold_paths.rpt
