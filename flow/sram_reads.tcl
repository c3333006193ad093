# ============================================================================
# sram_reads.tcl : SRAM read data kept straight to its register
# ============================================================================
# Each macro's read data goes to its read-data register alone. The nets are
# marked so that no repair puts a buffer on them: the read path has no room
# for a cell, and the placer puts the register at the pin.
set block [ord::get_db_block]
set marked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match {*_DOUT*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $net setDoNotTouch 1
    incr marked
  }
}
utl::info FLW 950 "sram reads: $marked read data nets kept from repair"
