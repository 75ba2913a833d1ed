# -----------------------------------------------------------------------------
# handoff_abstract.tcl
# Netlist and raw LEF abstract of a routed revision
# -----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

# =============================================================================
# Netlist
# =============================================================================

# Fill and tap cells have supply pins only and no Liberty view, so they are
# left out. Antenna diodes stay, since the SPEF loads their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
puts "handoff_abstract: left out of the netlist: $physical"
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)

# =============================================================================
# Abstract
# =============================================================================

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
