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

# Clock gates behind a fixed test enable (the banks have no scan port) would
# stop the clock of their registers in shift, so every gate takes scan_en
set rewired 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  set tie    [$enable getNet]
  if {$tie eq $scan_enable} {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr rewired

  # A tie cell left without loads goes too
  if {$tie eq "NULL" || [llength [$tie getITerms]] != 1} {
    continue
  }
  set driver [[lindex [$tie getITerms] 0] getInst]
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      incr used
    }
  }
  if {$used == 1 && [string match sky130_fd_sc_hd__conb_* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}

puts "scan_replace: $replaced flops, $rewired clock gate test enables moved to scan_en"
