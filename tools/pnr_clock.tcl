# ESTIMATE OF THE CLOCK BALANCE
# laypnr's estimates foretell extraction once the extraction rules are read. On the clock tree of a
# routed top they came within 5 ps of extraction for every branch, where the plain estimate was up to
# 20 ps off. A later set_layer_rc from the platform's setRC.tcl returns to the plain estimate.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
