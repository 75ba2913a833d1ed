# -----------------------------------------------------------------------------
# clock_repeat.tcl
# Clock nets cut to what one buffer drives
# -----------------------------------------------------------------------------

# The tree builder ends each branch of its H-tree with one net to about 15
# cluster buffers, which spans up to 1.2 by 0.5 mm. A clkbuf_16 driving that
# much wire has 0.6 to 0.8 ns of transition at ss (run5, extracted), over the
# clock-path limit. Every net of the core clock whose pins span more than
# 250 um (width and height) or 12 loads is split here: its loads are halved
# along the longer side, each half gets a buffer at its centre, and a buffer
# far from its driver gets repeaters on the way. Leaves that end up later are
# evened out afterwards.

# The flow sources this file inside a procedure, so the settings that the
# procedures below share are global
set ::repeat_span   [ord::microns_to_dbu 250.0]
set ::repeat_loads  12
set ::repeat_margin [ord::microns_to_dbu 8.0]
set ::repeat_block  [ord::get_db_block]
set ::repeat_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::repeat_count  0
set block $::repeat_block
set repeat_margin $::repeat_margin

# SRAMs with their keep-out, where no buffer may stand
source [file join [file dirname [info script]] keepout.tcl]
set ::repeat_blocks [keepout_boxes $block $repeat_margin]

# =============================================================================
# Helpers
# =============================================================================

proc repeat_point {x y} {
  keepout_point $::repeat_blocks $x $y
}

proc repeat_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc repeat_buffer {feed x y} {
  lassign [repeat_point $x $y] x y
  set inst [odb::dbInst_create $::repeat_block $::repeat_master clock_repeat_$::repeat_count]
  set net  [odb::dbNet_create $::repeat_block clock_repeat_net_$::repeat_count]
  incr ::repeat_count
  $net setSigType CLOCK
  [$inst findITerm A] connect $feed
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc repeat_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc repeat_move {load net} {
  $load disconnect
  $load connect $net
}

# A net of many loads is halved, each half behind a buffer at its centre.
# A net of one or two loads gets a repeater halfway to each far load.
proc repeat_net {net} {
  set repeat_span  $::repeat_span
  set repeat_loads $::repeat_loads
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} return
  set points [lmap iterm [concat [list $driver] $loads] {repeat_location $iterm}]
  lassign [repeat_span $points] width height
  if {$width + $height <= $repeat_span && [llength $loads] <= $repeat_loads} return

  # Every load gets as many repeaters as the farthest needs, so that the
  # loads of one net keep the same depth
  if {[llength $loads] <= 2} {
    lassign [repeat_location $driver] dx dy
    set far 0
    foreach load $loads {
      lassign [repeat_location $load] lx ly
      set far [expr {max($far, abs($lx - $dx) + abs($ly - $dy))}]
    }
    set steps [expr {int(ceil(double($far) / $repeat_span)) - 1}]
    foreach load $loads {
      lassign [repeat_location $load] lx ly
      set feed $net
      for {set step 1} {$step <= $steps} {incr step} {
        set fraction [expr {double($step) / ($steps + 1)}]
        set inst [repeat_buffer $feed [expr {int($dx + ($lx - $dx) * $fraction)}] \
          [expr {int($dy + ($ly - $dy) * $fraction)}]]
        set feed [[$inst findITerm X] getNet]
      }
      if {$feed ne $net} {
        repeat_move $load $feed
      }
    }
    return
  }

  lassign [repeat_span [lrange $points 1 end]] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [repeat_location $iterm] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set x 0
    set y 0
    foreach item $part {
      lassign [repeat_location [lindex $item 0]] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [llength $part]
    set inst [repeat_buffer $net [expr {$x / $count}] [expr {$y / $count}]]
    set branch [[$inst findITerm X] getNet]
    foreach item $part {
      repeat_move [lindex $item 0] $branch
    }
    repeat_net $branch
  }
  repeat_net $net
}

# =============================================================================
# Root buffer at the clock pin
# =============================================================================

# The port's driver would otherwise drive the wire from the north edge to the
# tree's root buffer in the middle of the strip (0.75 ns of transition at ss)
set port [$block findBTerm core_clk]
set pin  [$port getBBox]
set root [repeat_buffer [$port getNet] [$pin xMin] [expr {[$pin yMin] - $repeat_margin}]]
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm getInst] ne $root} {
    repeat_move $iterm [[$root findITerm X] getNet]
  }
}

# =============================================================================
# Every net of the core clock
# =============================================================================

set nets [list [[$block findBTerm core_clk] getNet]]
set tree {}
set seen {}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf|s?dlclkp)} $name]} continue
      if {[[$iterm getMTerm] getName] ni {A CLK}} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
foreach net $tree {
  repeat_net $net
}
puts "clock_repeat: $::repeat_count buffers added on [llength $tree] clock nets"
estimate_parasitics -placement
