# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placement
# -----------------------------------------------------------------------------

set block      [ord::get_db_block]
set core_count 7
set ctl_chain  7

# Clock source of a register, through buffers, inverters and clock gates
proc scan_clock_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match *dlclkp* $master]} {
      set inputs [list [$driver findITerm CLK]]
    } elseif {[llength $inputs] != 1} {
      break
    }
    if {[string match *inv* $master]} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list {} $inversions]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Registers by clock
# =============================================================================

set units {core_clk {} ctl_clk {}}
set partner [dict create]
set plain 0
set synchronized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
    incr plain
  }
  if {![string match sky130_fd_sc_hd__sdf* $master]} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is already stitched"
  }
  lassign [scan_clock_source [[$inst findITerm CLK] getNet]] clock inversions
  if {![dict exists $units $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', outside both chains' clocks"
  }
  if {$inversions % 2} {
    error "scan_stitch: [$inst getName] is clocked on the falling edge and has no lockup latch"
  }

  if {[regexp {_sync/} [$inst getName]]} {
    incr synchronized
  }

  # A synchronizer's first stage is followed in the chain by its own second
  # stage, so that its output reaches no other register and no chain ends on it
  if {[regexp {_sync/first\$} [$inst getName]]} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match sky130_fd_sc_hd__sdf* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      error "scan_stitch: synchronizer stage [$inst getName] drives [llength $loads] registers"
    }
    dict set partner $inst [lindex $loads 0]
  }
  dict lappend units $clock [list $inst {*}[scan_center $inst]]
}
if {$plain} {
  error "scan_stitch: $plain registers have no scan twin"
}
if {$synchronized != 2 * [dict size $partner]} {
  error "scan_stitch: $synchronized synchronizer registers but [dict size $partner] first stages found by name"
}

set seconds [dict values $partner]
foreach clock {core_clk ctl_clk} {
  set kept {}
  foreach unit [dict get $units $clock] {
    if {[lindex $unit 0] ni $seconds} {
      lappend kept $unit
    }
  }
  if {![llength $kept]} {
    error "scan_stitch: no scan registers on $clock"
  }
  dict set units $clock $kept
}

# =============================================================================
# Slices and order
# =============================================================================

# Each core chain takes a slice of the strip, from west to east, balanced in
# length. Within a slice the order is greedy nearest neighbour from the scan
# pins, which follows the banks' clusters better than a serpentine (about a
# fifth less wire at the first placement).
proc scan_order {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend order $unit
    lassign $unit - x y
    set units [lreplace $units $best $best]
  }
  return $order
}

proc scan_weight {partner unit} {
  return [expr {[dict exists $partner [lindex $unit 0]] ? 2 : 1}]
}

set core_units [lsort -integer -index 1 [dict get $units core_clk]]
set total 0
foreach unit $core_units {
  incr total [scan_weight $partner $unit]
}
set slices [lrepeat $core_count {}]
set placed 0
foreach unit $core_units {
  set slice [expr {min($core_count - 1, (2 * $placed + 1) * $core_count / (2 * $total))}]
  lset slices $slice [concat [lindex $slices $slice] [list $unit]]
  incr placed [scan_weight $partner $unit]
}

set chain_units [dict create $ctl_chain [dict get $units ctl_clk]]
set index 0
foreach slice $slices {
  if {$index == $ctl_chain} {
    incr index
  }
  dict set chain_units $index $slice
  incr index
}

# =============================================================================
# Stitching
# =============================================================================

set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set out_buffer [$db findMaster sky130_fd_sc_hd__buf_4]
set core_box   [$block getCoreArea]
set rows       {}
set orders     {}

foreach chain [lsort -integer [dict keys $chain_units]] {
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set previous [$in_port getNet]
  lassign [scan_center [lindex [$in_port getBPins] 0]] last_x last_y
  set wire  0
  set names {}
  set ordered [scan_order [dict get $chain_units $chain] $last_x $last_y]

  # The chain ends on a register with a reset, so that scan_out is known as
  # soon as the reset has acted in functional mode
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    set unit [lindex $ordered $index]
    set tail [lindex $unit 0]
    if {[dict exists $partner $tail]} {
      set tail [dict get $partner $tail]
    }
    if {[string match "*sdf\[rs\]*" [[$tail getMaster] getName]]} {
      set ordered [concat [lreplace $ordered $index $index] [list $unit]]
      break
    }
  }

  foreach unit $ordered {
    set members [list [lindex $unit 0]]
    if {[dict exists $partner [lindex $unit 0]]} {
      lappend members [dict get $partner [lindex $unit 0]]
    }
    foreach inst $members {
      lassign [scan_center $inst] x y
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
      lassign [list $x $y] last_x last_y
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_${chain}_[llength $names]"]
        [$inst findITerm Q] connect $previous
      }
      lappend names [$inst getName]
    }
  }

  # The tie cell that held the output low gives way to the last register,
  # through the port buffer if there is one
  set out_net [$out_port getNet]
  set tied    $out_net
  set load    NULL
  while 1 {
    set driver NULL
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan_stitch: scan_out\[$chain\] has no driver"
    }
    set cell [$driver getInst]
    if {![regexp {__(clk)?buf_} [[$cell getMaster] getName]]} {
      break
    }
    set load [$cell findITerm A]
    set tied [$load getNet]
  }
  if {![string match *conb* [[$cell getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] is driven by [$cell getName], not a tie cell"
  }
  lassign [scan_center [lindex [$out_port getBPins] 0]] pin_x pin_y
  if {$load eq "NULL"} {
    $driver disconnect
    set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$chain"]
    $buffer setLocation [expr {max([$core_box xMin], min($pin_x, [$core_box xMax] - [$out_buffer getWidth]))}] \
                        [expr {max([$core_box yMin], min($pin_y, [$core_box yMax] - [$out_buffer getHeight]))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $out_net
    set load [$buffer findITerm A]
  } else {
    $load disconnect
    if {[llength [$tied getITerms]] == 1} {
      $driver disconnect
      odb::dbNet_destroy $tied
    }
  }
  set used 0
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr used
    }
  }
  if {!$used} {
    odb::dbInst_destroy $cell
  }
  $load connect $previous
  set wire [expr {($wire + abs($pin_x - $last_x) + abs($pin_y - $last_y)) / double($dbu)}]

  set clock [expr {$chain == $ctl_chain ? "ctl_clk" : "core_clk"}]
  lappend rows [format "%-6d %-9s %7d %9.0f  %s  %s" $chain $clock [llength $names] $wire [lindex $names 0] [lindex $names end]]
  dict set orders $chain $names
  puts "scan_stitch: chain $chain ($clock) [llength $names] registers, [format %.0f $wire] um"
}

# =============================================================================
# Report
# =============================================================================

if {[info exists ::env(SCAN_REPORT)]} {
  set report_path $::env(SCAN_REPORT)
} else {
  set report_path $::env(REPORTS_DIR)/3_scan_chains.txt
}
set report [open $report_path w]
puts $report [format "%-6s %-9s %7s %9s  %s" chain clock length wire_um "first and last register"]
puts $report [join $rows \n]

puts $report "\nSynchronizer first stages, each followed by its second stage"
dict for {first second} $partner {
  puts $report "  [$first getName] -> [$second getName]"
}

puts $report "\nOrder from scan_in (chain, position, register)"
dict for {chain names} $orders {
  set position 0
  foreach name $names {
    puts $report "$chain $position $name"
    incr position
  }
}
close $report
