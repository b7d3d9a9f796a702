# CHAINS, THEN PINS
# The chains follow the first placement, which ran without pins, and the pins then go to their
# planned edges before the placement that counts. The segments ahead of the slice chains take their
# flops first, and the top's own chains the rest.
set script_dir [file dirname [info script]]
source [file join $script_dir scan_segments.tcl]
source [file join $script_dir scan_stitch.tcl]
source [file join $script_dir top_pins.tcl]
