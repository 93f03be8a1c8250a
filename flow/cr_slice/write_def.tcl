read_db $::env(SLICE_ODB)
write_def $::env(SLICE_DEF)
