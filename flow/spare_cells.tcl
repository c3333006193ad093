# ============================================================================
# spare_cells.tcl : spare cell clusters for metal-only changes
# ============================================================================
# Clusters stand on a grid over the logic band between the north and south
# macro rows, 150 um apart along two rows at a quarter and three quarters of
# the band's height. Around the register file and map and around the
# sequencer a cluster also stands midway between each pair, where control
# changes land. Gate inputs sit on the cluster's tie-low net and outputs stay
# open. The logic spares are kept from repair; the flop and its clock gate
# are not, since the tree builder must rewire their clock pins.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set spare_pitch   150.0
set spare_masters {
  nand2  sg13g2_nand2_2        2
  nor2   sg13g2_nor2_2         2
  a21oi  sg13g2_a21oi_2        1
  o21ai  sg13g2_o21ai_1        1
  mux2   sg13g2_mux2_2         1
  xor2   sg13g2_xor2_1         1
  inv    sg13g2_inv_2          1
  buf    sg13g2_buf_2          1
  delay  sg13g2_dlygate4sd1_1  1
  diode  sg13g2_antennanp      2
  gate   sg13g2_slgcp_1        1
  flop   sg13g2_sdfrbpq_1      1
  tiehi  sg13g2_tiehi          1
  tielo  sg13g2_tielo          1
}

# ============================================================================
# Logic band
# ============================================================================
set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_my [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# The band ends at the keep-outs that the macro placement left around the
# north and south rows
set band_ly [expr {[$core yMin] / double($dbu)}]
set band_uy [expr {[$core yMax] / double($dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {([$box yMin] + [$box yMax]) / 2.0 / $dbu < $core_my} {
    set band_ly [expr {max($band_ly, [$box yMax] / double($dbu))}]
  } else {
    set band_uy [expr {min($band_uy, [$box yMin] / double($dbu))}]
  }
}
set band_height [expr {$band_uy - $band_ly}]
set rows [list [expr {$band_ly + $band_height / 4.0}] [expr {$band_ly + 3.0 * $band_height / 4.0}]]

# ============================================================================
# Dense zones
# ============================================================================
# Each zone spans the placed registers of its units from the tenth to the
# ninetieth percentile in x, widened by half a pitch.
proc spare_zone {block dbu patterns widen} {
  set xs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        break
      }
    }
  }
  if {[llength $xs] < 10} {
    utl::error FLW 960 "spare cells: [llength $xs] registers match $patterns"
  }
  set xs [lsort -real $xs]
  set last [expr {[llength $xs] - 1}]
  return [list [expr {[lindex $xs [expr {int(0.1 * $last)}]] - $widen}] \
               [expr {[lindex $xs [expr {int(0.9 * $last)}]] + $widen}]]
}

set zones [list \
  registers [spare_zone $block $dbu {u_register_file.* u_apb_slave.* u_routing_stage.g_entry*} [expr {$spare_pitch / 2}]] \
  sequencer [spare_zone $block $dbu {u_frame_sequencer.*} [expr {$spare_pitch / 2}]]]

# ============================================================================
# Grid
# ============================================================================
set columns {}
for {set x [expr {$core_lx + $spare_pitch / 2}]} {$x < $core_ux - $spare_pitch / 4} {set x [expr {$x + $spare_pitch}]} {
  lappend columns [list $x base]
  set middle [expr {$x + $spare_pitch / 2}]
  foreach {zone range} $zones {
    lassign $range zone_lx zone_ux
    if {$middle >= $zone_lx && $middle <= $zone_ux && $middle < $core_ux - $spare_pitch / 4} {
      lappend columns [list $middle $zone]
      break
    }
  }
}

# ============================================================================
# Clusters
# ============================================================================
# The core reset is the net on the reset pin of the register file's own
# control flops
set core_reset NULL
foreach inst [$block getInsts] {
  if {[string match {u_register_file.executing*} [$inst getName]]} {
    set core_reset [[$inst findITerm RESET_B] getNet]
    break
  }
}
set clock_net  [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
foreach {what net} [list "core reset" $core_reset clk $clock_net scan_en $enable_net] {
  if {$net eq "NULL"} {
    utl::error FLW 961 "spare cells: no $what net found"
  }
}

set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width 0.48

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 962 "spare cells: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

set report [open $::env(RESULTS_DIR)/spares.txt w]
puts $report "# generated by flow/spare_cells.tcl after global placement"
puts $report "# cluster zone x_um y_um instance master function"

set cluster 0
set spare_count 0
foreach row $rows {
  foreach column $columns {
    lassign $column x zone
    set prefix   [format "spare_c%02d" $cluster]
    set low_net   [odb::dbNet_create $block ${prefix}_low]
    set high_net  [odb::dbNet_create $block ${prefix}_high]
    set gated_net [odb::dbNet_create $block ${prefix}_clock]
    set q_net     [odb::dbNet_create $block ${prefix}_flop_q]

    # Cells side by side over two rows about the grid point
    set cursor_x [expr {$x - 14.0}]
    set cursor_y $row
    set placed_width 0.0
    foreach {function master_name count} $spare_masters {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 963 "spare cells: no master $master_name"
      }
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master ${prefix}_${function}_$k]
        set width [expr {[$master getWidth] / double($dbu)}]
        if {$placed_width + $width > 28.0} {
          set cursor_x [expr {$x - 14.0}]
          set cursor_y [expr {$cursor_y + $row_height}]
          set placed_width 0.0
        }
        $inst setLocation [expr {round(round($cursor_x / $site_width) * $site_width * $dbu)}] \
                          [expr {round($cursor_y * $dbu)}]
        $inst setPlacementStatus PLACED
        set cursor_x [expr {$cursor_x + $width}]
        set placed_width [expr {$placed_width + $width}]

        switch $function {
          tielo {
            spare_connect $inst L_LO $low_net
          }
          tiehi {
            spare_connect $inst L_HI $high_net
          }
          diode {
          }
          gate {
            # The enable is the flop's own output, which the core reset
            # clears, so the flop takes no clock in function until a change
            # ties the enable high. On a tie cell the timer would take the
            # gated clock as a constant in shift too, and leave the flop and
            # the next scan input untimed. The test enable keeps the flop
            # clocked in shift, so the chains keep their length.
            spare_connect $inst CLK  $clock_net
            spare_connect $inst SCE  $enable_net
            spare_connect $inst GATE $q_net
            spare_connect $inst GCLK $gated_net
          }
          flop {
            spare_connect $inst D       $low_net
            spare_connect $inst CLK     $gated_net
            spare_connect $inst RESET_B $core_reset
            spare_connect $inst SCE     $enable_net
            spare_connect $inst Q       $q_net
            spare_connect $inst SCD     $q_net
          }
          default {
            foreach mterm [$master getMTerms] {
              if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                spare_connect $inst [$mterm getName] $low_net
              }
            }
          }
        }
        if {$function ni {flop gate}} {
          $inst setDoNotTouch 1
        }
        puts $report [format "%s %-9s %8.2f %7.2f %-24s %-22s %s" $prefix $zone $x $row \
          ${prefix}_${function}_$k $master_name $function]
        incr spare_count
      }
    }
    # Tie nets are kept once connected, so that repair leaves them alone
    $low_net  setDoNotTouch 1
    $high_net setDoNotTouch 1
    incr cluster
  }
}
close $report

utl::info FLW 964 [format "spare cells: %d clusters, %d cells, band %.1f to %.1f um, zones %s" \
  $cluster $spare_count $band_ly $band_uy $zones]
