# SETUP REPAIR ON THE PLACEMENT
# The stock placement stage repairs only slew and load, so setup is repaired here on the placed wires,
# with ideal clocks, and the cells are legalised again. This stage bars none of the flow's cells
# itself.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# PLACED TIMING
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/3_place_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_setup_paths.rpt
report_design_area
