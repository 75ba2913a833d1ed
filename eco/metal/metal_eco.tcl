# -----------------------------------------------------------------------------
# metal_eco.tcl
# Metal-only patch on the spares of a routed database
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set metal_dir [file dirname [file normalize [info script]]]
set flow_dir  [file join $metal_dir .. .. flow]
source [file join $metal_dir patch.tcl]
source [file join $flow_dir detours.tcl]

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set cells   [llength [$block getInsts]]
metal::inventory
puts "metal_eco: $cells cells, [dict size $metal::spares] spare cells"

# =============================================================================
# Routing resources
# =============================================================================

# As in the repair rounds: the flow's padding and congestion handling, with
# no layer adjustment, since the incremental route keeps every other net's
# global route. The fillers stay, so the base layers keep every cell.
source [file join $flow_dir pre_global_route.tcl]
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0
}

# Nets losing their wires between the two halves of an incremental route
proc metal_reroute {nets} {
  foreach name $nets {
    set wire [[metal::net $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set detours [detour_guides [ord::get_db_block] [lmap name $nets {metal::net $name}] 150 20.7]
  puts "metal_eco: [llength $nets] nets rerouted, $detours short ones guided over their pins' box"
}

# A net over the ratio takes a free diode of the cluster nearest to each
# gate that it endangers, and the changed nets are routed again. Diodes are
# the clusters' own, so no cell is added. With one diode a net, nearest to
# any of its gates, the first A1 patch's inverted VZOOM net (14 gates over
# some 400 um) took its diodes beside other gates in three passes and kept
# its violation at the gate that had it first.
proc metal_antenna_report {file_name} {
  set count [check_antennas -report_file $file_name]
  set gates [dict create]
  if {$count} {
    set file [open $file_name]
    set net ""
    set inst ""
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*Net:\s*(\S+)} $line - net]} {
        dict set gates $net {}
      } elseif {[regexp {^\s*Pin:\s*(\S+)} $line - pin]} {
        set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      } elseif {$net ne "" && $inst ne "" && [string match *VIOLATED* $line]} {
        dict set gates $net [lsort -unique [concat [dict get $gates $net] [list $inst]]]
      }
    }
    close $file
  }
  list $count $gates
}

# Violations on nets that the patch touched, or that the input did not have
proc metal_new_antennas {gates base} {
  dict filter $gates script {net -} {
    expr {[dict exists $metal::touched $net] || ![dict exists $base $net]}
  }
}

proc metal_nearest_diode {inst_names} {
  set best ""
  foreach name $inst_names {
    set diode [spare_find diode near $name]
    if {$diode eq ""} continue
    set span [spare_distance $diode $name]
    if {$best eq "" || $span < [lindex $best 2]} {
      set best [list $diode $name $span]
    }
  }
  return $best
}

# =============================================================================
# Patches
# =============================================================================

# Violations of the input, on nets that the patch leaves alone, stay as they
# are for sign-off to judge
lassign [metal_antenna_report $reports/6_metal_antennas_base.log] count base_antennas
puts "metal_eco: $count antenna nets in the input"

global_route -start_incremental
foreach patch $::env(METAL_PATCH_PATHS) {
  puts "metal_eco: patch $patch"
  source $patch
}
if {![llength $metal::connected]} {
  error "metal_eco: the patches connect nothing"
}
puts "metal_eco: [dict size $metal::taken] spares taken, [llength $metal::created] nets created,\
  [llength $metal::connected] pins connected"

# The patched netlist before routing, for a quick equivalence run. With
# METAL_PATCH_ONLY set the session ends here.
write_db $::env(RESULTS_DIR)/6_0_patched.odb
if {[info exists ::env(METAL_PATCH_ONLY)]} {
  puts "metal_eco: patched netlist written, routing left out"
  exit
}

metal_reroute [dict keys $metal::touched]

# With METAL_ESTIMATE set the session ends after the global route, with the
# router's antenna count on it and the slew and capacitance violators at
# the slow corner on its parasitics, some five minutes on the full block.
# On the fifth VZOOM mapping the estimate gave 146 pins over the slew limit
# (worst 2.19 ns) where sign-off's routed extraction gave 154 (2.17 ns).
if {[info exists ::env(METAL_ESTIMATE)]} {
  utl::teeStringBegin
  set failed [catch {repair_antennas -jumper_only -allow_congestion} message]
  set output [utl::teeStringEnd]
  if {$failed || ![regexp {Found (\d+) antenna violations} $output - count]} {
    error "metal_eco: no antenna count from the global route: $message"
  }
  puts "metal_eco: global route, $count antenna violations"
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -violators -digits 3 -corner slow \
    > $reports/6_metal_estimate.rpt
  puts "metal_eco: estimate written to $reports/6_metal_estimate.rpt"
  exit
}

# =============================================================================
# Detailed routing
# =============================================================================

# A pin without an access point (DRT-1231) can stop the router on a net
# that the patch did not touch. Its net loses its wires too, and the route
# is run once more. The router names the pins only in its log, so the log
# is captured as it is printed.
proc metal_route {label} {
  set report $::reports/6_metal_${label}_drc.rpt
  set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $report]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set stuck {}
    foreach line [split $output \n] {
      if {![string match "*access point*" $line]} continue
      foreach word [regexp -all -inline {[^\s(){}]+/[^\s(){}.,]+} $line] {
        set slash [string last / $word]
        if {[catch {metal::inst [string range $word 0 [expr {$slash - 1}]]} inst]} continue
        set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend stuck [[$iterm getNet] getName]
        }
      }
    }
    if {$attempt > 2 || ![llength $stuck]} {
      error "metal_eco: detailed routing stopped: $message"
    }
    puts "metal_eco: detailed routing stopped on [lsort -unique $stuck], routed again"
    global_route -start_incremental
    metal_reroute [lsort -unique $stuck]
  }
  set violations 0
  if {[file exists $report]} {
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  if {$violations} {
    error "metal_eco: $violations routing violations left, see $report"
  }
}
metal_route route

# =============================================================================
# Antennas
# =============================================================================

# With METAL_JUMPERS=1 the first pass changes layers before it takes any
# diode: the router's antenna repair with jumpers only moves a stretch of
# each violating net to a higher layer and adds no cell.
set jumpers [expr {[info exists ::env(METAL_JUMPERS)] && $::env(METAL_JUMPERS) eq "1"}]
for {set pass 1} {$pass <= 4} {incr pass} {
  lassign [metal_antenna_report $reports/6_metal_antennas_$pass.log] count gates
  set gates [metal_new_antennas $gates $base_antennas]
  puts "metal_eco: antenna pass $pass, $count nets, [dict size $gates] of them new"
  if {$jumpers && $pass == 1 && [dict size $gates]} {
    if {[catch {repair_antennas -jumper_only -allow_congestion} message]} {
      puts "metal_eco: jumper repair stopped: $message"
    } else {
      metal_route antenna_jumpers
      lassign [metal_antenna_report $reports/6_metal_antennas_jumpers.log] count gates
      set gates [metal_new_antennas $gates $base_antennas]
      puts "metal_eco: after jumpers, $count nets, [dict size $gates] of them new"
    }
  }
  if {![dict size $gates]} {
    break
  }
  global_route -start_incremental
  set changed {}
  dict for {net inst_names} $gates {
    foreach group [expr {[llength $inst_names] ? [lmap name $inst_names {list $name}] : [list [list $net]]}] {
      lassign [metal_nearest_diode $group] diode near span
      if {$diode eq ""} {
        error "metal_eco: no free spare diode is left for $net"
      }
      dict set metal::taken $diode diode
      patch_connect $diode DIODE $net
      lappend changed $net spare_[lindex [dict get $metal::spares $diode] 1]_low
      puts "metal_eco: $diode on $net, $span um from $near"
    }
  }
  metal_reroute [lsort -unique $changed]
  metal_route antenna_$pass
}
lassign [metal_antenna_report $reports/6_metal_antennas.log] count gates
set gates [metal_new_antennas $gates $base_antennas]
if {[dict size $gates]} {
  error "metal_eco: [dict size $gates] nets over the antenna ratio: [dict keys $gates]"
}

# =============================================================================
# Result
# =============================================================================

if {[llength [$block getInsts]] != $cells} {
  error "metal_eco: the cell count changed from $cells to [llength [$block getInsts]]"
}
metal::write_state $reports/6_metal_state.txt

write_db $::env(RESULTS_DIR)/6_1_fill.odb
