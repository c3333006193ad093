# ============================================================================
# stream_guides.tcl : stream interfaces guided to their pins
# ============================================================================
# Each line of the outline's guide table names a side of the streams (in or
# out). The boundary registers of each stream's ports on that side, those
# that the fan-out of an input port or the fan-in of an output port reaches
# through logic, get a region centred on the stream's pins, reaching from
# the core edge of the pins into the core. The placer holds a region as a
# fence, so stream_guides_release.tcl removes every guide after global
# placement, before legalization, and repair and the clock tree treat the
# registers like any other cell.
source [file join [file dirname [info script]] stream_guide_table.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach {ports width depth} [stream_guide_table] {

  # Streams by their pins
  set pins_of {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^${ports}(\\d+)_" [$bterm getName] -> stream]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      dict lappend pins_of $stream [$bpin getBBox]
    }
  }
  if {[dict size $pins_of] == 0} {
    utl::error FLW 971 "stream guides: no pin of $ports ports"
  }

  dict for {stream boxes} $pins_of {
    set pins_lx [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set pins_ux [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set pins_ly [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set pins_uy [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]

    # Box on the pins' edge of the core
    set middle [expr {($pins_lx + $pins_ux) / 2}]
    set half   [expr {round($width * $dbu / 2)}]
    set guide_lx [expr {max([$core xMin], $middle - $half)}]
    set guide_ux [expr {min([$core xMax], $middle + $half)}]
    if {$pins_uy <= [$core yMin]} {
      set guide_ly [$core yMin]
      set guide_uy [expr {[$core yMin] + round($depth * $dbu)}]
    } elseif {$pins_ly >= [$core yMax]} {
      set guide_ly [expr {[$core yMax] - round($depth * $dbu)}]
      set guide_uy [$core yMax]
    } else {
      utl::error FLW 972 "stream guides: $ports pins of stream $stream lie on neither the north nor the south edge"
    }

    # Boundary registers of the stream's ports
    set members {}
    foreach port [get_ports "${ports}${stream}_*"] {
      if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
      } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
      }
      foreach cell $cells {
        if {[get_full_name $cell] ne ""} {
          lappend members [sta::sta_to_db_inst $cell]
        }
      }
    }
    set members [lsort -unique $members]
    if {[llength $members] == 0} {
      utl::error FLW 973 "stream guides: no boundary register of the $ports ports of stream $stream"
    }

    set name stream_${ports}${stream}
    set region [odb::dbRegion_create $block ${name}_guide]
    odb::dbBox_create $region $guide_lx $guide_ly $guide_ux $guide_uy
    set group [odb::dbGroup_create $region ${name}_group]
    foreach inst $members {
      $group addInst $inst
    }
    utl::info FLW 974 [format "stream guides: %s ports of stream %s, %d boundary registers, x %.1f to %.1f, y %.1f to %.1f" \
      $ports $stream [llength $members] [expr {$guide_lx / double($dbu)}] [expr {$guide_ux / double($dbu)}] \
      [expr {$guide_ly / double($dbu)}] [expr {$guide_uy / double($dbu)}]]
  }
}
