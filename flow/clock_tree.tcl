# -----------------------------------------------------------------------------
# clock_tree.tcl
# The core clock tree, built from the floorplan
# -----------------------------------------------------------------------------

# The tree builder's tree for the core clock ran 28 to 40 stages deep, with
# about 9.7 ns of insertion delay at ss (run10c), since it builds one H-tree
# for the clock gates and another for the registers, the net splitting adds
# levels, and the balancing then delays every leaf to the latest. With
# CLOCK_TREE=designed this file builds the core clock's tree itself, from the
# sinks up (the sizes are below):
# - leaves: the sinks of each clock net (the clock port's and each clock
#   gate's) in clusters of at most 12, each behind a clkbuf_16;
# - gates: each clock gate drives one clkbuf_16 beside it, which drives a
#   group of at most 6 of the gate's leaves; a gate with more groups is
#   cloned for each, beside it (same enable and test inputs);
# - the ungated leaves in groups of at most 6 behind a clkbuf_16, with a
#   second clkbuf_16 ahead of it where the gate stands on a gated branch,
#   so that both kinds of leaf are as deep;
# - an H-tree along the middle of the spine: a node at the centre of each
#   span drives the centres of its halves, down to taps at most 360 um
#   apart, so that every tap is as far from the root; under each tap, local
#   drivers of at most 6 nodes each;
# - a buffer beside the clock port at the north edge, which drives the root.
# A driver's branches take the same number of repeaters, placed so that no
# driver sees more than about 450 um of wire. Sinks beyond an SRAM row (the
# outer channels, and the column channels outside the spine) are reached
# through the column channel nearest to them and hang on a driver at that
# channel's mouth, so that no wire of the tree runs over an SRAM. Leaves are
# then evened out by clock_balance.tcl.

set ::ct_block  [ord::get_db_block]
set ::ct_count  0
set ::ct_margin [ord::microns_to_dbu 8.0]
set ::ct_leaf_n 12
set ::ct_leaf_d [ord::microns_to_dbu 200.0]
set ::ct_gate_leaf_d [ord::microns_to_dbu 250.0]
set ::ct_group_n 6
set ::ct_group_d [ord::microns_to_dbu 300.0]
set ::ct_local_n 6
set ::ct_local_d [ord::microns_to_dbu 400.0]
set ::ct_wire [ord::microns_to_dbu 450.0]
set ::ct_segment [ord::microns_to_dbu 450.0]
set ::ct_tap [ord::microns_to_dbu 360.0]
set ::ct_gate_n 6
set ::ct_gate_d [ord::microns_to_dbu 300.0]
set block $::ct_block

proc ct_master {name} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    error "clock_tree: no cell $name"
  }
  return $master
}

# =============================================================================
# Floorplan: SRAMs, spine band, column channels
# =============================================================================

source [file join [file dirname [info script]] keepout.tcl]
set ::ct_srams [keepout_boxes $block $::ct_margin]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set ::ct_band_lo [$core yMin]
set ::ct_band_hi [$core yMax]
set ::ct_west [$core xMax]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set ::ct_band_lo [expr {max($::ct_band_lo, [$box yMax] + $::ct_margin)}]
  } else {
    set ::ct_band_hi [expr {min($::ct_band_hi, [$box yMin] - $::ct_margin)}]
  }
  set ::ct_west [expr {min($::ct_west, [$box xMin] - $::ct_margin)}]
  dict set columns [$box xMin] [$box xMax]
}
if {![llength $::ct_srams]} {
  error "clock_tree: no SRAM found"
}
# Channels: west of the first column and between columns (lo hi)
set ::ct_channels [list [list [$core xMin] $::ct_west]]
set previous ""
foreach x1 [lsort -integer [dict keys $columns]] {
  if {$previous ne ""} {
    lappend ::ct_channels [list [expr {$previous + $::ct_margin}] [expr {$x1 - $::ct_margin}]]
  }
  set previous [dict get $columns $x1]
}
puts [format "clock_tree: spine %.1f to %.1f um, west region to %.1f um, %d channels" \
  [ord::dbu_to_microns $::ct_band_lo] [ord::dbu_to_microns $::ct_band_hi] \
  [ord::dbu_to_microns $::ct_west] [llength $::ct_channels]]

proc ct_legal {x y} {
  keepout_point $::ct_srams $x $y
}

# Region of a point: spine, west, or out (beyond an SRAM row), with the way
# in from the spine for the last
proc ct_region {x y} {
  if {$x <= $::ct_west} {
    return west
  }
  if {$y >= $::ct_band_lo && $y <= $::ct_band_hi} {
    return spine
  }
  set side [expr {$y > $::ct_band_hi ? "north" : "south"}]
  set best ""
  foreach channel $::ct_channels {
    lassign $channel lo hi
    set cx [expr {max($lo, min($hi, $x))}]
    set distance [expr {abs($cx - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cx]
    }
  }
  return "out $side [lindex $best 1]"
}

# The point in the spine (or west region) from which a point is reached, and
# the corners of the way from there
proc ct_access {x y} {
  set region [ct_region $x $y]
  if {[lindex $region 0] ne "out"} {
    return [list [list $x $y] {}]
  }
  lassign $region - side cx
  set edge [expr {$side eq "north" ? $::ct_band_hi : $::ct_band_lo}]
  if {$cx <= $::ct_west} {
    # West channel: the west region is open, so go straight there
    return [list [list $cx $y] {}]
  }
  return [list [list $cx $edge] [list [list $cx $y]]]
}

# =============================================================================
# Cells and nets
# =============================================================================

proc ct_buffer {master x y} {
  lassign [ct_legal $x $y] x y
  set inst [odb::dbInst_create $::ct_block [ct_master $master] clock_tree_$::ct_count]
  set net  [odb::dbNet_create $::ct_block clock_tree_net_$::ct_count]
  incr ::ct_count
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc ct_move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc ct_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ct_centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# Items are {payload x y}. Halved at the median of the longer side until a
# part has at most n items within a width plus height of d.
proc ct_cluster {items n d} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $n && $width + $height <= $d} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [ct_cluster [lrange $sorted 0 [expr {$half - 1}]] $n $d] \
    [ct_cluster [lrange $sorted $half end] $n $d]
}

# Items grouped by region (outer channels by side and channel), then each
# group clustered
proc ct_cluster_regions {items n d} {
  set groups {}
  foreach item $items {
    lassign $item - x y
    dict lappend groups [ct_region $x $y] $item
  }
  set clusters {}
  foreach key [lsort [dict keys $groups]] {
    lappend clusters {*}[ct_cluster [dict get $groups $key] $n $d]
  }
  return $clusters
}

# Length of the way from a point through a list of points
proc ct_length {from points} {
  set length 0
  foreach point $points {
    set length [expr {$length + abs([lindex $point 0] - [lindex $from 0]) + abs([lindex $point 1] - [lindex $from 1])}]
    set from $point
  }
  return $length
}

# A point at a share of the way along a list of points
proc ct_along {from points share} {
  set goal [expr {$share * [ct_length $from $points]}]
  foreach point $points {
    set step [expr {abs([lindex $point 0] - [lindex $from 0]) + abs([lindex $point 1] - [lindex $from 1])}]
    if {$step > 0 && $goal <= $step} {
      set t [expr {double($goal) / $step}]
      return [list [expr {int([lindex $from 0] + ([lindex $point 0] - [lindex $from 0]) * $t)}] \
        [expr {int([lindex $from 1] + ([lindex $point 1] - [lindex $from 1]) * $t)}]]
    }
    set goal [expr {$goal - $step}]
    set from $point
  }
  return $from
}

# Drives a load pin from a net along a way, with a given number of
# repeaters: the first one at most a given distance from the driver (so that
# a driver of several branches sees a short wire on each), the others evenly
# over the rest
proc ct_chain {net from way load repeaters first} {
  set length [ct_length $from $way]
  if {$repeaters > 0 && $length > 0} {
    set d1 [expr {min(double($first), double($length) / ($repeaters + 1))}]
    for {set step 0} {$step < $repeaters} {incr step} {
      set distance [expr {$d1 + $step * ($length - $d1) / $repeaters}]
      lassign [ct_along $from $way [expr {$distance / $length}]] x y
      set inst [ct_buffer clkbuf_16 $x $y]
      [$inst findITerm A] connect $net
      set net [[$inst findITerm X] getNet]
    }
  }
  ct_move $load $net
}

# =============================================================================
# Leaves and gates
# =============================================================================

set port [$block findBTerm core_clk]
if {$port eq "NULL"} {
  error "clock_tree: no core_clk port"
}
set root_net [$port getNet]

proc ct_is_gate {inst} {
  regexp {__s?dlclkp} [[$inst getMaster] getName]
}

# A node of the upper tree: the pin that it takes the clock on, where that
# pin is, the point in the spine that it is reached from, and the way from
# there
proc ct_node {iterm} {
  set point [ct_center $iterm]
  lassign [ct_access {*}$point] access way
  lappend way $point
  dict create load $iterm point $point access $access way $way
}

# Leaves of a list of sink pins: one clkbuf_16 for each cluster
proc ct_leaves {sinks d} {
  if {![llength $sinks]} {
    return {}
  }
  set items [lmap iterm $sinks {concat [list $iterm] [ct_center $iterm]}]
  set leaves {}
  foreach cluster [ct_cluster_regions $items $::ct_leaf_n $d] {
    lassign [ct_centroid [lmap item $cluster {lrange $item 1 2}]] x y
    set inst [ct_buffer clkbuf_16 $x $y]
    set net [[$inst findITerm X] getNet]
    foreach item $cluster {
      ct_move [lindex $item 0] $net
    }
    lappend leaves $inst
  }
  return $leaves
}

set direct {}
set gates {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[ct_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gates $inst
  } else {
    lappend direct $iterm
  }
}
set sram_pins [lmap iterm $direct {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
set register_pins [lmap iterm $direct {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]
puts "clock_tree: [llength $register_pins] registers and [llength $sram_pins] SRAM pins on the port, [llength $gates] clock gates"

set top {}

# Gates: leaves of their own, then one gate for each group of leaves
set clones 0
set gate_leaves 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set leaves [ct_leaves $sinks $::ct_gate_leaf_d]
  incr gate_leaves [llength $leaves]
  set items [lmap leaf $leaves {concat [list $leaf] [ct_center [$leaf findITerm A]]}]
  set groups [ct_cluster_regions $items $::ct_gate_n $::ct_gate_d]
  set first 1
  foreach group $groups {
    lassign [ct_centroid [lmap item $group {lrange $item 1 2}]] x y
    lassign [ct_legal $x $y] x y
    if {$first} {
      set cell $gate
      set gate_net $net
      set first 0
    } else {
      set cell [odb::dbInst_create $::ct_block [$gate getMaster] [$gate getName]_clone$clones]
      incr clones
      foreach iterm [$gate getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || $name eq "CLK" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        [$cell findITerm $name] connect [$iterm getNet]
      }
      set gate_net [odb::dbNet_create $::ct_block clock_tree_gate_net_$::ct_count]
      incr ::ct_count
      $gate_net setSigType CLOCK
      [$cell findITerm GCLK] connect $gate_net
      [$cell findITerm CLK] connect $root_net
    }
    # The gate drives one clkbuf_16 beside it, which drives the leaves
    set driver [ct_buffer clkbuf_16 $x $y]
    lassign [$driver getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$driver findITerm A] connect $gate_net
    set driver_net [[$driver findITerm X] getNet]
    foreach item $group {
      ct_move [[lindex $item 0] findITerm A] $driver_net
    }
    lappend top [ct_node [$cell findITerm CLK]]
  }
}
puts "clock_tree: [llength $gates] gates drive $gate_leaves leaves, $clones clones added"

# Registers and SRAM pins on the port: leaves, then groups behind a clkbuf_16
set leaves [concat [ct_leaves $register_pins $::ct_leaf_d] [ct_leaves $sram_pins $::ct_leaf_d]]
set items [lmap leaf $leaves {concat [list $leaf] [ct_center [$leaf findITerm A]]}]
set groups 0
foreach group [ct_cluster_regions $items $::ct_group_n $::ct_group_d] {
  lassign [ct_centroid [lmap item $group {lrange $item 1 2}]] x y
  set inst [ct_buffer clkbuf_16 $x $y]
  set net [[$inst findITerm X] getNet]
  foreach item $group {
    ct_move [[lindex $item 0] findITerm A] $net
  }
  # A second clkbuf_16 ahead of it stands where a gate stands on a gated
  # branch, so that both kinds of leaf are as deep
  lassign [$inst getLocation] x y
  set ahead [ct_buffer clkbuf_16 $x $y]
  ct_move [$inst findITerm A] [[$ahead findITerm X] getNet]
  lappend top [ct_node [$ahead findITerm A]]
  incr groups
}
puts "clock_tree: [llength $leaves] ungated leaves in $groups groups; [llength $top] nodes under the upper tree"

# =============================================================================
# Upper tree
# =============================================================================

# A driver and the nodes it drives. Its branches take the same number of
# repeaters: none while all of its wire (the sum of the branches) stays
# within ct_wire, else the first within ct_wire over the branch count and the
# others evenly, no segment longer than ct_wire.
proc ct_drive {inst children} {
  lassign [$inst getLocation] x y
  set count [llength $children]
  set first [expr {$::ct_wire / $count}]
  set total 0
  set lengths {}
  foreach child $children {
    set length [ct_length [list $x $y] [concat [list [dict get $child access]] [dict get $child way]]]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  # The wire of a driver is about the half-perimeter of its pins' box, a
  # tenth longer for each branch past two
  set points [list [list $x $y]]
  foreach child $children {
    lappend points [dict get $child access] {*}[dict get $child way]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set steiner [expr {$box * (1.0 + 0.1 * max(0, $count - 2))}]
  if {$count == 1} {
    set steiner $total
  }
  set repeaters 0
  if {$steiner > $::ct_wire} {
    foreach length $lengths {
      if {$length > $first} {
        set repeaters [expr {max($repeaters, int(ceil(double($length - $first) / $::ct_segment)))}]
      }
    }
  }
  set net [[$inst findITerm X] getNet]
  foreach child $children {
    ct_chain $net [list $x $y] [concat [list [dict get $child access]] [dict get $child way]] \
      [dict get $child load] $repeaters $first
  }
  incr ::ct_repeaters [expr {$repeaters * $count}]
}

proc ct_driver {x y children} {
  set inst [ct_buffer clkbuf_16 $x $y]
  ct_drive $inst $children
  lassign [$inst getLocation] x y
  dict create load [$inst findITerm A] point [list $x $y] access [list $x $y] way {}
}

proc ct_span_of {nodes} {
  set xs [lmap node $nodes {lindex [dict get $node access] 0}]
  set ys [lmap node $nodes {lindex [dict get $node access] 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Nodes of one tap, gathered under drivers until one driver takes them all
proc ct_local {nodes} {
  set levels 0
  while {[llength $nodes] > $::ct_local_n} {
    set items [lmap node $nodes {concat [list $node] [dict get $node access]}]
    set next {}
    foreach cluster [ct_cluster $items $::ct_local_n $::ct_local_d] {
      set children [lmap item $cluster {lindex $item 0}]
      lassign [ct_legal {*}[ct_centroid [lmap child $children {dict get $child access}]]] x y
      lappend next [ct_driver $x $y $children]
    }
    if {[llength $next] >= [llength $nodes]} {
      error "clock_tree: [llength $nodes] nodes of a tap do not gather"
    }
    set nodes $next
    incr levels
  }
  set ::ct_local_levels [expr {max($::ct_local_levels, $levels)}]
  return $nodes
}

# H-tree along the spine's middle: a node at the centre of each span drives
# the centres of its two halves, down to taps of at most ct_tap wide, so
# that every tap is as far from the root
set ::ct_repeaters 0
set ::ct_local_levels 0
set ::ct_ymid [expr {($::ct_band_lo + $::ct_band_hi) / 2}]
set xlo [$core xMin]
set xhi [$core xMax]
set levels 0
while {($xhi - $xlo) / (1 << $levels) > $::ct_tap} {
  incr levels
}
proc ct_htree {lo hi level nodes} {
  set x [expr {($lo + $hi) / 2}]
  if {$level == 0} {
    if {![llength $nodes]} {
      return ""
    }
    # Nodes beyond an SRAM row hang on the tap itself, the others on the
    # drivers of the tap's spine
    set inner {}
    set outer {}
    foreach node $nodes {
      if {[llength [dict get $node way]] > 1} {
        lappend outer $node
      } else {
        lappend inner $node
      }
    }
    # Those near one channel mouth share a driver there
    set children {}
    if {[llength $outer]} {
      foreach part [ct_cluster [lmap node $outer {concat [list $node] [dict get $node access]}] $::ct_local_n $::ct_local_d] {
        set members [lmap item $part {lindex $item 0}]
        lappend children [ct_driver {*}[ct_centroid [lmap node $members {dict get $node access}]] $members]
      }
    }
    if {[llength $inner]} {
      lappend children {*}[ct_local $inner]
    }
    if {[llength $children] > $::ct_local_n} {
      set children [ct_local $children]
    }
    return [ct_driver $x $::ct_ymid $children]
  }
  set left {}
  set right {}
  foreach node $nodes {
    if {[lindex [dict get $node access] 0] < $x} {
      lappend left $node
    } else {
      lappend right $node
    }
  }
  set children {}
  foreach part [list [list $lo $x $left] [list $x $hi $right]] {
    lassign $part a b members
    set child [ct_htree $a $b [expr {$level - 1}] $members]
    if {$child ne ""} {
      lappend children $child
    }
  }
  if {![llength $children]} {
    return ""
  }
  return [ct_driver $x $::ct_ymid $children]
}
set tree_root [ct_htree $xlo $xhi $levels $top]

# The port at the north edge drives a buffer beside it, which drives the root
set pin [$port getBBox]
set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
set py [expr {[$pin yMin] - $::ct_margin}]
set first [ct_buffer clkbuf_16 $px $py]
[$first findITerm A] connect [$port getNet]
ct_drive $first [list [dict create load [dict get $tree_root load] access [list $px [lindex [dict get $tree_root point] 1]] \
  way [list [dict get $tree_root point]]]]
puts "clock_tree: $::ct_count cells and nets added, an H-tree of $levels levels, $::ct_repeaters repeaters, up to $::ct_local_levels local levels under a tap"
