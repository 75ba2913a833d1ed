# -----------------------------------------------------------------------------
# eco_nets.tcl
# Net queries for the readout ECO
# -----------------------------------------------------------------------------

set ::eco_buffer_cell sky130_fd_sc_hd__buf_4

# =============================================================================
# Cells and pins
# =============================================================================

proc is_buffer {inst} {
  regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]
}

proc is_diode {inst} {
  string match *__diode_* [[$inst getMaster] getName]
}

# Inputs on the net, antenna diodes aside
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc readout_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match rd_* [$bterm getName]]} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc bank_sram {block bank} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^bank\\\\?\\\[$bank\\\\?\\\]\\.u_bank/" [$inst getName]]} {
      return $inst
    }
  }
  error "eco_nets: no SRAM in bank $bank"
}

# =============================================================================
# Clock network
# =============================================================================

# Nets from each clock port through buffers, inverters and clock gates
proc clock_network {block ports} {
  set nets [dict create]
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [net_sinks $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master] ||
          ([regexp {dlclkp} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# =============================================================================
# Port chains
# =============================================================================

# The buffer next to the port, the buffers between it and the logic, and
# every net along the way
proc port_chain {bterm} {
  set net [$bterm getNet]
  set nets [list $net]
  set chain {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return [list NULL {} $nets]
    }
    set head [$driver getInst]
    set net [[$head findITerm A] getNet]
    while {1} {
      lappend nets $net
      set driver [net_driver $net]
      if {[llength [net_sinks $net]] != 1 || [llength [$net getBTerms]] || $driver eq "NULL" ||
          ![is_buffer [$driver getInst]]} {
        break
      }
      lappend chain [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  } else {
    set sinks [net_sinks $net]
    if {[llength $sinks] != 1 || ![is_buffer [[lindex $sinks 0] getInst]]} {
      return [list NULL {} $nets]
    }
    set head [[lindex $sinks 0] getInst]
    set net [[$head findITerm X] getNet]
    while {1} {
      lappend nets $net
      set sinks [net_sinks $net]
      if {[llength $sinks] != 1 || [llength [$net getBTerms]] || ![is_buffer [[lindex $sinks 0] getInst]]} {
        break
      }
      set next [[lindex $sinks 0] getInst]
      lappend chain $next
      set net [[$next findITerm X] getNet]
    }
  }
  return [list $head $chain $nets]
}

# insert_buffer appends a number to the names that it is given, so the new
# buffer is found on the port's net
proc insert_port_buffer {bterm} {
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -buffer_cell $::eco_buffer_cell -net [get_nets [$net getName]] \
      -buffer_name port_output_$name -net_name port_output_${name}net
    return [[net_driver [$bterm getNet]] getInst]
  }
  insert_buffer -buffer_cell $::eco_buffer_cell -net [get_nets [$net getName]] \
    -buffer_name port_input_$name -net_name port_input_${name}net
  return [[lindex [net_sinks [$bterm getNet]] 0] getInst]
}

# Beside its pin, on the core's first row that the pin faces
proc place_at_pin {block inst} {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set master [$inst getMaster]
  # Supply nets have ports too, whose box spans the die: taken for the pin,
  # they put every port buffer of run9's and run10c's ECO at the die's
  # middle, about 950 um from its south pin
  set bterm NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
      set bterm [lindex [$net getBTerms] 0]
    }
  }
  if {$bterm eq "NULL"} {
    error "eco_nets: [$inst getName] drives or reads no signal port"
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# =============================================================================
# Boxes by bucket
# =============================================================================

proc add_box {name bucket x1 y1 x2 y2 {owner ""}} {
  upvar 1 $name boxes
  for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
    for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
      dict lappend boxes "$bx $by" [list $x1 $y1 $x2 $y2 $owner]
    }
  }
}

proc boxes_overlap {boxes bucket x1 y1 x2 y2 {self NULL}} {
  for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
    for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
      if {![dict exists $boxes "$bx $by"]} continue
      foreach box [dict get $boxes "$bx $by"] {
        lassign $box bx1 by1 bx2 by2 owner
        if {$owner ne "" && $owner eq $self} continue
        if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# =============================================================================
# Reports
# =============================================================================

proc antenna_report_nets {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Net:\s*(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $file
  return [lsort -unique $names]
}

# Worst readout slack at each corner, as the flow's timer sees it
proc readout_slack {label} {
  set inputs  [get_ports -quiet {rd_req_valid rd_req_plane rd_req_index[*] rd_ready}]
  set outputs [get_ports -quiet {rd_req_ready rd_valid rd_data[*]}]
  foreach corner {slow fast} {
    set line "eco_readout: $label $corner"
    foreach {check delay} {setup max hold min} {
      foreach {side ports} [list from $inputs to $outputs] {
        set paths [find_timing_paths -$side $ports -path_delay $delay -corner $corner]
        set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        append line " $check-$side $slack"
      }
    }
    puts $line
  }
}
