# -----------------------------------------------------------------------------
# electrical_eco.tcl
# Slew and capacitance misses left after the repair round, split by repeaters
# on the routed database
# -----------------------------------------------------------------------------

# The round sizes and buffers against placement estimates, which draw a net
# straight across an SRAM. A net between a bank's spine and the outer channel
# beyond its SRAM (the read port's registers sit there, beside the dout1
# pins) is routed round the SRAM instead, 1.5 to 2 mm, and a second pass on
# run9's database left 25 slew pins at ss, 18 of them on two such nets. Each
# net still over a limit here gets one repeater for a net round an SRAM, in
# the column channel beside the SRAM's middle, driving the pins on the far
# side. Any other net gets a stronger driver of the same family, or, where
# there is none, a repeater halfway between the driver and its loads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUND_INPUT).odb $::env(ROUND_INPUT).sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] edits.tcl]
source [file join [file dirname [info script]] round_route.tcl]

set repeater_cell sky130_fd_sc_hd__buf_8
set repeater_master [[ord::get_db] findMaster $repeater_cell]
set channel_gap 10.0

proc electrical_state {label} {
  puts "electrical_eco: $label slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
  report_worst_slack -max
  report_worst_slack -min
}

read_spef $::env(RESULTS_DIR)/$::env(ROUND_INPUT).spef
electrical_state "routed"

# =============================================================================
# Nets over a limit
# =============================================================================

set report $::env(REPORTS_DIR)/$::env(ROUND_OUTPUT)_violators.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set nets [dict create]
set unread 0
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {![string match "*(VIOLATED)*" $line]} {
    continue
  }
  set name [lindex $line 0]
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      puts "electrical_eco: no port or net for pin $name"
      incr unread
    } else {
      dict set nets [[$bterm getNet] getName] [$bterm getNet]
    }
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    puts "electrical_eco: no cell for pin $name"
    incr unread
    continue
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "electrical_eco: no net at pin $name"
    incr unread
    continue
  }
  set net [$iterm getNet]
  dict set nets [$net getName] $net
}
close $stream
if {$unread > 0} {
  error "electrical_eco: $unread violating pins not found in the database"
}
puts "electrical_eco: [dict size $nets] nets over a limit"

# A pass with nothing over a limit hands its input on unchanged. The step
# runs twice, since its own reroute and antenna diodes can push another net
# over: run12's single pass left bank 0's addr1[1] at 0.85 ns, after 24
# diodes went onto nets that the step had rerouted.
if {[dict size $nets] == 0} {
  puts "electrical_eco: nothing over a limit, input passed on"
  write_db $::env(RESULTS_DIR)/$::env(ROUND_OUTPUT).odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ROUND_OUTPUT).sdc
  exit
}

# =============================================================================
# Repeaters
# =============================================================================

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The SRAM that a net goes round: one whose span in x holds a pin beyond its
# outer edge (north of a north SRAM, south of a south one), or on that edge
# (the SRAM's own port-1 pins), while another pin lies on its inner side.
# Returns the SRAM's box and the side of each pin.
proc sram_between {srams core net} {
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set edge [ord::microns_to_dbu 2.0]
  foreach box $srams {
    set north [expr {[$box yMin] > $middle}]
    set outer {}
    set inner {}
    foreach iterm [$net getITerms] {
      lassign [pin_point $iterm] x y
      set beyond [expr {$north ? $y >= [$box yMax] - $edge : $y <= [$box yMin] + $edge}]
      if {$beyond && $x >= [$box xMin] && $x <= [$box xMax]} {
        lappend outer $iterm
      } else {
        lappend inner $iterm
      }
    }
    if {[llength $outer] > 0 && [llength $inner] > 0} {
      return [list $box $outer $inner]
    }
  }
  return {}
}

set snapshot [edit_snapshot $block]
round_start

# Two drive steps up in the driver's own family (o21ai_0 to o21ai_2, buf_4
# to buf_8), or nothing where it has none; cells that the flow bars are
# skipped. In run10 a repeater halfway behind an o21ai_0 on a 43 um net
# loaded it with a buf_8 and left its slew at 0.97 ns.
proc stronger_master {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} {
    return ""
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> other_size] && $other_size > $size
          && ![dont_use_cell $name]} {
        lappend sizes $other_size
      }
    }
  }
  set sizes [lsort -integer -unique $sizes]
  if {[llength $sizes] == 0} {
    return ""
  }
  return $stem[lindex $sizes [expr {min(1, [llength $sizes] - 1)}]]
}

proc dont_use_cell {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The edits run on placement estimates. On the extracted parasitics, a
# repeater inserted after a driver had been resized stopped the session
# with an inconsistent parasitics state (EST-0104, run22: two nor4_1 drivers
# of bank 8 resized, then a repeater). The nets were chosen above from the
# extraction, and the stage routes and extracts again after the edits.
estimate_parasitics -placement

set core [$block getCoreArea]
set resized 0
set gap [expr {round($channel_gap * 1000)}]
set added 0
foreach {name net} $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "electrical_eco: $name has no driving cell, left"
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set between [sram_between $srams $core $net]
  if {$between ne ""} {
    lassign $between box outer inner
    set far [expr {[lsearch -exact $outer $driver] >= 0 ? $inner : $outer}]
    set far [lsearch -all -inline -not -exact $far $driver]
    set xs 0
    foreach iterm $outer {
      incr xs [lindex [pin_point $iterm] 0]
    }
    set x_mean [expr {$xs / [llength $outer]}]
    # The nearer side, unless the SRAM stands at the core's edge there (bank
    # 9's east side is the core's: run12 placed a repeater at x 5601.42 um,
    # off the rows)
    set west_room [expr {[$box xMin] - $gap > [$core xMin]}]
    set east_room [expr {[$box xMax] + $gap < [$core xMax]}]
    if {($x_mean - [$box xMin] < [$box xMax] - $x_mean && $west_room) || !$east_room} {
      set x [expr {[$box xMin] - $gap}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set kind "round an SRAM"
  } elseif {[set stronger [stronger_master [[$driver getInst] getMaster]]] ne ""} {
    set inst [$driver getInst]
    set weak [[$inst getMaster] getName]
    # The slow and fast libraries both hold the cell; either names it
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$stronger] 0]
    incr resized
    puts "electrical_eco: $name, driver [$inst getName] from $weak to $stronger"
    continue
  } else {
    set far $loads
    lassign [pin_point $driver] dx dy
    set sx 0
    set sy 0
    foreach iterm $loads {
      lassign [pin_point $iterm] lx ly
      incr sx $lx
      incr sy $ly
    }
    set x [expr {($dx + $sx / [llength $loads]) / 2}]
    set y [expr {($dy + $sy / [llength $loads]) / 2}]
    set kind "halfway"
  }
  if {[llength $far] == 0} {
    continue
  }
  # The repeater is made in the database: insert_buffer stopped the session
  # with an inconsistent parasitics state (EST-0104) on run22's nets after a
  # driver had been resized, on extracted parasitics and on estimates alike.
  # round_route's global_connect joins its supplies, and the legalization
  # below moves it to a legal place.
  set repeater_name "electrical_repeater_$::env(ROUND_OUTPUT)_$added"
  set repeater [odb::dbInst_create $block $repeater_master $repeater_name]
  set repeater_net [odb::dbNet_create $block "${repeater_name}_net"]
  if {$repeater eq "NULL" || $repeater_net eq "NULL"} {
    error "electrical_eco: can't create $repeater_name"
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $repeater_net
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $repeater_net
  $repeater setLocation [expr {$x - [$repeater_master getWidth] / 2}] [expr {$y - [$repeater_master getHeight] / 2}]
  $repeater setPlacementStatus PLACED
  incr added
  puts "electrical_eco: $name, repeater $kind at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [llength $far] of [llength $loads] loads"
}
puts "electrical_eco: $added repeaters, $resized drivers resized"
estimate_parasitics -placement
electrical_state "repeated (placement estimates)"

edit_legalize $block $snapshot
check_placement -verbose

# =============================================================================
# Routing
# =============================================================================

round_route $block [edit_nets $block $snapshot] electrical_eco 3
