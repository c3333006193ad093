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
# ::reset_bypass_hold find, at the floorplan, only finds them.
set block [ord::get_db_block]

# The multiplexers are found at the floorplan, where the select and the
# reset inputs are still the ports' own nets, and their names are kept in
# the results folder. Later stages take them by name, since buffers and
# delay cells stand between them and the ports by then.
set names_file [file join $::env(RESULTS_DIR) reset_bypass.txt]

if {$::reset_bypass_hold eq "find"} {
  set held {}
  foreach iterm [[$block findNet test_mode] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "S"} {
      continue
    }
    foreach input {A0 A1} {
      set net [[$inst findITerm $input] getNet]
      if {$net ne "NULL" && [$net getName] in {rst_n presetn}} {
        lappend held [$inst getName]
        break
      }
    }
  }
  if {[llength $held] != 3} {
    utl::error FLW 996 "reset bypass: [llength $held] multiplexers found, 3 expected (core reset, core clear, APB reset)"
  }
  set names [open $names_file w]
  puts $names [join $held \n]
  close $names
  utl::info FLW 997 "reset bypass: [llength $held] multiplexers found: [join $held {, }]"
  return
}

if {![file exists $names_file]} {
  utl::error FLW 998 "reset bypass: no $names_file from the floorplan"
}
set names [open $names_file]
set held [split [string trim [read $names]] \n]
close $names
foreach name $held {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 999 "reset bypass: multiplexer $name is gone"
  }
  $inst setDoNotTouch $::reset_bypass_hold
}
utl::info FLW 997 "reset bypass: [llength $held] multiplexers [expr {$::reset_bypass_hold ? "held" : "set free"}]: [join $held {, }]"
