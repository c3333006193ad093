# ============================================================================
# reset_bypass.tcl : reset bypass multiplexers kept as synthesized
# ============================================================================
# Each reset synchronizer's test bypass is one mux2 whose select is
# test_mode and whose other input comes from a reset port. Setup repair
# can rebuild such a cell into gates whose test_mode input no longer
# blocks the reset port in func mode (C1's layout of run N20, in the repair
# after global routing), and sign-off then finds the asynchronous reset port
# crossing into clk registers. The multiplexers are therefore held for each
# repair, and set free again after it (::reset_bypass_hold 1 or 0), because
# the port buffering at placement skips a port whose load is held.
set block [ord::get_db_block]

set reset_nets {}
foreach port {rst_n presetn} {
  set net [$block findNet $port]
  if {$net eq "NULL"} {
    utl::error FLW 995 "reset bypass: no net $port"
  }
  lappend reset_nets [$net getName]
}

set held {}
foreach iterm [[$block findNet test_mode] getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "S"} {
    continue
  }
  foreach input {A0 A1} {
    set net [[$inst findITerm $input] getNet]
    if {$net ne "NULL" && [$net getName] in $reset_nets} {
      $inst setDoNotTouch $::reset_bypass_hold
      lappend held [$inst getName]
    }
  }
}
if {[llength $held] != 3} {
  utl::error FLW 996 "reset bypass: [llength $held] multiplexers found, 3 expected (core reset, core clear, APB reset)"
}
utl::info FLW 997 "reset bypass: [llength $held] multiplexers [expr {$::reset_bypass_hold ? "held" : "set free"}]: [join $held {, }]"
