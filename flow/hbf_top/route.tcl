# ROUTE STAGE OF THE TOP
# The threshold swaps of the ECO list come first, so that the repair on the routed wires times the
# clock gates that the final layout has.
source [file join [file dirname [info script]] .. scripts top_eco.tcl]
source [file join [file dirname [info script]] .. scripts route_repair.tcl]
