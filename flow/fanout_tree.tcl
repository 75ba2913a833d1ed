# -----------------------------------------------------------------------------
# fanout_tree.tcl
# Buffer trees for the scan enable and resets
# -----------------------------------------------------------------------------

# The scan enable reaches every scan flop and clock gate, and the core reset
# every register with a reset. Each time repair resizes one of those cells it
# estimates the whole net again, so while both nets stayed unbuffered, repair
# took 827 s of the placement step instead of 209 s. The nets are cut here
# into local clusters, each behind its own buffer, before repair reads them.
# Only the top net, which spans the strip, is left to repair.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Nets whose loads are all test enable or asynchronous set and reset pins
set tree_pins      {SCE SET_B RESET_B}
set tree_min_loads 64

# Cluster size and span of each level, from the loads up. A second level of
# buf_8 reached 0.71 ns of slew at ss across 525 um, so it takes buf_16.
set tree_levels {
  {24  150 sky130_fd_sc_hd__buf_8}
  {12  500 sky130_fd_sc_hd__buf_16}
}

# =============================================================================
# Geometry
# =============================================================================

proc tree_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macros and their halos, where rows are cut
set tree_keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  set grow [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
  lappend tree_keep_outs [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                               [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# A buffer whose cluster wraps a macro corner is moved to the nearest edge
# of the keep-out, so that legalization does not carry it across the macro
proc tree_site {x y master core keep_outs} {
  set width  [$master getWidth]
  set height [$master getHeight]
  foreach box $keep_outs {
    lassign $box x1 y1 x2 y2
    if {$x < $x1 - $width || $x > $x2 || $y < $y1 - $height || $y > $y2} {
      continue
    }
    set moves [list [list [expr {$x - $x1 + $width}] [expr {$x1 - $width}] $y] \
                    [list [expr {$x2 - $x}]          $x2                   $y] \
                    [list [expr {$y - $y1 + $height}] $x [expr {$y1 - $height}]] \
                    [list [expr {$y2 - $y}]          $x                    $y2]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  return [list $x $y]
}

# =============================================================================
# Clusters
# =============================================================================

# Items are {iterm x y}. A set is halved across its longer side, in
# proportion to the clusters that each half will hold, until every cluster
# has at most fanout items within span on both sides.
proc tree_clusters {items fanout span} {
  set count [llength $items]
  lassign [lindex $items 0] - x_low y_low
  lassign [list $x_low $y_low] x_high y_high
  foreach item $items {
    lassign $item - x y
    set x_low  [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low  [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set width  [expr {$x_high - $x_low}]
  set height [expr {$y_high - $y_low}]
  set parts  [expr {($count + $fanout - 1) / $fanout}]
  if {$parts == 1} {
    if {max($width, $height) <= $span || $count == 1} {
      return [list $items]
    }
    set parts 2
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set cut    [expr {$count * ($parts / 2) / $parts}]
  return [concat [tree_clusters [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
                 [tree_clusters [lrange $sorted $cut end] $fanout $span]]
}

proc tree_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# =============================================================================
# Nets
# =============================================================================

# Name of a net after the port behind its input buffers, if there is one
proc tree_name {net} {
  set start $net
  while 1 {
    foreach bterm [$net getBTerms] {
      return [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match *__buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [regsub -all {[^A-Za-z0-9_]} [$start getName] _]
}

set targets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set static 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ni $tree_pins} {
      set static 0
      break
    }
    lappend loads $iterm
  }
  if {$static && [llength $loads] >= $tree_min_loads} {
    lappend targets [list $net $loads]
  }
}

# Without its tree the scan enable alone brings back the slow repair
if {"scan_en" ni [lmap target $targets {tree_name [lindex $target 0]}]} {
  error "fanout_tree: no tree for the scan enable, which reaches other pins or fewer than $tree_min_loads"
}

# =============================================================================
# Trees
# =============================================================================

foreach target $targets {
  lassign $target net loads
  set name  [tree_name $net]
  set items {}
  foreach iterm $loads {
    lappend items [list $iterm {*}[tree_center [$iterm getInst]]]
  }

  set level  0
  set counts {}
  foreach setting $tree_levels {
    lassign $setting fanout span cell
    if {[llength $items] <= $fanout} {
      break
    }
    incr level
    set master [$db findMaster $cell]
    set index  0
    set inputs {}
    foreach cluster [tree_clusters $items $fanout [expr {$span * $dbu}]] {
      set xs {}
      set ys {}
      foreach item $cluster {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
      }
      lassign [tree_site [expr {[tree_median $xs] - [$master getWidth] / 2}] \
                         [expr {[tree_median $ys] - [$master getHeight] / 2}] $master $core $tree_keep_outs] x y

      set label  ${name}_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master $label]
      set output [odb::dbNet_create $block $label]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $output
      foreach item $cluster {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      lappend inputs [list [$buffer findITerm A] {*}[tree_center $buffer]]
      incr index
    }
    lappend counts $index
    set items $inputs
  }

  foreach item $items {
    if {[[lindex $item 0] getNet] eq "NULL"} {
      [lindex $item 0] connect $net
    }
  }
  puts "fanout_tree: $name [llength $loads] loads, buffers by level [join $counts { + }], [llength $items] left on [$net getName]"
}
