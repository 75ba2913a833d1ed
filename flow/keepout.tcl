# -----------------------------------------------------------------------------
# keepout.tcl
# SRAM keep-outs for the clock tree's buffers
# -----------------------------------------------------------------------------

# Every SRAM's box grown by a margin (dbu), where no clock buffer may stand
proc keepout_boxes {block margin} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $boxes
}

# A point inside a keep-out moves to that keep-out's nearest edge
proc keepout_point {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
      [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
  }
  list $x $y
}
