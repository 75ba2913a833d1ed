# -----------------------------------------------------------------------------
# clock_balance.tcl
# Leaf arrivals of the core clock brought together
# -----------------------------------------------------------------------------

# The tree builder treats the 109 clock gates as sinks of a tree of their
# own, whose depth runs from 5 to 9 buffers, so gated registers arrived from
# 4.7 to 6.7 ns at ss while the others spread over 1.2 ns. Every leaf net
# (the registers and SRAM pins on one buffer or gate output) is delayed here
# by clock buffers ahead of its driver, until its mean arrival at the slow
# corner comes within one step of a common target. Only leaves that arrive
# early are delayed, so the target is set near the late end.

# Delay cells and their delay at ss with one buffer input as the load
set balance_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.76
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.43
  sky130_fd_sc_hd__clkbuf_2        0.14
}
set balance_rounds 6
set balance_window 0.07
set balance_share  0.97
set balance_fixed  0

# The designed tree (clock_tree.tcl) has no tail to leave out: every leaf is
# brought to the latest, and the target is set once, since a target taken
# again each round climbs with the overshoot of the delay cells
# The cells' delays are taken high there (their load is a clkbuf_16 input,
# not a buffer input as above), so that a chain falls short of its gap and a
# later round tops it up rather than overshooting
if {[info exists ::clock_tree_designed] && $::clock_tree_designed} {
  set balance_share 1.0
  set balance_fixed 1
  set balance_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 1.00
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.60
    sky130_fd_sc_hd__clkbuf_2        0.25
  }
}

# Leaves of the readout port registers (the sweep unit's registers that
# capture the readout inputs or launch the readout outputs) are brought up to
# the target rather than to within the window below it, since the readout
# inputs are timed from the mean arrival: a leaf there that arrives early
# takes setup slack from the ECO revision, which cannot move the tree
set balance_readout_lead 0.05

# The SRAM clock pins were hung on the tree since the last estimate, and the
# resizer stops on parasitics that no longer match the netlist (EST-0104)
estimate_parasitics -placement

set block [ord::get_db_block]

# =============================================================================
# Leaf nets of the core clock
# =============================================================================

proc balance_is_stage {inst} {
  set master [[$inst getMaster] getName]
  expr {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} $master] || [regexp {__s?dlclkp} $master]}
}

proc balance_leaves {block} {
  set leaves {}
  set nets [list [list [[$block findBTerm core_clk] getNet] ""]]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach item $nets {
      lassign $item net gate
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set sinks {}
      set driver ""
      set stages 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
          continue
        }
        if {[balance_is_stage $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
          set below [expr {[regexp {dlclkp} [[$inst getMaster] getName]] ? $inst : $gate}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] $below]
              incr stages
            }
          }
        } else {
          lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
      if {[llength $sinks] && $driver ne ""} {
        lappend leaves [list $driver $sinks [expr {$stages > 0}] $gate]
      }
    }
    set nets $next
  }
  return $leaves
}

proc balance_chain {load x y gap cells window} {
  set added 0
  foreach {cell delay} $cells {
    while {$gap > $delay - $window} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $load \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clock_balance -net_name clock_balance_net]
      set load [get_pins [get_full_name $buffer]/A]
      set gap [expr {$gap - $delay}]
      incr added
    }
  }
  return $added
}

proc balance_mean {pins} {
  set total 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  expr {$count ? $total / $count : ""}
}

source [file join [file dirname [info script]] readout_registers.tcl]
set readout_registers {}
foreach group {inputs outputs} {
  foreach name [readout_registers $block $group] {
    dict set readout_registers $name 1
  }
}
puts "clock_balance: [dict size $readout_registers] readout port registers"

# =============================================================================
# Sinks split off mixed nets
# =============================================================================

# A net that drives sinks beside further tree buffers would delay the whole
# subtree below it, so its sinks get a buffer of their own first
set split 0
foreach leaf [balance_leaves $block] {
  lassign $leaf driver sinks mixed
  if {!$mixed} continue
  set x 0
  set y 0
  set pins {}
  foreach name $sinks {
    set pin [get_pins $name]
    lappend pins $pin
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {$x + [$box xMin]}]
    set y [expr {$y + [$box yMin]}]
  }
  set count [llength $sinks]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pins \
    -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]] \
    -buffer_name clock_split -net_name clock_split_net
  incr split
}
puts "clock_balance: sinks of $split mixed nets split off"

# =============================================================================
# Delay the early leaves
# =============================================================================

set added 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set leaves [balance_leaves $block]
  set means {}
  foreach leaf $leaves {
    lassign $leaf driver sinks mixed gate
    set mean [balance_mean $sinks]
    set readout 0
    foreach name $sinks {
      if {[dict exists $readout_registers [file dirname $name]]} {
        set readout 1
      }
    }
    if {$mean ne ""} {
      lappend means [list $driver $mean [llength $sinks] $gate $readout]
    }
  }
  # The target leaves the latest 3% of the sinks above it
  set sorted [lsort -real -index 1 $means]
  set latest [lindex $sorted end 1]
  set total 0
  foreach item $sorted {
    incr total [lindex $item 2]
  }
  if {!$balance_fixed || $round == 0} {
    set count 0
    foreach item $sorted {
      incr count [lindex $item 2]
      set target [lindex $item 1]
      if {$count >= $balance_share * $total} break
    }
  }
  puts [format "clock_balance: round %d, %d leaves, mean arrival %.3f to %.3f ns, target %.3f ns" \
    $round [llength $means] [lindex $sorted 0 1] $latest $target]

  # Leaves behind a clock gate take the delay that all of them need ahead of
  # the gate, so that the gate's clock moves with its registers. Delay below
  # a gate alone left the gate's clock 6 ns ahead of the registers that
  # drive its enable, which failed the gating check by 1.6 ns.
  set gaps {}
  foreach item $means {
    lassign $item driver mean count gate
    if {$gate ne ""} {
      set gap [expr {$target - $mean}]
      if {![dict exists $gaps $gate] || $gap < [dict get $gaps $gate]} {
        dict set gaps $gate $gap
      }
    }
  }
  set inserted 0
  dict for {gate gap} $gaps {
    if {$gap < [lindex $balance_cells end] - $balance_window} continue
    lassign [$gate getLocation] x y
    incr added [balance_chain [get_pins [$gate getName]/CLK] $x $y $gap $balance_cells $balance_window]
    incr inserted
  }
  foreach item $means {
    lassign $item driver mean count gate readout
    set gap [expr {$target - $mean + ($readout ? $balance_readout_lead : 0.0)}]
    if {$gate ne "" && [dict get $gaps $gate] >= [lindex $balance_cells end] - $balance_window} {
      set gap [expr {$gap - [dict get $gaps $gate]}]
    }
    if {$gap < [lindex $balance_cells end] - $balance_window} continue
    set input [expr {[regexp {dlclkp} [[$driver getMaster] getName]] ? "CLK" : "A"}]
    lassign [$driver getLocation] x y
    incr added [balance_chain [get_pins [$driver getName]/$input] $x $y $gap $balance_cells $balance_window]
    incr inserted
  }
  if {!$inserted} break
}
puts "clock_balance: $added clock buffers added"
