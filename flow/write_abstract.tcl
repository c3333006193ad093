# ============================================================================
# write_abstract.tcl : abstract LEF of the final block
# ============================================================================
# The default bloat merges the metal behind the pins into obstructions that
# reach into the pin shapes. The outer end of every pin stays free, which is
# where the chip's wire lands.
read_db $::env(ABSTRACT_ODB)
write_abstract_lef $::env(ABSTRACT_LEF)
