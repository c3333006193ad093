# ============================================================================
# scan_cells.tcl : scan twin of every flop in the kit
# ============================================================================
# A flop sg13g2_dfX has the scan twin sg13g2_sdfX with the same D, Q, CLK and
# RESET_B pins plus SCD and SCE.
set scan_twins {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^sg13g2_(df\w+)$} $name -> flop]} {
      continue
    }
    if {[[ord::get_db] findMaster sg13g2_s$flop] ne "NULL"} {
      dict set scan_twins $name sg13g2_s$flop
    }
  }
}
