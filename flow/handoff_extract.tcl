# -----------------------------------------------------------------------------
# handoff_extract.tcl
# Parasitics of a routed revision at one corner
# -----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

# =============================================================================
# Via resistance
# =============================================================================

# The database keeps the flow's estimate via resistances (via4 at 0.006 ohm),
# so each cut layer takes the value of the corner's own technology LEF
set tech  [ord::get_db_tech]
set lef   [open $::env(VIEWS_TECH_LEF)]
set layer ""
set cut   0
set count 0
foreach line [split [read $lef] \n] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE CUT ;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    set found [$tech findLayer $layer]
    if {$found ne "NULL"} {
      puts "handoff_extract: $layer [$found getResistance] -> $ohms ohm"
      $found setResistance $ohms
      incr count
    }
  }
}
close $lef
if {$count == 0} {
  error "handoff_extract: no cut resistance in $::env(VIEWS_TECH_LEF)"
}

# =============================================================================
# Extraction
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
