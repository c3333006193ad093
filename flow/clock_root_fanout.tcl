# ============================================================================
# clock_root_fanout.tcl : clock ports held to the fanout limit
# ============================================================================
# The tree builder can hang every leaf buffer of a small clock straight on
# its port (C1's first layout put 15 on pclk), past the Liberty fanout
# limit of 8. Such a port's loads are split west to east into groups of 8 at
# most, and each group gets one buffer at its centre, so every sink of the
# clock keeps the same number of levels.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fanout_limit 8

foreach port {clk pclk} {
  set net [$block findNet $port]
  if {$net eq "NULL"} {
    utl::error FLW 990 "clock root fanout: no net $port"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }

  set loads  [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
  set size   [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $members {
      lassign $load x y inst pin
      lappend pins [get_pins [$inst getName]/$pin]
      incr sum_x $x
      incr sum_y $y
    }
    set at [list [expr {$sum_x / double([llength $members]) / $dbu}] [expr {$sum_y / double([llength $members]) / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $at \
      -buffer_name clkroot_${port}_$group -net_name clkroot_${port}_$group
  }
  utl::info FLW 991 "clock root fanout: $port had [llength $loads] loads, now $groups root buffers"
}
