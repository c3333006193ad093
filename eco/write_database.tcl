# ============================================================================
# write_database.tcl : spliced DEF to a router database
# ============================================================================
foreach lef $::env(DATABASE_LEFS) {
  read_lef $lef
}
read_def $::env(DATABASE_DEF)
write_db $::env(DATABASE_ODB)
