# -----------------------------------------------------------------------------
# scan_replace.tcl
# Scan flops in place of plain flops
# -----------------------------------------------------------------------------

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced    0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> base]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    error "scan_replace: $master has no scan twin"
  }

  # The twin has two more pins, which swapMaster refuses, so the cell is made
  # again under its own name and its nets are joined back
  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }

  # Scan data stays open until the chains are stitched by location
  [$inst findITerm SCE] connect $scan_enable
  incr replaced
}

puts "scan_replace: $replaced flops"
