# -----------------------------------------------------------------------------
# readout_registers.tcl
# The readout port registers, found from the ports
# -----------------------------------------------------------------------------

# The registers that capture the readout inputs (reached from those ports
# through combinational cells) and those that launch the readout outputs
# (reaching them so), by the database's instance names. A clock gate's
# enable ends a path. Read by the clock balancing and the clock-tree check.
set ::readout_ports {
  inputs  {rd_req_valid rd_req_plane rd_req_index* rd_ready}
  outputs {rd_req_ready rd_valid rd_data*}
}

proc readout_registers {block group} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern [dict get $::readout_ports $group] {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  if {![llength $nets]} {
    error "readout_registers: no readout $group port"
  }
  set seen {}
  set found {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$group eq "inputs" ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]} continue
        if {[regexp {dlclkp} [[$inst getMaster] getName]]} continue
        if {[dict exists $registers [$inst getName]]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
          if {$group eq "inputs" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  dict keys $found
}
