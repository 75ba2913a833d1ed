# -----------------------------------------------------------------------------
# sram_clock.tcl
# SRAM clock pins off the tree builder, then on local buffers
# -----------------------------------------------------------------------------

# The tree builder gathers the 20 SRAM clock pins into one macro tree whose
# leaves sit up to 1.2 mm from their pins (1.1 ns of slew at ss in run1).
# Before the tree is built, each pin leaves its net. After it, each pin gets
# a buffer of its own beside it, fed from the input of the nearest leaf
# buffer of the register tree, so that its own buffer stands in for the leaf.

set block [ord::get_db_block]
set sram  sky130_sram_2kbyte_1rw1r_32x512_8

proc sram_clock_pins {block sram} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
      continue
    }
    foreach name {clk0 clk1} {
      lappend pins [$inst findITerm $name]
    }
  }
  return $pins
}

# =============================================================================
# Before the tree
# =============================================================================

if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set count 0
  foreach pin [sram_clock_pins $block $sram] {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
      incr count
    }
  }
  puts "sram_clock: $count SRAM clock pins taken off the clock net"
  return
}

# =============================================================================
# After the tree
# =============================================================================

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
      lappend leaves [list $feed {*}[[$iterm getInst] getLocation]]
    }
  }
}
if {[llength $leaves] == 0} {
  error "sram_clock: no leaf nets of the clock tree"
}

set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set away   [ord::microns_to_dbu 8.0]
set repeat [ord::microns_to_dbu 250.0]
set repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set index  0
foreach pin [sram_clock_pins $block $sram] {
  if {[$pin getNet] ne "NULL"} {
    continue
  }
  lassign [$pin getAvgXY] found x y
  set box [[$pin getInst] getBBox]

  # Step off the nearest macro edge
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $away}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $away}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $away}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $away}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by

  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $bx) + abs($ly - $by)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # Repeaters every 250 um on the way from the leaf, whose feed would
  # otherwise reach up to 640 um to a top-edge pin
  set feed $best
  lassign [lsearch -inline -index 0 $leaves $best] - lx ly
  set repeats [expr {int($best_distance / $repeat)}]
  for {set step 1} {$step <= $repeats} {incr step} {
    set fraction [expr {double($step) / ($repeats + 1)}]
    set repeater [odb::dbInst_create $block $repeater_master sram_clock_repeater_${index}_$step]
    set next     [odb::dbNet_create $block sram_clock_feed_${index}_$step]
    $next setSigType CLOCK
    [$repeater findITerm A] connect $feed
    [$repeater findITerm X] connect $next
    $repeater setLocation [expr {int($lx + ($bx - $lx) * $fraction)}] [expr {int($ly + ($by - $ly) * $fraction)}]
    $repeater setPlacementStatus PLACED
    set feed $next
  }

  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net    [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $pin connect $net
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  puts [format "sram_clock: %s/%s on %s, leaf buffer %.0f um away" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
  incr index
}
if {$index != 20} {
  error "sram_clock: $index SRAM clock pins reconnected, 20 expected"
}
