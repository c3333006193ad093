# ============================================================================
# route_nets.tcl : route the changed nets among held wiring
# ============================================================================
foreach lef $::env(SCRATCH_LEFS) {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]

# Extended nets
# An extended net's wires on the held layers are special wires of its own,
# so the net reads back as special, and it is routed once that mark is
# cleared.
set channel [open $::env(SCRATCH_EXTENDED_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  if {$name ne ""} {
    [$block findNet $name] clearSpecial
  }
}
close $channel

# ============================================================================
# Layers above the routing layers
# ============================================================================
# The router's top layer must be the highest that an extended net already
# uses, because it routes anew a net with wire above its top layer. New wire
# is kept off the held layers by blockages on the cut and the metal above
# the routing layers, over the changed nets' area, with a hole around each
# shape that an extended net has there. A hole leaves too little room for a
# second wire, so a moved wire can only take its old place.
set tech      [ord::get_db_tech]
set top       [$tech findLayer [lindex [split $::env(SCRATCH_LAYERS) -] 1]]
set cut_layer [$top getUpperLayer]
set metal     [$cut_layer getUpperLayer]
set units     [$tech getDbUnitsPerMicron]
set margin    [expr {int($::env(SCRATCH_BLOCKAGE_MARGIN_UM) * $units)}]
set clearance [expr {int(0.3 * $units)}]

proc grown {shape clearance} {
  list [expr {[$shape xMin] - $clearance}] [expr {[$shape yMin] - $clearance}] \
       [expr {[$shape xMax] + $clearance}] [expr {[$shape yMax] + $clearance}]
}

set left  1e12
set right -1e12
set lower 1e12
set upper -1e12
set holes [dict create [$cut_layer getName] {} [$metal getName] {}]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set first_nets {}
foreach list_file [list $::env(SCRATCH_ROUTED_NETS) $::env(SCRATCH_EXTENDED_NETS)] {
  set channel [open $list_file]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set left  [expr {min($left, [$box xMin])}]
      set right [expr {max($right, [$box xMax])}]
      set lower [expr {min($lower, [$box yMin])}]
      set upper [expr {max($upper, [$box yMax])}]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    lappend first_nets $name
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        if {[[$shape getTechVia] getBottomLayer] eq $top} {
          dict lappend holes [$cut_layer getName] [grown $shape $clearance]
          dict lappend holes [$metal getName] [grown $shape $clearance]
        }
      } elseif {[$shape getTechLayer] eq $metal} {
        dict lappend holes [$metal getName] [grown $shape $clearance]
      }
    }
  }
  close $channel
}
set die [$block getDieArea]
set left  [expr {max([$die xMin], int($left) - $margin)}]
set right [expr {min([$die xMax], int($right) + $margin)}]
set lower [expr {max([$die yMin], int($lower) - $margin)}]
set upper [expr {min([$die yMax], int($upper) + $margin)}]

# The area minus the holes, as columns between the holes' edges, each cut
# where holes cross it
proc block_layer {block layer holes left lower right upper} {
  set edges [list $left $right]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set count 0
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set x1 [lindex $edges $i]
    set x2 [lindex $edges [expr {$i + 1}]]
    if {$x1 < $left || $x2 > $right} {
      continue
    }
    set spans {}
    foreach hole $holes {
      if {[lindex $hole 0] < $x2 && [lindex $hole 2] > $x1} {
        lappend spans [list [lindex $hole 1] [lindex $hole 3]]
      }
    }
    set y $lower
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $y} {
        odb::dbObstruction_create $block $layer $x1 $y $x2 [lindex $span 0]
        incr count
      }
      set y [expr {max($y, [lindex $span 1])}]
    }
    if {$y < $upper} {
      odb::dbObstruction_create $block $layer $x1 $y $x2 $upper
      incr count
    }
  }
  return $count
}

foreach layer [list $cut_layer $metal] {
  set layer_holes [dict get $holes [$layer getName]]
  set count [block_layer $block $layer $layer_holes $left $lower $right $upper]
  puts "blockages on [$layer getName]: $count, holes: [llength $layer_holes]"
}

# ============================================================================
# Routing
# ============================================================================
set_routing_layers -signal $::env(SCRATCH_LAYERS)
global_route -verbose

# Extended nets are routed first and give way last
detailed_route -bottom_routing_layer [lindex [split $::env(SCRATCH_LAYERS) -] 0] \
  -top_routing_layer $::env(SCRATCH_TOP_LAYER) -skip_antennas -first_nets $first_nets \
  -output_drc $::env(SCRATCH_DRC) -verbose 1

check_antennas -report_file $::env(SCRATCH_ANTENNA)

write_def $::env(SCRATCH_ROUTED_DEF)
