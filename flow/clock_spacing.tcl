# -----------------------------------------------------------------------------
# clock_spacing.tcl
# Wide spacing around the upper clock tree
# -----------------------------------------------------------------------------

# The readout ECO deletes the base's buffer chains to the east pins, which
# ran beside the tree's trunk along the spine. The capacitance that the trunk
# lost moved 8,423 register arrivals at ss by up to 96 ps (run14), with every
# clock wire unchanged. Sign-off's extraction rules give no coupling between
# wires of one layer beyond 1.68 um, so with CLOCK_SPACING=trunk the upper
# tree's long nets keep 1.7 um from every other wire on met3 and met4. met1
# and met2 keep their own spacing, since the tree's pins are reached on them
# beside other cells: with met2 widened too, detailed routing stalled at
# about 2,200 violations after nine passes (run16). Wires on other layers
# still couple: in run17 the largest change fell from 101 to 44 ps, and the
# rest came from readout wires on met1 under the met3 trunk.

# =============================================================================
# Upper tree
# =============================================================================

set block [ord::get_db_block]
set spacing_min_length [ord::microns_to_dbu 100.0]

proc spacing_is_tree_cell {inst} {
  regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)|dlclkp} [[$inst getMaster] getName]
}

# Nets from the clock ports through buffers, inverters and clock gates, with
# those whose loads are all such cells marked as upper tree
set queue {}
foreach port {core_clk ctl_clk} {
  lappend queue [[$block findBTerm $port] getNet]
}
set seen [dict create]
set upper {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set leaf 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *__diode_* [[$inst getMaster] getName]]} {
      continue
    }
    if {![spacing_is_tree_cell $inst] ||
        ([string match *dlclkp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK")} {
      set leaf 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  if {$leaf || ![llength $xs]} {
    continue
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$length >= $spacing_min_length} {
    lappend upper $net
  }
}

# =============================================================================
# Rule
# =============================================================================

create_ndr -name clock_trunk -width *1 -spacing {li1 *1 met1:met2 *1 met3:met4 1.7 met5 *1}
foreach net $upper {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock_spacing: [llength $upper] of [dict size $seen] clock nets keep 1.7 um on met3 and met4"
