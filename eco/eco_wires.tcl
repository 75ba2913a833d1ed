# -----------------------------------------------------------------------------
# eco_wires.tcl
# Guides and wires passed between ECO sessions
# -----------------------------------------------------------------------------

# =============================================================================
# Guides
# =============================================================================

# Every routed net keeps its guides, so that the held route sees the same
# guides as a route in the ECO's own database would
proc write_net_guides {block skip path} {
  set file [open $path w]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    set guides [$net getGuides]
    if {![llength $guides]} {
      continue
    }
    puts $file [$net getName]
    puts $file "("
    foreach guide $guides {
      set box [$guide getBox]
      puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $file ")"
    incr count
  }
  close $file
  return $count
}

# =============================================================================
# Held nets
# =============================================================================

# Shapes along a wire's paths, each with its via or layer and its box.
# Patches are not among them.
proc wire_path_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via 1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [$shape getTechLayer] 0 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Each wire shape becomes a special box of the same net, and the net's pins
# are marked special with it. The router then keeps the shapes as they are.
# Patches count too: the path iterator leaves them out, and on run13's ECO
# the router put a met3 wire 0.15 um from a held clock patch that it could
# not see.
proc hold_as_special {net} {
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach shape [wire_path_shapes $wire] {
    lassign $shape object is_via x1 y1 x2 y2
    if {$is_via} {
      set box [$object getBBox]
      odb::dbSBox_create $swire $object [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}] NONE
    } else {
      held_box $swire $object $x1 $y1 $x2 $y2
    }
    incr count
  }

  set patches [wire_patches $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set step [$decoder next]
    if {$step == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$step == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$step == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$step == $odb::dbWireDecoder_RECT} {
      lassign [lindex $patches 0] x1 y1 x2 y2
      set patches [lrange $patches 1 end]
      held_box $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
        [expr {$x + $x2}] [expr {$y + $y2}]
      incr count
    }
  }

  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  return $count
}

# The router extends a special wire by half its width at both ends, so each
# box is shortened by as much. Held at full length, every clock wire end
# gave met1 spacing errors (4,227 on run6). A box of odd width has no
# centre line on the grid and is refused, so such a patch is held one unit
# wider.
proc held_box {swire layer x1 y1 x2 y2} {
  set vertical [expr {$y2 - $y1 > $x2 - $x1}]
  set width [expr {$vertical ? $x2 - $x1 : $y2 - $y1}]
  if {$width % 2} {
    if {$vertical} {
      incr x2
    } else {
      incr y2
    }
    incr width
  }
  set half [expr {$width / 2}]
  if {$vertical} {
    set direction $odb::dbSBox_VERTICAL
    incr y1 $half
    incr y2 -$half
  } else {
    set direction $odb::dbSBox_HORIZONTAL
    incr x1 $half
    incr x2 -$half
  }
  set box [odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE $direction $width]
  if {$box eq "NULL"} {
    error "eco_wires: no held box for [[$swire getNet] getName] at $x1 $y1 $x2 $y2"
  }
}

proc special_shapes {net} {
  set count 0
  foreach swire [$net getSWires] {
    incr count [llength [$swire getWires]]
  }
  return $count
}

# =============================================================================
# Wire records
# =============================================================================

# The decoder's getRect takes references, which Tcl cannot pass, so the
# patches are read from the encoding, where each is opcode 14 (a patch)
# followed by three operands, in the decoder's order
proc wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      set patch {}
      for {set offset 0} {$offset < 4} {incr offset} {
        lappend patch [$wire getData [expr {$index + $offset}]]
      }
      lappend patches $patch
      incr index 3
    }
  }
  return $patches
}

# A wire is written as the decoder's steps, one Tcl list a line. Junctions
# refer to the decoder's point numbers, which the reader maps to its own.
proc wire_records {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }

  set patches [wire_patches $wire]

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set records {}
  while {1} {
    set step [$decoder next]
    switch -- $step \
      $odb::dbWireDecoder_PATH {
        lappend records [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend records [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend records [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                           [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend records [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                           [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend records [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend records [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend records [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend records [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        if {![llength $patches]} {
          error "eco_wires: [$net getName] has more patches than its encoding"
        }
        lappend records [list rect {*}[lindex $patches 0]]
        set patches [lrange $patches 1 end]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend records [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend records [list bterm [[$decoder getBTerm] getName]]
      } $odb::dbWireDecoder_END_DECODE {
        break
      } default {
        error "eco_wires: [$net getName] has a wire step ($step) that is not passed on"
      }
  }
  return $records
}

proc write_net_wires {block names path} {
  set file [open $path w]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_wires: no net $name"
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      error "eco_wires: $name has a non-default rule, which is not passed on"
    }
    puts $file [list net $name]
    foreach record [wire_records $net] {
      puts $file $record
    }
  }
  close $file
}

# Each net in the file loses its wire and gets the one written. Returns the
# net names in file order.
proc read_net_wires {block path} {
  set tech [[ord::get_db] getTech]
  set file [open $path]
  set records [dict create]
  set names {}
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "net"} {
      set name [lindex $line 1]
      lappend names $name
      dict set records $name {}
    } else {
      dict lappend records $name $line
    }
  }
  close $file

  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_wires: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set steps [dict get $records $name]
    if {![llength $steps]} {
      continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    foreach step $steps {
      set rest [lrange $step 1 end]
      switch -- [lindex $step 0] {
        path {
          lassign $rest layer type
          $encoder newPath [wire_layer $tech $layer] $type
        }
        junction {
          lassign $rest junction type
          $encoder newPath [dict get $junctions $junction] $type
        }
        short {
          lassign $rest junction layer type
          $encoder newPathShort [dict get $junctions $junction] [wire_layer $tech $layer] $type
        }
        virtual {
          lassign $rest junction layer type
          $encoder newPathVirtualWire [dict get $junctions $junction] [wire_layer $tech $layer] $type
        }
        point {
          lassign $rest junction x y
          dict set junctions $junction [$encoder addPoint $x $y]
        }
        point_ext {
          lassign $rest junction x y extension
          dict set junctions $junction [$encoder addPoint $x $y $extension]
        }
        via {
          lassign $rest junction via_name
          set via [$block findVia $via_name]
          if {$via eq "NULL"} {
            error "eco_wires: $name uses via $via_name, which the database does not have"
          }
          dict set junctions $junction [$encoder addVia $via]
        }
        tech_via {
          lassign $rest junction via_name
          set via [$tech findVia $via_name]
          if {$via eq "NULL"} {
            error "eco_wires: $name uses via $via_name, which the technology does not have"
          }
          dict set junctions $junction [$encoder addTechVia $via]
        }
        rect {
          $encoder addRect {*}$rest
        }
        iterm {
          lassign $rest inst_name pin
          $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
        }
        bterm {
          $encoder addBTerm [$block findBTerm [lindex $rest 0]]
        }
      }
    }
    $encoder end
    if {[wire_records $net] ne $steps} {
      error "eco_wires: the wire of $name differs from the one written"
    }
  }
  return $names
}

proc wire_layer {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "eco_wires: no layer $name"
  }
  return $layer
}
