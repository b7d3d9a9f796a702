# PLACED DEF AND LEF ABSTRACT
read_db $::env(HBF_ODB)
write_def $::env(HBF_DEF)
write_abstract_lef -bloat_occupied_layers $::env(HBF_LEF)
