# -----------------------------------------------------------------------------
# eco_readout.tcl
# Readout pins moved south, rebuffered and rerouted
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_base.odb 5_eco_base.sdc
set_dont_use $::env(DONT_USE_CELLS)
set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir eco_nets.tcl]
source [file join $eco_dir eco_wires.tcl]

# The readout budgets count from the registers' mean clock arrival, so the
# ECO's constraints are read over the base's with the tree marked as built
set ::clock_tree_built 1
read_sdc $::env(TRAC_SDC)
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_base_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_base_fast.spef

set block      [ord::get_db_block]
set readout    [readout_ports $block]
set clock_nets [clock_network $block {core_clk ctl_clk}]
puts "eco_readout: [llength $readout] readout ports, [dict size $clock_nets] clock nets"
readout_slack "base"

# =============================================================================
# State before the ECO
# =============================================================================

source [file join $eco_dir .. flow pre_global_route.tcl]
remove_fillers

source [file join $eco_dir .. flow edits.tcl]
set snapshot [edit_snapshot $block]

# Antenna violations of the base, which the ECO leaves as they are
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas_base.log

# =============================================================================
# Pins
# =============================================================================

set die [$block getDieArea]
set west_sram [bank_sram $block 2]
set east_sram [bank_sram $block 4]
set names {}
foreach bterm $readout {
  lappend names [$bterm getName]
}
set commands [exec python3 [file join $eco_dir eco_pins.py] \
  --die [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
  --channel [[$west_sram getBBox] xMax] [[$east_sram getBBox] xMin] {*}$names]
foreach command [split $commands \n] {
  if {[string match "#*" $command]} {
    puts "eco_readout: [string range $command 2 end]"
  } elseif {$command ne ""} {
    eval $command
  }
}

# =============================================================================
# Port buffers
# =============================================================================

# Each port gets a new buffer beside its new pin. The old port buffer and the
# repeaters between it and the logic stay in place with their wires, because
# those wires run beside the clock trunks along the spine and their coupling
# is part of the base's clock arrivals. An output's repeaters stay on the
# logic's net and end at the old buffer, whose output is left open. An
# input's old buffer is tied low at the nearest spare cluster, and its last
# repeater's output is left open. Diodes on the port nets go, since they
# stand at the old pins.
set ties {}
foreach inst [$block getInsts] {
  if {[string match spare_*_tie [$inst getName]]} {
    lappend ties $inst
  }
}
set heads {}
set kept {}
set diodes [dict create]
foreach bterm $readout {
  lassign [port_chain $bterm] head chain nets
  if {$head eq "NULL"} {
    lappend heads [insert_port_buffer $bterm]
    continue
  }
  set port_net  [lindex $nets 0]
  set logic_net [lindex $nets end]
  set name      [regsub -all {[\[\]]} [$bterm getName] _]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set new [odb::dbInst_create $block [$head getMaster] port_output_$name]
    [$head findITerm X] disconnect
    [$new findITerm X] connect $port_net
    [$new findITerm A] connect $logic_net
  } else {
    set new  [odb::dbInst_create $block [$head getMaster] port_input_$name]
    set last [expr {[llength $chain] ? [lindex $chain end] : $head}]
    [$head findITerm A] disconnect
    [$last findITerm X] disconnect
    [$new findITerm A] connect $port_net
    [$new findITerm X] connect $logic_net
    lassign [$head getLocation] x y
    set tie [lindex [lsort -integer -index 0 [lmap cell $ties {
      lassign [$cell getLocation] tie_x tie_y
      list [expr {abs($tie_x - $x) + abs($tie_y - $y)}] $cell
    }]] 0 1]
    [$head findITerm A] connect [[$tie findITerm LO] getNet]
  }
  foreach iterm [$port_net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      dict set diodes [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  lappend heads $new
  lappend kept $head {*}$chain
}
foreach inst [dict values $diodes] {
  odb::dbInst_destroy $inst
}
puts "eco_readout: [llength $heads] port buffers added, [llength $kept] old port buffers and repeaters kept, [dict size $diodes] diodes removed"

foreach head $heads {
  place_at_pin $block $head
}

# =============================================================================
# Repair
# =============================================================================

# Repair sees only the readout nets and the cells on them. Other nets and
# cells are held by dont_touch. Registers on the readout nets must keep
# their size, since a new master would move the clock pin under its wire,
# so their cell families are barred as well.
set eco_nets [dict create]
foreach head $heads {
  foreach iterm [$head getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set eco_nets [$net getName] $net
    }
  }
}

# The readout inputs reach their registers through sweep logic sized for the
# east pins, and in run9's ECO a buf_2 with ten loads on the rd_ready cone
# left setup 0.15 ns short at ss. The combinational cones from the input
# port buffers to the registers are opened to repair too.
set queue {}
foreach bterm $readout head $heads {
  if {[$bterm getIoType] ne "INPUT"} continue
  foreach iterm [$head getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
set cone_insts 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [net_sinks $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [regexp {dlclkp} [$master getName]]} continue
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL" && ![$next isSpecial] && ![dict exists $eco_nets [$next getName]]} {
        dict set eco_nets [$next getName] $next
        lappend queue $next
        incr cone_insts
      }
    }
  }
}
puts "eco_readout: $cone_insts cells of the readout input cones opened to repair"

set eco_insts [dict create]
foreach net [dict values $eco_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set eco_insts [$inst getName] $inst
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      set family [regsub {_[0-9]+$} [[$inst getMaster] getName] ""]
      set_dont_use [get_lib_cells -quiet */${family}_*]
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
puts "eco_readout: [dict size $eco_nets] readout nets and [dict size $eco_insts] cells open to repair"

# The port nets and the new long nets have no extracted parasitics, so every
# net is estimated from placement from here on
estimate_parasitics -placement
readout_slack "moved"
repair_design -slew_margin 20 -cap_margin 20 -verbose

# The placement estimate read 0.32 ns more setup slack on the readout inputs
# than sign-off did on run9's ECO, so repair aims 0.4 ns above zero
repair_timing_helper -setup -setup_margin 0.4
repair_timing_helper -hold
readout_slack "repaired"

# An output's first repeater is a load on the logic's net, open to repair,
# and must keep its master and place with its wires
foreach {inst changes} [edit_cells $block $snapshot] {
  if {[lsearch -exact $kept $inst] >= 0} {
    error "eco_readout: kept repeater [$inst getName] was $changes"
  }
}

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}

# =============================================================================
# Antenna diodes
# =============================================================================

# The antenna repair cannot be held to the readout nets (in the held-route
# session it crashed). On run6 two readout register outputs of 330 and 390 um
# broke the met3 side-area rule at their small scan and logic inputs, so
# every sink of a changed net that spans over 200 um gets a diode beside it
# before routing. So does the sink of every readout port net, since in run9
# a hold buffer of the base took the place of the port buffer, and its small
# input broke the met2 side-area rule on 100 um from the pin.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes_added 0
foreach net [dict values [edit_nets $block $snapshot]] {
  if {[dict exists $clock_nets [$net getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  if {$span <= 200.0 && ![llength [$net getBTerms]]} continue
  # Over 500 um one diode was too small: in run12c's ECO the 680 um port net
  # net187 broke the met1 rule at u_sweep/_3171_/A1 with its diode beside it
  # (ratio 410, at most 400), so such a net gets two at each sink
  set per_sink [expr {$span > 500.0 ? 2 : 1}]
  foreach iterm [net_sinks $net] {
    set sink [$iterm getInst]
    lassign [$sink getLocation] x y
    for {set copy 0} {$copy < $per_sink} {incr copy} {
      set diode [odb::dbInst_create $block $diode_master eco_diode_$diodes_added]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      incr diodes_added
    }
  }
}
puts "eco_readout: $diodes_added antenna diodes placed on port nets and readout nets over 200 um"

# =============================================================================
# Legalization
# =============================================================================

edit_legalize $block $snapshot

# The clock nets keep their wires, so the router cannot reach a pin that lies
# under one of their met1 or via1 shapes, and the short with the clock net
# stays. A new or moved cell that such a shape crosses goes to the nearest
# free sites clear of them.
set bucket [ord::microns_to_dbu 20.0]
set clock_boxes [dict create]
foreach net [dict values $clock_nets] {
  foreach shape [wire_path_shapes [$net getWire]] {
    lassign $shape object is_via x1 y1 x2 y2
    set layer [expr {$is_via ? [[$object getBottomLayer] getName] : [$object getName]}]
    if {$layer in {li1 met1}} {
      add_box clock_boxes $bucket $x1 $y1 $x2 $y2
    }
  }
}
set cell_boxes [dict create]
# Tie cells keep a site free on either side, as their placement padding does
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $site_width : 0}]
  add_box cell_boxes $bucket [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax] $inst
}

foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  add_box cell_boxes $bucket [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cleared 0
foreach {inst changes} [edit_cells $block $snapshot] {
  set box [$inst getBBox]
  if {![boxes_overlap $clock_boxes $bucket [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  set width [$box getDX]
  set best {}
  foreach step {0 1 -1 2 -2 3 -3} {
    set y [expr {[$box yMin] + $step * $row_height}]
    if {![dict exists $rows $y]} continue
    set segments [dict get $rows $y]
    lassign [lindex $segments 0] - - orient site
    for {set offset 0} {$offset < 400} {incr offset} {
      set found 0
      foreach x [list [expr {[$box xMin] + $offset * $site}] [expr {[$box xMin] - $offset * $site}]] {
        set inside 0
        foreach segment $segments {
          lassign $segment row_x1 row_x2
          if {$x >= $row_x1 && $x + $width <= $row_x2} {
            set inside 1
          }
        }
        if {!$inside} continue
        set x2 [expr {$x + $width}]
        set y2 [expr {$y + $row_height}]
        if {[boxes_overlap $cell_boxes $bucket $x $y $x2 $y2 $inst]} continue
        if {[boxes_overlap $clock_boxes $bucket $x $y $x2 $y2]} continue
        set cost [expr {$offset * $site + abs($step) * $row_height}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $orient]
        }
        set found 1
        break
      }
      if {$found} break
    }
  }
  if {![llength $best]} {
    error "eco_readout: no free sites clear of clock met1 near [$inst getName]"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  add_box cell_boxes $bucket [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst
  incr cleared
}
puts "eco_readout: $cleared new or moved cells moved clear of clock met1"

# The base's tie cells stand beside fill without their padding, which the
# placement check would otherwise count against them (DPL-0033 on run6)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# =============================================================================
# Global routing
# =============================================================================

set added 0
set moved 0
set resized 0
foreach {inst changes} [edit_cells $block $snapshot] {
  foreach change $changes {
    incr $change
  }
}
set touched [edit_nets $block $snapshot]
foreach bterm $readout {
  dict set touched [[$bterm getNet] getName] [$bterm getNet]
}

# Clock nets keep their wires. A clock net here would mean that repair
# reached the tree.
foreach name [dict keys $touched] {
  if {[dict exists $clock_nets $name]} {
    error "eco_readout: clock net $name was changed"
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_readout: $added cells added, $moved moved, $resized resized, [dict size $diodes] diodes removed"
puts "eco_readout: [dict size $touched] nets rerouted"

# Existing wires are kept, and the new guides serve the nets without wires.
# The incremental mode of the repair round stopped on the moved pins
# (GRT-0703), since its routes of the port nets end at the east edge.
foreach net [dict values $touched] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
global_route -congestion_iterations 30 -verbose

# =============================================================================
# Hand-off to the held route
# =============================================================================

# Detailed routing runs in a session of its own on a DEF of this design, in
# which the clock nets are held, and its wires are then spliced into this
# database. Fillers stay out until then.
set file [open $::env(RESULTS_DIR)/5_eco_grt_nets.txt w]
puts $file [join [dict keys $touched] \n]
close $file
set guided [write_net_guides $block $clock_nets $::env(RESULTS_DIR)/5_eco_grt.guide]
puts "eco_readout: guides of $guided nets written"
write_def $::env(RESULTS_DIR)/5_eco_grt.def
write_db $::env(RESULTS_DIR)/5_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_grt.sdc
