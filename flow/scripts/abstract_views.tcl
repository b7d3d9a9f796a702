# PLACED DEF AND LEF ABSTRACT
# Either may be left out by leaving its variable empty.
read_db $::env(HBF_ODB)
if {[info exists ::env(HBF_DEF)] && $::env(HBF_DEF) ne ""} {
  write_def $::env(HBF_DEF)
}
if {[info exists ::env(HBF_LEF)] && $::env(HBF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HBF_LEF)
}
