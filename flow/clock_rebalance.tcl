# -----------------------------------------------------------------------------
# clock_rebalance.tcl
# Core clock leaves rebalanced on extracted parasitics
# -----------------------------------------------------------------------------

# The tree stage balances on placement estimates, which put run19's register
# skew at 0.225 ns against 0.451 ns on the extraction at ss. Only balancing
# cells on a leaf's own input are edited here, to keep the tree above the
# leaves as it was built. The flow runs this step twice after the last
# repair round, each on the project's extraction of its input, since the
# first pass on run19 still left 0.408 ns by that extraction and a second
# took it to 0.366 ns.

source $::env(SCRIPTS_DIR)/util.tcl

# The layer view names both flow corners, and a second corner would let the
# early arrival come from the fast library, so the slow lines alone are read
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(RESULTS_DIR)/$::env(ROUND_INPUT).odb
read_sdc $::env(RESULTS_DIR)/$::env(ROUND_INPUT).sdc
set layers [open $::env(LAYER_PARASITICS_FILE)]
foreach line [split [read $layers] \n] {
  if {[regexp {^set_(layer|wire)_rc .*-corner slow\M} $line]} {
    eval $line
  }
}
close $layers

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set rebalance_window 0.18
set rebalance_passes 2
set rebalance_spef $::env(RESULTS_DIR)/$::env(ROUND_INPUT).spef

# Estimated delay change of each edit at ss, with a leaf buffer as the load.
# A clkbuf_2 is not swapped for a larger size: on run19 each such swap put
# its leaf later on the next estimate (more load above it), so late leaves
# lose a clkbuf_2 instead.
set rebalance_faster {
  sky130_fd_sc_hd__clkdlybuf4s25_1 {sky130_fd_sc_hd__clkbuf_2 0.33}
  sky130_fd_sc_hd__clkdlybuf4s50_1 {sky130_fd_sc_hd__clkdlybuf4s25_1 0.38}
}
set rebalance_slower {
  sky130_fd_sc_hd__clkbuf_4        {sky130_fd_sc_hd__clkbuf_2 0.05}
  sky130_fd_sc_hd__clkbuf_2        {sky130_fd_sc_hd__clkdlybuf4s25_1 0.33}
  sky130_fd_sc_hd__clkdlybuf4s25_1 {sky130_fd_sc_hd__clkdlybuf4s50_1 0.38}
}
set rebalance_inserted {
  sky130_fd_sc_hd__clkbuf_2        0.21
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
}

proc report_state {label} {
  puts "clock_rebalance: $label"
  report_worst_slack -max
  report_worst_slack -min
  puts "clock_rebalance: $label slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
}

# =============================================================================
# Leaves and their register arrivals
# =============================================================================

proc rebalance_is_stage {inst} {
  set master [[$inst getMaster] getName]
  expr {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} $master] || [regexp {__s?dlclkp} $master]}
}

proc rebalance_pin {name} {
  get_pins [string map {[ \\[ ] \\]} $name]
}

proc rebalance_input {inst} {
  expr {[regexp {dlclkp} [[$inst getMaster] getName]] ? "CLK" : "A"}
}

# Leaf driver name to the list of register clock pins on its output
proc rebalance_leaves {block registers} {
  set leaves [dict create]
  set nets [list [[$block findBTerm core_clk] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set driver ""
      set sinks {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver [$inst getName]
          continue
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[rebalance_is_stage $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[dict exists $registers $name]} {
          lappend sinks $name
        }
      }
      if {[llength $sinks] && $driver ne ""} {
        dict lappend leaves $driver {*}$sinks
      }
    }
    set nets $next
  }
  return $leaves
}

# Mean of early and late arrival, as the skew check takes it
proc rebalance_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early in {"" INF -INF} || $late in {"" INF -INF}} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Balancing cells that drive the leaf's input and nothing else, nearest first
proc rebalance_chain {block driver} {
  set chain {}
  set inst [$block findInst $driver]
  while {1} {
    set net [[$inst findITerm [rebalance_input $inst]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
    set above ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set above [$iterm getInst]
      }
    }
    if {$above eq "" || ![string match clock_balance* [$above getName]]} break
    lappend chain $above
    set inst $above
  }
  return $chain
}

proc rebalance_measure {block registers} {
  set figures {}
  dict for {driver sinks} [rebalance_leaves $block $registers] {
    set arrivals {}
    foreach name $sinks {
      set arrival [rebalance_arrival [dict get $registers $name]]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} continue
    set total [tcl::mathop::+ {*}$arrivals]
    set arrivals [lsort -real $arrivals]
    lappend figures [list $driver [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals] $total]
  }
  return $figures
}

proc rebalance_summary {label figures} {
  set low INF
  set high -INF
  set total 0.0
  set count 0
  foreach item $figures {
    lassign $item driver early late registers sum
    set low   [expr {min($low, $early)}]
    set high  [expr {max($high, $late)}]
    set total [expr {$total + $sum}]
    incr count $registers
  }
  set mean [expr {$total / $count}]
  puts [format "clock_rebalance: %s, %d leaves, %d registers, %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $label [llength $figures] $count $low $high $mean [expr {$high - $low}]]
  return $mean
}

# Parasitics again after edits: the new and changed nets take the placement
# estimate, every other net its extracted values
proc rebalance_parasitics {spef} {
  estimate_parasitics -placement
  read_spef -corner slow $spef
}

# Register clock pins by their database names, since the timer's names
# escape the brackets of the bank and entry arrays
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  dict set registers [$inst getName]/[get_property $pin lib_pin_name] $pin
}

# =============================================================================
# Extracted parasitics
# =============================================================================

# The incremental route starts before any edit and reads the extraction
source [file join [file dirname [info script]] edits.tcl]
set snapshot [edit_snapshot $block]
source [file join [file dirname [info script]] round_route.tcl]
round_start
report_state "extracted"

set figures [rebalance_measure $block $registers]
set mean [rebalance_summary "extracted" $figures]
set floor   [expr {$mean - $rebalance_window}]
set ceiling [expr {$mean + $rebalance_window}]
puts [format "clock_rebalance: window %.3f to %.3f ns" $floor $ceiling]

# =============================================================================
# Leaf edits
# =============================================================================

set swapped 0
set removed 0
set added   0
for {set pass 0} {$pass < $rebalance_passes} {incr pass} {
  set edits 0
  foreach item $figures {
    lassign $item driver early late count
    set inst  [$block findInst $driver]
    set chain [rebalance_chain $block $driver]

    # Late leaves lose delay, by the least edit that brings them in
    if {$late > $ceiling} {
      set need [expr {$late - $ceiling}]
      set room [expr {$early - $floor}]
      set done 0
      foreach cell $chain {
        set master [[$cell getMaster] getName]
        if {![dict exists $rebalance_faster $master]} continue
        foreach {faster saving} [dict get $rebalance_faster $master] {
          if {$saving >= $need && $saving <= $room} {
            replace_cell [$cell getName] $faster
            puts "clock_rebalance: $driver late by [format %.3f $need] ns, [$cell getName] $master -> $faster"
            incr swapped
            set done 1
            break
          }
        }
        if {$done} break
      }
      if {!$done && [llength $chain]} {
        set cell   [lindex $chain 0]
        set delay  [expr {[get_property [rebalance_pin [$cell getName]/X] arrival_max_rise]
                          - [get_property [rebalance_pin [$cell getName]/A] arrival_max_rise]}]
        if {$delay <= $room + 0.05} {
          set source [[$cell findITerm A] getNet]
          set output [[$cell findITerm X] getNet]
          set load   [$inst findITerm [rebalance_input $inst]]
          puts [format "clock_rebalance: %s late by %.3f ns, %s (%.3f ns) removed" \
            $driver $need [$cell getName] $delay]
          $load disconnect
          [$cell findITerm A] disconnect
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $output
          $load connect $source
          incr removed
          set done 1
        }
      }
      if {!$done} {
        puts [format "clock_rebalance: %s late by %.3f ns, left as it is" $driver $need]
      }
      incr edits $done
      continue
    }

    # Early leaves gain delay, by a swap where one fits, else a new cell
    if {$early < $floor} {
      set need [expr {$floor - $early}]
      set room [expr {$ceiling - $late}]
      set done 0
      foreach cell $chain {
        set master [[$cell getMaster] getName]
        if {![dict exists $rebalance_slower $master]} continue
        lassign [dict get $rebalance_slower $master] slower delay
        if {$delay >= $need && $delay <= $room} {
          replace_cell [$cell getName] $slower
          puts "clock_rebalance: $driver early by [format %.3f $need] ns, [$cell getName] $master -> $slower"
          incr swapped
          set done 1
          break
        }
      }
      if {!$done} {
        dict for {cell delay} $rebalance_inserted {
          if {$delay >= $need && $delay <= $room} {
            lassign [$inst getLocation] x y
            set buffer [insert_buffer -buffer_cell $cell -load_pins [rebalance_pin $driver/[rebalance_input $inst]] \
              -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
              -buffer_name clock_balance -net_name clock_balance_net]
            puts "clock_rebalance: $driver early by [format %.3f $need] ns, [get_full_name $buffer] $cell added"
            incr added
            set done 1
            break
          }
        }
      }
      if {!$done} {
        puts [format "clock_rebalance: %s early by %.3f ns, %.3f ns of room, left as it is" $driver $need $room]
      }
      incr edits $done
    }
  }
  rebalance_parasitics $rebalance_spef
  set figures [rebalance_measure $block $registers]
  rebalance_summary "pass $pass estimate" $figures
  if {!$edits} break
}
puts "clock_rebalance: $swapped balancing cells swapped, $removed removed, $added added"
report_state "edited"

# =============================================================================
# Legalization and routing
# =============================================================================

edit_legalize $block $snapshot
check_placement -verbose
rebalance_parasitics $rebalance_spef
rebalance_summary "legalized estimate" [rebalance_measure $block $registers]
write_db $::env(RESULTS_DIR)/$::env(ROUND_OUTPUT)_placed.odb

# Only the clock nets that the edits touched lose their wires. Antennas are
# repaired over the whole block, since run19's trial left one new balancing
# net over the met3 side-area ratio without it.
set touched [edit_nets $block $snapshot]
puts "clock_rebalance: [dict size $touched] nets changed"
round_route $block $touched clock_rebalance 3
