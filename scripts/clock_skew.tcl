# ============================================================================
# clock_skew.tcl : core clock skew at the registers, SRAMs apart
# ============================================================================
# The skew of a clock is the spread of the late rising arrival over its
# edge-triggered registers at one corner. SRAM clock pins are no registers of
# the tree: each is reported against the mean of its wrapper's registers,
# which it should lead by 0 to 0.6 ns. Run with one corner's libraries.
source [file join [file dirname [info script]] checkout_path.tcl]

set skew_limit   0.60
set early_limit  0.60

foreach lef $::env(SKEW_LEFS) {
  read_lef $lef
}
foreach liberty $::env(SKEW_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(SKEW_DEF)
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  set parasitics "extracted ([checkout_path $::env(SKEW_SPEF)])"
} else {
  source $::env(SKEW_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Late rising arrival of a clock at a pin, or an empty string
proc rise_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    return ""
  }
  return $late
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set report [open $::env(SKEW_REPORT) w]
puts $report "layout          [checkout_path $::env(SKEW_DEF)]"
puts $report "corner          $::env(SKEW_CORNER), parasitics $parasitics"
puts $report "constraints     [checkout_path $::env(SKEW_SDC)], clocks propagated"
set failed 0

# ============================================================================
# Registers by clock
# ============================================================================
foreach clock {clk pclk} {
  set arrivals {}
  set macros   {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set cell [string map {\\ {}} [$inst getName]]
    set late [rise_arrival $clock $pin]
    if {$late eq ""} {
      puts $report "FAIL  $clock: no rising arrival at [get_full_name $pin]"
      incr failed
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      dict set macros "$cell/[get_property $pin lib_pin_name]" $late
    } else {
      dict set arrivals $cell $late
    }
  }
  if {![dict size $arrivals]} {
    puts $report "FAIL  $clock: no registers"
    incr failed
    continue
  }

  set times  [dict values $arrivals]
  set low    [tcl::mathfunc::min {*}$times]
  set high   [tcl::mathfunc::max {*}$times]
  set spread [expr {$high - $low}]
  set earliest [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
  set latest   [lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0]

  puts $report ""
  puts $report "clock $clock"
  puts $report [format "  registers     %8d" [dict size $arrivals]]
  puts $report [format "  arrival       %8.3f to %.3f ns, mean %.3f ns" $low $high [mean $times]]
  puts $report [format "  earliest      %s" $earliest]
  puts $report [format "  latest        %s" $latest]
  if {$clock eq "clk"} {
    set verdict [expr {$spread <= $skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts $report [format "  skew          %8.3f ns, limit %.2f ns: %s" $spread $skew_limit $verdict]
  } else {
    puts $report [format "  skew          %8.3f ns" $spread]
  }

  # ==========================================================================
  # SRAM clock pins
  # ==========================================================================
  if {![dict size $macros]} {
    continue
  }
  puts $report ""
  puts $report [format "  %-52s %9s %9s %9s  %s" "SRAM clock pin" arrival wrapper ahead "0 to $early_limit ns"]
  dict for {pin late} $macros {
    set prefix "[join [lrange [split [file dirname $pin] .] 0 end-1] .]."
    set own {}
    dict for {cell time} $arrivals {
      if {[string first $prefix $cell] == 0} {
        lappend own $time
      }
    }
    if {![llength $own]} {
      puts $report [format "  %-52s %9.3f   no registers under %s: FAIL" $pin $late $prefix]
      incr failed
      continue
    }
    set ahead [expr {[mean $own] - $late}]
    set verdict [expr {$ahead >= 0 && $ahead <= $early_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts $report [format "  %-52s %9.3f %9.3f %9.3f  %s" $pin $late [mean $own] $ahead $verdict]
  }
}

puts $report ""
puts $report [expr {$failed ? "CLOCK SKEW FAIL ($failed)" : "CLOCK SKEW PASS"}]
close $report
if {$failed} {
  error "clock skew: $failed checks failed, see $::env(SKEW_REPORT)"
}
