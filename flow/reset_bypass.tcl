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

# Port behind a net, through the buffers that placement and repair add
proc reset_bypass_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set held {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[reset_bypass_port [[$inst findITerm S] getNet]] ne "test_mode"} {
    continue
  }
  foreach input {A0 A1} {
    if {[reset_bypass_port [[$inst findITerm $input] getNet]] in {rst_n presetn}} {
      $inst setDoNotTouch $::reset_bypass_hold
      lappend held [$inst getName]
      break
    }
  }
}
if {[llength $held] != 3} {
  utl::error FLW 996 "reset bypass: [llength $held] multiplexers found, 3 expected (core reset, core clear, APB reset)"
}
utl::info FLW 997 "reset bypass: [llength $held] multiplexers [expr {$::reset_bypass_hold ? "held" : "set free"}]: [join $held {, }]"
