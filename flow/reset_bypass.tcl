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
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [sta::find_liberty_cell [[[$driver getInst] getMaster] getName]]
    if {$cell eq "NULL" || $cell eq "" || ![get_property $cell is_buffer]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# A repair in between can put delay cells before the multiplexers, so the
# cells held for it are set free by name
if {!$::reset_bypass_hold && [info exists ::reset_bypass_cells]} {
  foreach name $::reset_bypass_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 998 "reset bypass: held multiplexer $name is gone"
    }
    $inst setDoNotTouch 0
  }
  utl::info FLW 997 "reset bypass: [llength $::reset_bypass_cells] multiplexers set free: [join $::reset_bypass_cells {, }]"
  unset ::reset_bypass_cells
  return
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
if {$::reset_bypass_hold} {
  set ::reset_bypass_cells $held
}
utl::info FLW 997 "reset bypass: [llength $held] multiplexers [expr {$::reset_bypass_hold ? "held" : "set free"}]: [join $held {, }]"
