# CHAINS, THEN PINS
# The chains follow the first placement, which ran without pins, and the pins then go to their
# planned edges before the placement that counts.
source $::env(HBF_SCAN_STITCH)
source [file join [file dirname [info script]] top_pins.tcl]
