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

  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net    [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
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
