# PARASITICS OF ONE CORNER
# The final DEF is read, since openroad cannot read the router's database. The kit's rules hold one
# model, which serves the slow and the fast corner alike.
foreach lef $::env(HBF_LEFS) {
  read_lef $lef
}
read_def $::env(HBF_DEF)

# CUT RESISTANCE
# The technology LEF gives the cut layers none. The kit's RC script states them per cut in kohm, the
# Liberty unit, and is read here for its via lines alone, since its other commands need a library.
set channel [open $::env(HBF_LAYER_RC)]
set cuts 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "no via resistance in $::env(HBF_LAYER_RC)"
}

define_process_corner -ext_model_index $::env(HBF_RC_MODEL) $::env(HBF_CORNER)
extract_parasitics -ext_model_file $::env(HBF_RCX_RULES)
write_spef $::env(HBF_SPEF)
