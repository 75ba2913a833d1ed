# -----------------------------------------------------------------------------
# detours.tcl
# Short nets that the repair round's incremental global route sends round
# the bank spines
# -----------------------------------------------------------------------------

# The incremental route keeps every other net's global route, and the bank
# spines stand at the router's capacity there, so it guides some short nets
# far round them: in a first pass on run9's database 100 nets of at most
# 150 um half-perimeter were guided over 40 um out of their pins' box, against
# 10 after the flow's own route (a 23 um net of bank 6 over 277 um of wire).
# Detailed routing sees the real tracks and finds a short path when the guide
# lets it. On that pass's output, a second pass with the procedures below
# left 13 such nets, and 98 without them.

# Pins' box of a net, in database units
proc detour_pin_box {net} {
  set box [$net getTermBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Smallest box holding a net's guides and its pins
proc detour_guide_box {net} {
  lassign [detour_pin_box $net] x0 y0 x1 y1
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Distance (database units) by which a net's guides leave its pins' box
proc detour_reach {net} {
  lassign [detour_pin_box $net] x0 y0 x1 y1
  lassign [detour_guide_box $net] gx0 gy0 gx1 gy1
  return [expr {max($x0 - $gx0, $y0 - $gy0, $gx1 - $x1, $gy1 - $y1)}]
}

proc detour_short {net max_hpwl} {
  lassign [detour_pin_box $net] x0 y0 x1 y1
  return [expr {$x1 - $x0 + $y1 - $y0 <= round($max_hpwl * 1000)}]
}

# Signal nets of at most max_hpwl um whose guides leave their pins' box by
# more than reach um
proc detoured_nets {block max_hpwl reach} {
  set nets {}
  set far [expr {round($reach * 1000)}]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[detour_short $net $max_hpwl] && [detour_reach $net] > $far} {
      lappend nets $net
    }
  }
  return $nets
}

# Gcell line at or below (snap -1) or at or above (snap 1) a coordinate
proc detour_snap {lines value snap} {
  if {$snap < 0} {
    set last [lindex $lines 0]
    foreach line $lines {
      if {$line > $value} {
        break
      }
      set last $line
    }
    return $last
  }
  foreach line $lines {
    if {$line >= $value} {
      return $line
    }
  }
  return [lindex $lines end]
}

# Each short net of the list whose new guides leave its pins' box by more
# than reach um gets one guide on each layer from li1 to met4 over its pins'
# gcells and one gcell round them. Guides over every rerouted net of any
# length (598 in the same pass) kept detailed routing at 8,000 violations
# after seven iterations, so only short nets take them.
proc detour_guides {block nets max_hpwl reach} {
  set tech [[ord::get_db] getTech]
  set layers {}
  foreach name {li1 met1 met2 met3 met4} {
    lappend layers [$tech findLayer $name]
  }
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set die [$block getDieArea]
  set far [expr {round($reach * 1000)}]
  set count 0
  foreach net $nets {
    if {[llength [$net getGuides]] == 0 || ![detour_short $net $max_hpwl]
        || [detour_reach $net] <= $far} {
      continue
    }
    incr count
    lassign [detour_pin_box $net] x0 y0 x1 y1
    set x0 [expr {max([detour_snap $xs $x0 -1] - $step, [$die xMin])}]
    set y0 [expr {max([detour_snap $ys $y0 -1] - $step, [$die yMin])}]
    set x1 [expr {min([detour_snap $xs $x1 1] + $step, [$die xMax])}]
    set y1 [expr {min([detour_snap $ys $y1 1] + $step, [$die yMax])}]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    for {set i 0} {$i < [llength $layers]} {incr i} {
      set via [lindex $layers [expr {min($i + 1, [llength $layers] - 1)}]]
      set guide [odb::dbGuide_create $net [lindex $layers $i] $via $box 0]
      if {$i == 0} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  return $count
}
