# ============================================================================
# hold_nets.tcl : scratch DEF with every unchanged net held
# ============================================================================
foreach lef $::env(SCRATCH_LEFS) {
  read_lef $lef
}
read_def $::env(SCRATCH_INPUT_DEF)
set block [ord::get_db_block]

# Changed nets
# A rerouted net loses its wiring. An extended net keeps its wiring, and the
# router adds only the branches to its new pins, so that its wires on the
# held layers stay where they are.
proc read_nets {block file} {
  set nets {}
  set channel [open $file]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "changed net $name is not in $::env(SCRATCH_INPUT_DEF)"
    }
    dict set nets [$net getId] $name
  }
  close $channel
  return $nets
}
set routed   [read_nets $block $::env(SCRATCH_ROUTED_NETS)]
set extended [read_nets $block $::env(SCRATCH_EXTENDED_NETS)]

# Held nets
# Each shape of a held net's wiring becomes a special wire of its own, so
# that the router sees it as fixed metal and can neither move nor rip it.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $extended [$net getId]]} {
    continue
  }
  if {[dict exists $routed [$net getId]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        # DEF writes a special wire as a path on its centre line, which a
        # patch odd in both directions does not have: the scratch copy of
        # such a patch is one manufacturing grid step (5 nm) wider.
        set right [$shape xMax]
        if {([$shape getDX] % 2) && ([$shape getDY] % 2)} {
          incr right 5
        }
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          $right [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets: $held with $boxes shapes; rerouted nets: [dict size $routed]; extended nets: [dict size $extended]"

write_def $::env(SCRATCH_DEF)
