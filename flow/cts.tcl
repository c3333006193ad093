# ============================================================================
# cts.tcl : SRAM clock pins off clk during tree building
# ============================================================================
# The tree builder balances the macros with the registers or puts them on a
# far earlier branch of their own. Their clock pins are therefore taken off
# clk here, the tree is built for the registers alone, and sram_clocks.tcl
# hangs each pin above its registers' leaves once the tree stands.
set ::sram_clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
utl::info FLW 940 "tree: [llength $::sram_clock_pins] SRAM clock pins taken off clk until the tree stands"
