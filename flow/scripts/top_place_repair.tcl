# SCAN OUTPUTS, THEN SETUP REPAIR ON THE PLACEMENT
set script_dir [file dirname [info script]]
source [file join $script_dir top_scan_outputs.tcl]
source [file join $script_dir slice_place_repair.tcl]
