# ============================================================================
# place_power.tcl : workload power of the placed design
# ============================================================================
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
set_cmd_units -time ns

# Placement parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ============================================================================
# Activity
# ============================================================================
# Every net of the window takes its toggle rate and duty on all its pins, so
# no activity is propagated. Input ports take it too, which the clock ports
# refuse with a warning because their clocks already set the same rate.
set nets 0
set missing [open $::env(POWER_MISSING) w]
set missing_count 0
set table [open $::env(POWER_ACTIVITY)]
while {[gets $table line] >= 0} {
  lassign [split $line \t] pattern density duty
  set net [get_nets -quiet $pattern]
  if {[llength $net] != 1} {
    puts $missing $pattern
    incr missing_count
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  set port [get_ports -quiet $pattern]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
  incr nets
}
close $table
close $missing
puts "ACTIVITY NETS $nets"
puts "ACTIVITY MISSING $missing_count"

report_activity_annotation -report_unannotated > $::env(POWER_UNANNOTATED)
report_activity_annotation

# ============================================================================
# Power
# ============================================================================
report_power -digits 6

# Each instance with its power group: macros, then the clock network (clock
# gates and every cell that drives a clock pin), then registers, then the
# rest, as the timer's own group table counts them.
set table [open $::env(POWER_INSTANCES) w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [get_cells *] {
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    set group macro
  } elseif {[get_property $instance is_clock_gate]} {
    set group clock
  } else {
    set group ""
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
        set group clock
        break
      }
    }
    if {$group eq ""} {
      set group [expr {[get_property $instance is_sequential] ? "sequential" : "combinational"}]
    }
  }
  set figures [sta::instance_power $instance [sta::cmd_scene]]
  puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] $group {*}$figures] \t]
}
close $table
puts "POWER FINISHED"
