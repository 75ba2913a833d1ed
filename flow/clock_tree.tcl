# -----------------------------------------------------------------------------
# clock_tree.tcl
# The core clock tree, built from the floorplan
# -----------------------------------------------------------------------------

# The tree builder's tree for the core clock ran 28 to 40 stages deep, with
# about 9.7 ns of insertion delay at ss (run10c). With CLOCK_TREE=designed
# this file builds the core clock's tree itself, from the sinks up:
# - leaves: the sinks of each clock net (the clock port's and each clock
#   gate's) in clusters of at most 12 within 200 um (250 um behind a gate),
#   each behind a clock buffer sized to its load: clkbuf_8 up to
#   ct_leaf_small, else clkbuf_16;
# - gates: each clock gate drives one clkbuf_16 beside it, which drives a
#   group of the gate's leaves that fits the load limit (at most 8); a gate
#   with more groups is cloned for each, beside it (same enable and test
#   inputs);
# - the ungated leaves in groups of the same kind behind a clkbuf_16, with
#   a clkbuf_4 ahead of it that stands where a gate stands on a gated
#   branch, so that both kinds of leaf are as deep;
# - local drivers, each for a cluster of those nodes (gates and ahead
#   buffers) that fits the load limit (at most 10), at its centroid;
# - an H-tree along the middle of the spine: a node at the centre of each
#   span drives the centres of its halves, down to taps at most 360 um
#   apart, so that every tap is as far from the root; each tap drives its
#   local drivers in parts that one driver there reaches;
# - a buffer beside the clock port at the north edge, which drives the root.
# Every net of the tree is held to a load of ct_cap_max (wire at ct_wire_cap
# a micron and the input pins), which keeps a clkbuf_16's edge at about
# 0.21 ns at ss. A node whose branches fit in that load has one driver; else
# each branch gets a driver of its own at the node, and repeaters along it,
# so that a branch ends at the next node without a short stage (release 1.0
# gave every branch a first repeater within 450 um over the branch count of
# its driver, 13 stages from the pin to a tap where 9 do now).
# A local driver that one stage from its tap cannot reach (the west region's
# far side, the channels beyond an SRAM row) hangs on the lowest node above
# the tap from which it is as many stages away as the tap's own local
# drivers, so that it is as deep as they are, while that node's pins stay
# within the load that the branch from its parent carries without a segment
# more. Sinks beyond an SRAM row are reached through the column channel
# nearest to them, so that no wire of the tree runs over an SRAM; clusters
# are formed within one region (the spine, the west region, or one side of
# one column channel). Leaves are then evened out by clock_balance.tcl.
# Cells are named clock_tree_<role>_<n>, the role being root, trunk (a
# repeater), node, tap, local, gate (a gate's driver), group, ahead, leaf or
# sram (a leaf of SRAM clock pins).

set ::ct_block  [ord::get_db_block]
set ::ct_count  0
set ::ct_margin [ord::microns_to_dbu 8.0]
set ::ct_leaf_n 12
set ::ct_leaf_d [ord::microns_to_dbu 200.0]
set ::ct_gate_leaf_d [ord::microns_to_dbu 250.0]
set ::ct_group_n 8
set ::ct_local_n 10
set ::ct_tap [ord::microns_to_dbu 360.0]
# Loads in pF: the wire's from run14's extracted trunk (about 0.24 fF a
# micron on met3 and met4 with its neighbours, 0.23 taken), the limit for a
# clkbuf_16 from its Liberty table at ss (0.22 ns at about 128 fF), and the
# limit for a clkbuf_8 leaf (0.19 ns at about 60 fF)
set ::ct_wire_cap  [expr {0.00023 / [ord::microns_to_dbu 1.0]}]
set ::ct_cap_max   0.120
set ::ct_leaf_small 0.055
set block $::ct_block

proc ct_master {name} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    error "clock_tree: no cell $name"
  }
  return $master
}

# Input capacitance of a pin, pF, from the loaded Liberty
set ::ct_caps {}
proc ct_pin_cap {master terminal} {
  set key $master/$terminal
  if {![dict exists $::ct_caps $key]} {
    set pins [get_lib_pins -quiet */$key]
    if {![llength $pins]} {
      error "clock_tree: no Liberty pin $key"
    }
    set cap [get_property [lindex $pins 0] capacitance]
    if {$cap eq "" || $cap <= 0 || $cap > 0.1} {
      error "clock_tree: capacitance '$cap' of $key is not in pF"
    }
    dict set ::ct_caps $key $cap
  }
  dict get $::ct_caps $key
}
proc ct_iterm_cap {iterm} {
  ct_pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]
}
proc ct_buffer_cap {name} {
  ct_pin_cap sky130_fd_sc_hd__$name A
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
      set best [list $distance $cx $lo]
    }
  }
  return "out $side [lindex $best 1] [lindex $best 2]"
}

# The region's name for grouping: the side and the channel, not the point
# where the way enters the channel (release 1.0 grouped by that point, so
# that every sink inside a column channel made a region, and a cluster, of
# its own)
proc ct_region_key {x y} {
  set region [ct_region $x $y]
  if {[lindex $region 0] eq "out"} {
    return [list out [lindex $region 1] [lindex $region 3]]
  }
  return $region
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

proc ct_buffer {master x y role} {
  lassign [ct_legal $x $y] x y
  set inst [odb::dbInst_create $::ct_block [ct_master $master] clock_tree_${role}_$::ct_count]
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

# Items are {payload x y}. Halved at the median of the longer side until
# each part fits (a command that takes the part's items) or is one item.
proc ct_split {items fit} {
  if {[llength $items] <= 1 || [{*}$fit $items]} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [ct_split [lrange $sorted 0 [expr {$half - 1}]] $fit] [ct_split [lrange $sorted $half end] $fit]
}

# Items grouped by region (outer channels by side and channel), then each
# group split
proc ct_split_regions {items fit} {
  set groups {}
  foreach item $items {
    lassign $item - x y
    dict lappend groups [ct_region_key $x $y] $item
  }
  set parts {}
  foreach key [lsort [dict keys $groups]] {
    lappend parts {*}[ct_split [dict get $groups $key] $fit]
  }
  return $parts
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

# The way from one point to another: straight within a region, else out of
# the first point's channel to the spine and into the second's
proc ct_route {from to} {
  set region_from [ct_region_key {*}$from]
  set region_to [ct_region_key {*}$to]
  if {$region_from eq $region_to} {
    return [list $to]
  }
  set way {}
  if {[lindex $region_from 0] eq "out"} {
    lassign [ct_access {*}$from] access corners
    lappend way {*}[lreverse $corners] $access
  }
  if {[lindex $region_to 0] eq "out"} {
    lassign [ct_access {*}$to] access corners
    lappend way $access {*}$corners
  }
  lappend way $to
  return $way
}

# Wire estimate of a net from a driver point to several points: the star's
# length for two or fewer, else the box's half-perimeter grown for each pin
# past two, whichever is less
proc ct_steiner {from points} {
  set star 0
  foreach point $points {
    set star [expr {$star + [ct_length $from [ct_route $from $point]]}]
  }
  if {[llength $points] <= 2} {
    return $star
  }
  set all [concat [list $from] $points]
  set xs [lmap point $all {lindex $point 0}]
  set ys [lmap point $all {lindex $point 1}]
  set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {min($star, $box * (1.0 + 0.07 * ([llength $points] - 1)))}
}

# Segments that a branch of a given length needs so that each stays within
# the load limit, its end loaded by a given capacitance, and the length of
# each but the last (the last is shorter by its heavier end load)
proc ct_extra {end} {
  expr {max(0.0, $end - [ct_buffer_cap clkbuf_16]) / $::ct_wire_cap}
}
proc ct_segments {length end} {
  set reach [expr {($::ct_cap_max - [ct_buffer_cap clkbuf_16]) / $::ct_wire_cap}]
  set m [expr {max(1, int(ceil(($length + [ct_extra $end]) / $reach)))}]
  if {$m > 20} {
    error "clock_tree: a branch of [ord::dbu_to_microns $length] um does not fit in 20 segments"
  }
  return $m
}

# A node of the tree: the pins that take the clock there, their load, where
# they are
proc ct_node {loads point} {
  set cap 0.0
  foreach iterm $loads {
    set cap [expr {$cap + [ct_iterm_cap $iterm]}]
  }
  dict create loads $loads cap $cap point $point
}

# Moves a node's pins onto a net
proc ct_attach {node net} {
  foreach iterm [dict get $node loads] {
    ct_move $iterm $net
  }
}

# Several nodes taken as one: their pins, their centroid, their load with
# the wire that spreads from there to each
proc ct_merge {nodes} {
  if {[llength $nodes] == 1} {
    return [lindex $nodes 0]
  }
  set points [lmap node $nodes {dict get $node point}]
  set point [ct_legal {*}[ct_centroid $points]]
  set cap [expr {$::ct_wire_cap * [ct_steiner $point $points]}]
  set loads {}
  foreach node $nodes {
    set cap [expr {$cap + [dict get $node cap]}]
    lappend loads {*}[dict get $node loads]
  }
  dict create loads $loads cap $cap point $point
}

# Fits: a leaf's sinks, at most n within a width plus height of d; a cluster
# that one driver at its centroid can drive within the load limit (at most n
# pins); a part of nodes that a driver at a point reaches in
# a given number of segments
proc ct_fits_cluster {n items} {
  if {[llength $items] > $n} {
    return 0
  }
  set nodes [lmap item $items {lindex $item 0}]
  expr {[dict get [ct_merge $nodes] cap] <= $::ct_cap_max}
}
proc ct_fits_span {n d items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  expr {[llength $items] <= $n && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $d}
}
proc ct_fits_reach {from segments items} {
  set node [ct_merge [lmap item $items {lindex $item 0}]]
  set length [ct_length $from [ct_route $from [dict get $node point]]]
  expr {[ct_segments $length [dict get $node cap]] <= $segments}
}
proc ct_items {nodes} {
  lmap node $nodes {concat [list $node] [dict get $node point]}
}

# A branch: a driver at a point, repeaters evenly along the way to a node
# for a given number of segments, the node's pins on the last net. Returns
# the driver.
proc ct_branch {from node segments role} {
  set way [ct_route $from [dict get $node point]]
  set driver [ct_buffer clkbuf_16 {*}$from $role]
  set net [[$driver findITerm X] getNet]
  set length [ct_length $from $way]
  set step_length [expr {($length + [ct_extra [dict get $node cap]]) / $segments}]
  for {set step 1} {$step < $segments} {incr step} {
    lassign [ct_along $from $way [expr {min(1.0, $step * $step_length / max(1.0, $length))}]] x y
    set inst [ct_buffer clkbuf_16 $x $y trunk]
    [$inst findITerm A] connect $net
    set net [[$inst findITerm X] getNet]
    incr ::ct_repeaters
  }
  ct_attach $node $net
  return $driver
}

# How a point drives its children: one driver for all when their net fits
# the load limit (1 stage), else a driver for each branch with the segments
# that the longest branch needs (that many stages)
proc ct_plan {from children} {
  if {![llength $children]} {
    return 0
  }
  set cap 0.0
  foreach child $children {
    set cap [expr {$cap + [dict get $child cap]}]
  }
  set wire [ct_steiner $from [lmap child $children {dict get $child point}]]
  if {$::ct_wire_cap * $wire + $cap <= $::ct_cap_max} {
    return 1
  }
  set m 1
  foreach child $children {
    set length [ct_length $from [ct_route $from [dict get $child point]]]
    set m [expr {max($m, [ct_segments $length [dict get $child cap]])}]
  }
  return [expr {-$m}]
}

# Builds a point's stage: its children as planned, and the forced ones
# (child, segments) each on a branch of its own. Returns the node of the
# driver pins there.
proc ct_stage {from children forced role} {
  lassign [ct_legal {*}$from] x y
  set from [list $x $y]
  set plan [ct_plan $from $children]
  set loads {}
  if {$plan == 1} {
    set driver [ct_buffer clkbuf_16 $x $y $role]
    foreach child $children {
      ct_attach $child [[$driver findITerm X] getNet]
    }
    lappend loads [$driver findITerm A]
  } elseif {$plan < 0} {
    foreach child $children {
      lappend loads [[ct_branch $from $child [expr {-$plan}] $role] findITerm A]
    }
  }
  foreach item $forced {
    lassign $item child segments
    lappend loads [[ct_branch $from $child $segments $role] findITerm A]
  }
  ct_node $loads $from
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

# Leaves of a list of sink pins: one clock buffer for each cluster, a
# clkbuf_8 where the cluster's load allows it
proc ct_leaves {sinks d role} {
  if {![llength $sinks]} {
    return {}
  }
  set items [lmap iterm $sinks {concat [list $iterm] [ct_center $iterm]}]
  set leaves {}
  foreach cluster [ct_split_regions $items [list ct_fits_span $::ct_leaf_n $d]] {
    set points [lmap item $cluster {lrange $item 1 2}]
    set point [ct_legal {*}[ct_centroid $points]]
    set cap [expr {$::ct_wire_cap * [ct_steiner $point $points]}]
    foreach item $cluster {
      set cap [expr {$cap + [ct_iterm_cap [lindex $item 0]]}]
    }
    set master [expr {$cap <= $::ct_leaf_small ? "clkbuf_8" : "clkbuf_16"}]
    set inst [ct_buffer $master {*}$point $role]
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
  set leaves [ct_leaves $sinks $::ct_gate_leaf_d leaf]
  incr gate_leaves [llength $leaves]
  set items [ct_items [lmap leaf $leaves {ct_node [list [$leaf findITerm A]] [ct_center [$leaf findITerm A]]}]]
  set groups [ct_split_regions $items [list ct_fits_cluster $::ct_group_n]]
  set first 1
  foreach group $groups {
    lassign [dict get [ct_merge [lmap item $group {lindex $item 0}]] point] x y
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
    set driver [ct_buffer clkbuf_16 $x $y gate]
    lassign [$driver getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$driver findITerm A] connect $gate_net
    set driver_net [[$driver findITerm X] getNet]
    foreach item $group {
      ct_attach [lindex $item 0] $driver_net
    }
    set clk [$cell findITerm CLK]
    lappend top [ct_node [list $clk] [ct_center $clk]]
  }
}
puts "clock_tree: [llength $gates] gates drive $gate_leaves leaves, $clones clones added"

# Registers and SRAM pins on the port: leaves, then groups behind a clkbuf_16
set leaves [concat [ct_leaves $register_pins $::ct_leaf_d leaf] [ct_leaves $sram_pins $::ct_leaf_d sram]]
set items [ct_items [lmap leaf $leaves {ct_node [list [$leaf findITerm A]] [ct_center [$leaf findITerm A]]}]]
set groups 0
foreach group [ct_split_regions $items [list ct_fits_cluster $::ct_group_n]] {
  lassign [dict get [ct_merge [lmap item $group {lindex $item 0}]] point] x y
  set inst [ct_buffer clkbuf_16 $x $y group]
  set net [[$inst findITerm X] getNet]
  foreach item $group {
    ct_attach [lindex $item 0] $net
  }
  # A clkbuf_4 ahead of it stands where a gate stands on a gated branch, so
  # that both kinds of leaf are as deep
  lassign [$inst getLocation] x y
  set ahead [ct_buffer clkbuf_4 $x $y ahead]
  ct_move [$inst findITerm A] [[$ahead findITerm X] getNet]
  set input [$ahead findITerm A]
  lappend top [ct_node [list $input] [ct_center $input]]
  incr groups
}
puts "clock_tree: [llength $leaves] ungated leaves in $groups groups; [llength $top] nodes under the upper tree"

# =============================================================================
# Upper tree
# =============================================================================

# The nodes of one tap in local clusters, each behind a local driver at its
# centroid. Returns the local drivers' nodes with the stages that each took.
proc ct_locals {nodes} {
  set locals {}
  foreach cluster [ct_split_regions [ct_items $nodes] [list ct_fits_cluster $::ct_local_n]] {
    set members [lmap item $cluster {lindex $item 0}]
    set point [dict get [ct_merge $members] point]
    set plan [ct_plan $point $members]
    if {$plan != 1} {
      incr ::ct_deep_locals
    }
    lappend locals [ct_stage $point $members {} local]
  }
  return $locals
}

# H-tree along the spine's middle: a node at the centre of each span drives
# the centres of its two halves, down to taps of at most ct_tap wide. Returns
# the node, the stages from its pins to the local drivers' pins below it,
# and the local drivers still to hang (node, segments from the tap).
set ::ct_repeaters 0
set ::ct_deep_locals 0
set ::ct_lifted {}
set ::ct_ymid [expr {($::ct_band_lo + $::ct_band_hi) / 2}]
set xlo [$core xMin]
set xhi [$core xMax]
set levels 0
while {($xhi - $xlo) / (1 << $levels) > $::ct_tap} {
  incr levels
}

# Pending local drivers that this node can reach in as many stages as its
# own locals are deep hang here; the rest go up
# hang here, while the node's pins stay within the load that the branch from
# its parent can carry without a segment more (budget, pF; load is that of
# the node's own drivers); the rest go up
proc ct_hang {point pending depth load budget} {
  set forced {}
  set up {}
  if {![llength $pending]} {
    return [list {} {}]
  }
  set clkbuf [ct_buffer_cap clkbuf_16]
  set parts [ct_split [ct_items $pending] [list ct_fits_reach $point $depth]]
  # Nearest parts first
  set order {}
  foreach part $parts {
    set node [ct_merge [lmap item $part {lindex $item 0}]]
    lappend order [list [ct_length $point [ct_route $point [dict get $node point]]] $part]
  }
  foreach item [lsort -real -index 0 $order] {
    set part [lindex $item 1]
    set nodes [lmap item $part {lindex $item 0}]
    if {[ct_fits_reach $point $depth $part] && $load + $clkbuf <= $budget} {
      lappend forced [list [ct_merge $nodes] $depth]
      set load [expr {$load + $clkbuf}]
    } else {
      lappend up {*}$nodes
    }
  }
  list $forced $up
}

# The load that a node's pins may have without a segment more on the branch
# from its parent, a given length away
proc ct_budget {length} {
  set clkbuf [ct_buffer_cap clkbuf_16]
  set reach [expr {($::ct_cap_max - $clkbuf) / $::ct_wire_cap}]
  set m [ct_segments $length [expr {2 * $clkbuf}]]
  expr {$clkbuf + $::ct_wire_cap * ($m * $reach - $length)}
}

# The load of a node's own drivers as planned
proc ct_planned_load {plan count} {
  expr {$plan == 1 ? [ct_buffer_cap clkbuf_16] : ($plan < 0 ? $count * [ct_buffer_cap clkbuf_16] : 0.0)}
}

proc ct_htree {lo hi level nodes} {
  set point [list [expr {($lo + $hi) / 2}] $::ct_ymid]
  set budget [ct_budget [expr {($hi - $lo) / 2}]]
  if {$level == 0} {
    if {![llength $nodes]} {
      return ""
    }
    set near {}
    set pending {}
    foreach local [ct_locals $nodes] {
      set length [ct_length $point [ct_route $point [dict get $local point]]]
      if {[ct_segments $length [dict get $local cap]] == 1} {
        lappend near $local
      } else {
        lappend pending $local
      }
    }
    # Near local drivers in parts that one driver at the tap reaches each
    if {[llength $near]} {
      set near [lmap part [ct_split [ct_items $near] [list ct_fits_reach $point 1]] {ct_merge [lmap item $part {lindex $item 0}]}]
    }
    set plan [ct_plan $point $near]
    set depth [expr {abs($plan)}]
    if {$depth == 0} {
      set depth 1
    }
    puts [format "clock_tree: tap at %.0f um: %d nodes, %d local drivers, %d parts near, %d to hang higher, %d stages" \
      [ord::dbu_to_microns [lindex $point 0]] [llength $nodes] [expr {[llength $near] + [llength $pending]}] \
      [llength $near] [llength $pending] $depth]
    lassign [ct_hang $point $pending $depth [ct_planned_load $plan [llength $near]] $budget] forced pending
    if {![llength $near] && ![llength $forced]} {
      return [list "" 0 $pending]
    }
    set node [ct_stage $point $near $forced tap]
    return [list $node $depth $pending]
  }
  set x [lindex $point 0]
  set left {}
  set right {}
  foreach node $nodes {
    if {[lindex [dict get $node point] 0] < $x} {
      lappend left $node
    } else {
      lappend right $node
    }
  }
  set children {}
  set pending {}
  set below 0
  foreach part [list [list $lo $x $left] [list $x $hi $right]] {
    lassign $part a b members
    set result [ct_htree $a $b [expr {$level - 1}] $members]
    if {$result ne ""} {
      lassign $result child depth rest
      if {$child ne ""} {
        lappend children $child
        set below [expr {max($below, $depth)}]
      }
      lappend pending {*}$rest
    }
  }
  if {![llength $children]} {
    if {[llength $pending]} {
      return [list "" 0 $pending]
    }
    return ""
  }
  set plan [ct_plan $point $children]
  set depth [expr {$below + abs($plan)}]
  lassign [ct_hang $point $pending $depth [ct_planned_load $plan [llength $children]] $budget] forced pending
  foreach item $forced {
    lappend ::ct_lifted [list $level [lindex $item 1]]
  }
  list [ct_stage $point $children $forced node] $depth $pending
}
lassign [ct_htree $xlo $xhi $levels $top] tree_root depth pending
if {[llength $pending]} {
  # Too far for the root's depth: they hang on the root, deeper
  set forced {}
  foreach node $pending {
    set length [ct_length [dict get $tree_root point] [ct_route [dict get $tree_root point] [dict get $node point]]]
    lappend forced [list $node [ct_segments $length [dict get $node cap]]]
  }
  puts "clock_tree: [llength $pending] local drivers hang on the root deeper than the rest"
  set tree_root [ct_stage [dict get $tree_root point] {} $forced node]
}

# The port at the north edge drives a buffer beside it, which drives the root
set pin [$port getBBox]
set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
set py [expr {[$pin yMin] - $::ct_margin}]
set root [ct_stage [list $px $py] [list $tree_root] {} root]
ct_attach $root [$port getNet]
set lifted [llength $::ct_lifted]
puts "clock_tree: $::ct_count cells and nets added, an H-tree of $levels levels $depth stages deep below the root, $::ct_repeaters repeaters, $lifted local drivers hung above their tap, $::ct_deep_locals local drivers over the load limit"
