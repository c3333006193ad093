# ============================================================================
# extract_corner.tcl : nominal parasitics of the final layout
# ============================================================================
read_db $::env(EXTRACT_ODB)

# Cut resistances
# The flow's RC settings leave the vias at a tenth of the technology LEF's
# resistance in the database. Extraction takes them from the LEF again.
set tech_lef [open $::env(EXTRACT_TECH_LEF)]
set layer ""
set cut 0
set restored 0
while {[gets $tech_lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "cut layer $layer: $ohms ohm"
    incr restored
    set cut 0
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
    set cut 0
  }
}
close $tech_lef
if {$restored < 7} {
  error "only $restored cut resistances read from $::env(EXTRACT_TECH_LEF)"
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
