# ============================================================================
# spare_cells.tcl : spare cell clusters for metal-only changes
# ============================================================================
# Clusters stand on a grid over the logic band between the north and south
# macro rows, 150 um apart along as many rows as the band's height needs,
# and in the pin channels between the macros of each row. Around the register file
# and map and around the sequencer a cluster also stands midway between each
# pair, where control changes land. Gate inputs sit on the cluster's
# tie-low net and outputs stay open. The logic spares are kept from repair;
# the flop and its clock gate are not, since the tree builder must rewire
# their clock pins.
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
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Only keep-outs that reach the core's north or south edge end the band.
# One that touches neither, such as a macro inside the band, is a hole.
set band_ly  $core_ly
set band_uy  $core_uy
set keepouts {}
set holes    {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  lappend keepouts $keepout
  if {[$box yMin] <= [$core yMin]} {
    set band_ly [expr {max($band_ly, [$box yMax] / double($dbu))}]
  } elseif {[$box yMax] >= [$core yMax]} {
    set band_uy [expr {min($band_uy, [$box yMin] / double($dbu))}]
  } else {
    lappend holes $keepout
  }
}
set band_height [expr {$band_ly < $band_uy ? $band_uy - $band_ly : 0.0}]
if {$band_height <= 0.0} {
  utl::error FLW 965 [format "spare cells: no logic band between %.2f and %.2f um" $band_ly $band_uy]
}

# Rows follow the band's height. A spare output reaches 250 um of wire
# (specification section 15), and half a pitch of it goes to the east-west
# offset, which leaves 175 um above and below each row.
set spare_reach 250.0
set row_allowance [expr {$spare_reach - $spare_pitch / 2}]
set row_count [expr {int(ceil($band_height / (2 * $row_allowance)))}]
set rows {}
for {set k 0} {$k < $row_count} {incr k} {
  lappend rows [expr {$band_ly + (2 * $k + 1) * $band_height / (2 * $row_count)}]
}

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
      if {[unit_name_match $pattern $name]} {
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

# An outline with a unit table takes its zones from that table, since its
# map lies apart from the register file, beside the routing buffer
source [file join [file dirname [info script]] unit_guide_table.tcl]
set zone_patterns [unit_zone_table]
if {[llength $zone_patterns] == 0} {
  set zone_patterns {
    registers {u_register_file.* u_apb_slave.* u_routing_stage.g_entry*}
    sequencer {u_frame_sequencer.*}
  }
}
set zones {}
foreach {zone patterns} $zone_patterns {
  lappend zones $zone [spare_zone $block $dbu $patterns [expr {$spare_pitch / 2}]]
}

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
# Footprint
# ============================================================================
# Cells go side by side in rows 28 um wide from the grid point upwards
set row_height    [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width    0.48
set cluster_width 28.0

set footprint_rows 1
set placed_width   0.0
foreach {function master_name count} $spare_masters {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 963 "spare cells: no master $master_name"
  }
  for {set k 0} {$k < $count} {incr k} {
    set width [expr {[$master getWidth] / double($dbu)}]
    if {$placed_width + $width > $cluster_width} {
      incr footprint_rows
      set placed_width 0.0
    }
    set placed_width [expr {$placed_width + $width}]
  }
}
set footprint_height [expr {$footprint_rows * $row_height}]

proc spare_keepout_hit {keepouts lx ly ux uy} {
  foreach keepout $keepouts {
    lassign $keepout keepout_lx keepout_ly keepout_ux keepout_uy
    if {$lx < $keepout_ux && $ux > $keepout_lx && $ly < $keepout_uy && $uy > $keepout_ly} {
      return $keepout
    }
  }
  return {}
}

# ============================================================================
# Band clusters
# ============================================================================
# A footprint that meets a hole moves to just outside the edge nearer its
# grid point. When both edges are within a row of equally near, the side
# alternates by column so that both sides of the hole get clusters.
set half_width [expr {$cluster_width / 2}]
set places  {}
set stepped 0
foreach row $rows {
  set index 0
  foreach column $columns {
    lassign $column x zone
    set lx [expr {$x - $half_width}]
    set ux [expr {$x + $half_width}]
    set y  $row
    set hole [spare_keepout_hit $holes $lx $y $ux [expr {$y + $footprint_height}]]
    if {$hole ne ""} {
      lassign $hole hole_lx hole_ly hole_ux hole_uy
      set north [list north $hole_uy]
      set south [list south [expr {$hole_ly - $footprint_height}]]
      set rise  [expr {$hole_uy - $y}]
      set fall  [expr {$y - $hole_ly}]
      if {abs($rise - $fall) < $row_height} {
        set sides [expr {$index % 2 ? [list $north $south] : [list $south $north]}]
      } elseif {$rise < $fall} {
        set sides [list $north $south]
      } else {
        set sides [list $south $north]
      }
      set landed 0
      foreach side $sides {
        lassign $side direction side_y
        if {[spare_keepout_hit $keepouts $lx $side_y $ux [expr {$side_y + $footprint_height}]] eq ""} {
          utl::info FLW 966 [format "spare cells: cluster at %.2f um steps %s off the keep-out %s, %.2f to %.2f um" \
            $x $direction $hole $y $side_y]
          set y $side_y
          set landed 1
          incr stepped
          break
        }
      }
      if {!$landed} {
        utl::error FLW 967 [format "spare cells: cluster at (%.2f, %.2f) um finds no room beside the keep-out %s" \
          $x $y $hole]
      }
    }
    lappend places [list $x $y $zone]
    incr index
  }
}
set band_clusters [llength $places]

# ============================================================================
# Pin channels
# ============================================================================
# Logic also lies between the macros of each row, beyond the band. Every
# free stretch at least one cluster wide gets clusters at most a pitch apart
# at the row's mid-height.
foreach {channel_ly channel_uy} [list $core_ly $band_ly $band_uy $core_uy] {
  if {$channel_uy - $channel_ly < $footprint_height} {
    continue
  }
  set y [expr {($channel_ly + $channel_uy - $footprint_height) / 2}]
  set blocked {}
  foreach keepout $keepouts {
    lassign $keepout keepout_lx keepout_ly keepout_ux keepout_uy
    if {$keepout_ly < $y + $footprint_height && $keepout_uy > $y} {
      lappend blocked [list $keepout_lx $keepout_ux]
    }
  }
  lappend blocked [list $core_ux $core_ux]
  set free_lx $core_lx
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span span_lx span_ux
    set length [expr {$span_lx - $free_lx}]
    if {$length >= $cluster_width} {
      set count [expr {int(ceil($length / $spare_pitch))}]
      for {set k 0} {$k < $count} {incr k} {
        lappend places [list [expr {$free_lx + ($k + 0.5) * $length / $count}] $y channel]
      }
    }
    set free_lx [expr {max($free_lx, $span_ux)}]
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
foreach place $places {
  lassign $place x y zone
  set prefix   [format "spare_c%02d" $cluster]
  set low_net   [odb::dbNet_create $block ${prefix}_low]
  set high_net  [odb::dbNet_create $block ${prefix}_high]
  set gated_net [odb::dbNet_create $block ${prefix}_clock]
  set q_net     [odb::dbNet_create $block ${prefix}_flop_q]

  set cursor_x [expr {$x - $half_width}]
  set cursor_y $y
  set placed_width 0.0
  foreach {function master_name count} $spare_masters {
    set master [$db findMaster $master_name]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${function}_$k]
      set width [expr {[$master getWidth] / double($dbu)}]
      if {$placed_width + $width > $cluster_width} {
        set cursor_x [expr {$x - $half_width}]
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
      puts $report [format "%s %-9s %8.2f %7.2f %-24s %-22s %s" $prefix $zone $x $y \
        ${prefix}_${function}_$k $master_name $function]
      incr spare_count
    }
  }
  # Tie nets are kept once connected, so that repair leaves them alone
  $low_net  setDoNotTouch 1
  $high_net setDoNotTouch 1
  incr cluster
}
close $report

utl::info FLW 964 [format "spare cells: %d clusters (%d in %d band rows, %d stepped off holes, %d in pin channels), %d cells, band %.1f to %.1f um, zones %s" \
  $cluster $band_clusters $row_count $stepped [expr {$cluster - $band_clusters}] $spare_count $band_ly $band_uy $zones]
