read_db $::env(HBF_ODB)
write_def $::env(HBF_DEF)
