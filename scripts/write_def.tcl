# ----------------------------------------------------------------------------
# write_def.tcl    DEF of a database for pictures and hand-off
# ----------------------------------------------------------------------------

read_db $::env(DB_IN)
write_def $::env(DEF_OUT)
