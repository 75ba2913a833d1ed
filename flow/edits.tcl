# -----------------------------------------------------------------------------
# edits.tcl
# Cells and nets changed by an edit of a routed database
# -----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Master and place of every cell, and the pins of every signal net
proc edit_snapshot {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $insts $nets]
}

# Cells that are new, moved or resized since the snapshot, each with the
# list of its changes
proc edit_cells {block snapshot} {
  set before [lindex $snapshot 0]
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend cells $inst added
      continue
    }
    lassign [dict get $before $name] master location
    set changes {}
    if {[[$inst getMaster] getName] ne $master} {
      lappend changes resized
    }
    if {[$inst getLocation] ne $location} {
      lappend changes moved
    }
    if {[llength $changes]} {
      lappend cells $inst $changes
    }
  }
  return $cells
}

# Legalization moves only new, moved and resized cells, since the others are
# locked while it runs
proc edit_legalize {block snapshot} {
  set changed [dict create]
  foreach {inst change} [edit_cells $block $snapshot] {
    dict set changed [$inst getName] 1
  }
  # Tie cells stay free: a first pass on run9's database left a neighbour
  # inside one's padding, the next pass stopped on it (DPL-0011), and only
  # the legalizer can move it clear
  set locked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets on changed cells and nets whose pins changed, by name
proc edit_nets {block snapshot} {
  set touched [dict create]
  foreach {inst change} [edit_cells $block $snapshot] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set before [lindex $snapshot 1]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  return $touched
}
