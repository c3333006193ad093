# ============================================================================
# clock_tree.tcl : clock tree walk from a root, split at clock gates
# ============================================================================
# Every cell that a clock reaches is a tree cell (buffer or inverter), a
# clock gate, or a leaf (register, latch, macro). A gate's output starts a
# side of its own, so each tree cell belongs to exactly one side: the root's
# ungated side or the gated side of one gate.

# Kind of each master, from its Liberty cell
proc clock_cell_kind {master} {
  set name [$master getName]
  if {[info exists ::clock_kind($name)]} {
    return $::clock_kind($name)
  }
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL" || $cell eq ""} {
    set kind [expr {[$master isBlock] ? "leaf" : "unknown"}]
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer
  } else {
    set kind leaf
  }
  set ::clock_kind($name) $kind
  return $kind
}

# Input capacitance of an instance pin in fF
proc clock_pin_load {iterm} {
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::clock_pin_load($key)]} {
    set pins [get_lib_pins -quiet */$key]
    if {![llength $pins]} {
      error "clock_tree: no Liberty pin $key"
    }
    set ::clock_pin_load($key) [expr {[get_property [lindex $pins 0] capacitance] * 1000.0}]
  }
  return $::clock_pin_load($key)
}

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk the tree of one root net. The results are kept in ::clock_walk:
#   cells    tree cell name -> {side kind load_fF net}
#   sides    side -> list of tree cell names (ungated, or the gate's name)
#   gates    gate name -> side that reaches it
#   leaves   side -> number of leaf pins
#   reach    tree cell name -> {leaf pins below it, gates below it}
#   nets     every net of the tree, root first
proc clock_tree_walk {root} {
  set ::clock_walk [dict create cells {} sides {ungated {}} gates {} leaves {ungated 0} reach {} nets {}]
  clock_walk_net $root ungated ""
  return $::clock_walk
}

# Returns the leaf pins and the gates below a net, seen from its driver
proc clock_walk_net {net side driver} {
  dict lappend ::clock_walk nets $net
  set leaf_count 0
  set gates_below {}
  set load 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [expr {$load + [clock_pin_load $iterm]}]
    set inst [$iterm getInst]
    set name [$inst getName]
    switch [clock_cell_kind [$inst getMaster]] {
      buffer {
        set output [clock_output_net $inst]
        dict set ::clock_walk cells $name [list $side buffer 0.0 $output]
        dict set ::clock_walk sides $side [concat [dict get $::clock_walk sides $side] [list $name]]
        if {$output eq "NULL"} {
          continue
        }
        lassign [clock_walk_net $output $side $name] count gates
        incr leaf_count $count
        set gates_below [concat $gates_below $gates]
      }
      gate {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set output [clock_output_net $inst]
        dict set ::clock_walk gates $name $side
        dict set ::clock_walk sides $name {}
        dict set ::clock_walk leaves $name 0
        dict set ::clock_walk cells $name [list $name gate 0.0 $output]
        lappend gates_below $name
        if {$output ne "NULL"} {
          clock_walk_net $output $name $name
        }
      }
      unknown {
        error "clock_tree: [$inst getName] ([[$inst getMaster] getName]) has no Liberty cell"
      }
      default {
        incr leaf_count
        dict set ::clock_walk leaves $side [expr {[dict get $::clock_walk leaves $side] + 1}]
      }
    }
  }
  if {$driver ne ""} {
    dict set ::clock_walk cells $driver [lreplace [dict get $::clock_walk cells $driver] 2 2 $load]
    dict set ::clock_walk reach $driver [list $leaf_count $gates_below]
  } else {
    dict set ::clock_walk root_load $load
  }
  return [list $leaf_count $gates_below]
}

# Ungated tree cells whose only leaves are one gate: each serves that
# gate's registers alone from the gate's input side
proc clock_lone_gate_buffers {walk} {
  set found {}
  foreach name [dict get $walk sides ungated] {
    lassign [dict get $walk reach $name] leaf_count gates
    if {$leaf_count == 0 && [llength $gates] == 1} {
      lappend found [list $name [lindex $gates 0]]
    }
  }
  return $found
}
