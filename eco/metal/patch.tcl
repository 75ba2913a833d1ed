# -----------------------------------------------------------------------------
# patch.tcl
# Spare-cell queries and connections for metal patch files
# -----------------------------------------------------------------------------

# Pins that the spare-cell script leaves on the clock tree, the scan chain
# or a reset tie never mark a spare as used
namespace eval metal {
  variable spares     [dict create]
  variable taken      [dict create]
  variable touched    [dict create]
  variable created    {}
  variable connected  {}
  variable fixed_pins {CLK SCD SCE RESET_B}
}

# =============================================================================
# Lookup
# =============================================================================

# Names may be given as reports print them (u_input/pin_data[0]$_DFF_P_) or
# as the database holds them, with the brackets escaped
proc metal::inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "metal: no instance $name"
}

proc metal::net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "metal: no net $name"
}

proc metal::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc metal::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A target is an instance, a net (at its driver, or the middle of its pins
# while it has none), a point in um given as two numbers, or a list of
# targets (their centroid). Result in database units.
proc metal::point {target} {
  if {[llength $target] == 2 && [string is double -strict [lindex $target 0]]
      && [string is double -strict [lindex $target 1]]} {
    return [lmap value $target {ord::microns_to_dbu $value}]
  }
  if {[llength $target] > 1} {
    set points [lmap item $target {metal::point $item}]
  } else {
    set name [lindex $target 0]
    if {![catch {metal::inst $name} inst]} {
      return [metal::centre $inst]
    }
    set net [metal::net $name]
    set driver [metal::driver $net]
    if {$driver ne "NULL"} {
      return [metal::centre $driver]
    }
    set points [lmap iterm [$net getITerms] {metal::centre [$iterm getInst]}]
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $points]} {
      error "metal: net $name has no pins to stand near"
    }
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc metal::span {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# =============================================================================
# Spare inventory
# =============================================================================

# Kind is the cell's suffix in its cluster (spare_042_xor2 is an xor2), with
# the number of a copy dropped, so inv0 and inv1 are both of kind inv
proc metal::inventory {} {
  variable spares
  set suffixes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_([0-9]+)_(.+)$} [$inst getName] - cluster suffix] || $suffix eq "tie"} {
      continue
    }
    set signals [lsearch -all -exact [lmap iterm [$inst getITerms] {$iterm getSigType}] SIGNAL]
    if {[llength $signals]} {
      dict lappend suffixes $cluster [list $suffix $inst]
    }
  }
  dict for {cluster members} $suffixes {
    set names [lmap member $members {lindex $member 0}]
    foreach member $members {
      lassign $member suffix inst
      set kind $suffix
      if {[regexp {^(.*[^0-9])[0-9]$} $suffix - stem] && [llength [lsearch -all -regexp $names "^$stem\[0-9\]\$"]] > 1} {
        set kind $stem
      }
      dict set spares [$inst getName] [list $kind $cluster [metal::centre $inst] $suffix]
    }
  }
  if {![dict size $spares]} {
    error "metal: the database holds no spare cells"
  }
}

# Free while every data input is on its cluster's tie nets and no gate
# output drives a load, so spares that an earlier patch used are skipped
proc metal::free {name} {
  variable taken
  variable spares
  variable fixed_pins
  if {[dict exists $taken $name]} {
    return 0
  }
  set cluster [lindex [dict get $spares $name] 1]
  set ties [list spare_${cluster}_low spare_${cluster}_high]
  set inst [[ord::get_db_block] findInst $name]
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $fixed_pins} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INOUT"} {
      if {$net eq "NULL" || [$net getName] ni $ties} {
        return 0
      }
    } elseif {!$sequential && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

# =============================================================================
# Patch commands
# =============================================================================

# Nearest free spare of a kind to a target, or empty when none is left
proc spare_find {kind near target} {
  if {$near ne "near"} {
    error "spare_find: use spare_find KIND near TARGET"
  }
  set point [metal::point $target]
  set best ""
  set best_span 0
  dict for {name record} $metal::spares {
    lassign $record spare_kind - centre suffix
    if {($spare_kind ne $kind && $suffix ne $kind) || ![metal::free $name]} {
      continue
    }
    set span [metal::span $point $centre]
    if {$best eq "" || $span < $best_span || ($span == $best_span && $name < $best)} {
      set best $name
      set best_span $span
    }
  }
  return $best
}

proc spare_take {kind near target} {
  set name [spare_find $kind $near $target]
  if {$name eq ""} {
    error "spare_take: no free $kind spare is left"
  }
  dict set metal::taken $name $kind
  return $name
}

# Manhattan distance in um between a spare (or any target) and a target
proc spare_distance {first second} {
  ord::dbu_to_microns [metal::span [metal::point $first] [metal::point $second]]
}

# Place of a target in um
proc patch_point {target} {
  lmap value [metal::point $target] {ord::dbu_to_microns $value}
}

proc patch_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "patch_net: net $name exists"
  }
  odb::dbNet_create $block $name
  lappend metal::created $name
  dict set metal::touched $name 1
  return $name
}

proc pin_net {inst_name pin} {
  set iterm [[metal::inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pin_net: $inst_name/$pin is not connected"
  }
  [$iterm getNet] getName
}

# A net that must keep clear of its neighbours, such as one that sign-off
# found beside a victim of its coupling, keeps twice the spacing on met1 to
# met4 and is rerouted. The rule is set net by net: on all of the first
# A0 trial's 119 patch nets it moved so many neighbours that nine untouched
# nets broke the antenna rule.
proc patch_spacing {net_name} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule metal_patch] eq "NULL"} {
    create_ndr -name metal_patch -width *1 -spacing {li1 *1 met1:met4 *2 met5 *1}
  }
  set net [metal::net $net_name]
  $net setNonDefaultRule [$block findNonDefaultRule metal_patch]
  dict set metal::touched [$net getName] 1
  return [$net getName]
}

# The pin leaves its net (a spare's tie net) and joins the given one. Both
# nets are rerouted. A cell's dont_touch is lifted for the change and set
# again after it, so later repair steps still leave the cell alone.
proc patch_connect {inst_name pin net_name} {
  set inst [metal::inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch_connect: [$inst getName] has no pin $pin"
  }
  set net [metal::net $net_name]
  if {[$iterm isOutputSignal] && [metal::driver $net] ne "NULL"} {
    error "patch_connect: $net_name has a driver already"
  }
  set held_inst [$inst isDoNotTouch]
  set held_net [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set metal::touched [$old getName] 1
    set held_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_old
  }
  $iterm connect $net
  $inst setDoNotTouch $held_inst
  $net setDoNotTouch $held_net
  dict set metal::touched [$net getName] 1
  lappend metal::connected [list [$inst getName] $pin [$net getName]]
  return [$net getName]
}

# =============================================================================
# State for the report
# =============================================================================

# Spares taken and free by kind, and the nets and pins that the patch
# changed, for eco/metal/patch_report.py
proc metal::write_state {file_name} {
  variable spares
  variable taken
  set file [open $file_name w]
  set free [dict create]
  dict for {name record} $spares {
    lassign $record kind cluster - suffix
    if {[dict exists $taken $name]} {
      puts $file "taken\t$name\t$kind\t$cluster"
    } elseif {[metal::free $name]} {
      dict incr free $kind
    }
  }
  dict for {kind count} $free {
    puts $file "free\t$kind\t$count"
  }
  foreach name $metal::created {
    puts $file "created\t$name"
  }
  foreach name [dict keys $metal::touched] {
    puts $file "touched\t$name"
  }
  foreach record $metal::connected {
    puts $file "connected\t[join $record \t]"
  }
  close $file
}
