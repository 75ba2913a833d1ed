# -----------------------------------------------------------------------------
# spare_cells.tcl
# Spare-cell clusters wherever logic stands
# -----------------------------------------------------------------------------

# A square of the pitch gets a cluster at its centre when its placed logic
# covers a share of it, and so does every square whose centre lies in the
# ECO revision's readout channel, which is empty in the base. The pitch is
# what the weakest spare drives at ss under the SDC's 0.75 ns limit (xor2_2
# about 190 um, mux2_2 about 300 um), so a patch net from any logic cell to
# its nearest cluster (at most 150 um) or to the next cluster stays within it.

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

set spare_pitch      [ord::microns_to_dbu 150.0]
set spare_min_share  0.01
set spare_tie        sky130_fd_sc_hd__conb_1

# Kind, master and inputs tied low; flops take D low and RESET_B high
set spare_kinds {
  nand2  sky130_fd_sc_hd__nand2_2  {A B}
  nor2   sky130_fd_sc_hd__nor2_2   {A B}
  inv0   sky130_fd_sc_hd__inv_2    {A}
  inv1   sky130_fd_sc_hd__inv_2    {A}
  mux2   sky130_fd_sc_hd__mux2_2   {A0 A1 S}
  xor2   sky130_fd_sc_hd__xor2_2   {A B}
  a21o   sky130_fd_sc_hd__a21o_2   {A1 A2 B1}
  o21a   sky130_fd_sc_hd__o21a_2   {A1 A2 B1}
  buf    sky130_fd_sc_hd__buf_4    {A}
  diode0 sky130_fd_sc_hd__diode_2  {DIODE}
  diode1 sky130_fd_sc_hd__diode_2  {DIODE}
  dfrtp  sky130_fd_sc_hd__sdfrtp_2 {D}
  dfxtp  sky130_fd_sc_hd__sdfxtp_2 {D}
}
set spare_ctl_kinds {
  ctl_dfrtp sky130_fd_sc_hd__sdfrtp_2 {D}
  ctl_dfxtp sky130_fd_sc_hd__sdfxtp_2 {D}
}

# =============================================================================
# Logic by square
# =============================================================================

set columns [expr {([$core dx] + $spare_pitch - 1) / $spare_pitch}]
set rows    [expr {([$core dy] + $spare_pitch - 1) / $spare_pitch}]
set ctl_net [[$block findBTerm ctl_clk] getNet]
set area    [dict create]
set ctl     [dict create]
set srams   {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    lappend srams $box
    continue
  }
  if {[$master getType] ne "CORE" || [string match *tapvpwrvgnd* [$master getName]]} {
    continue
  }
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $spare_pitch}]
  set row    [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $spare_pitch}]
  dict incr area "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] eq $ctl_net} {
    dict set ctl "$column $row" 1
  }
}

# =============================================================================
# ECO readout channel
# =============================================================================

# The channel between the second and third SRAM columns, south of the spine,
# up to the middle of the die, as the floorplan holds it open
set columns_x [lsort -integer -unique [lmap box $srams {$box xMin}]]
set south_top [tcl::mathfunc::min {*}[lmap box $srams {$box yMax}]]
set sram_width [[lindex $srams 0] getDX]
set channel_west [expr {[lindex $columns_x 1] + $sram_width}]
set channel_east [expr {min([lindex $columns_x 2], [[$block getDieArea] xMax] / 2)}]

# =============================================================================
# Cluster places
# =============================================================================

# A centre inside an SRAM moves to the nearest edge of its 10 um halo
proc spare_outside {srams x y} {
  set halo [ord::microns_to_dbu 10.0]
  foreach box $srams {
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
      [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
  }
  list $x $y
}

set square  [expr {double($spare_pitch) * $spare_pitch}]
set centres {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + $column * $spare_pitch + $spare_pitch / 2}]
    set y [expr {[$core yMin] + $row * $spare_pitch + $spare_pitch / 2}]
    set x [expr {min($x, [$core xMax] - $spare_pitch / 4)}]
    set y [expr {min($y, [$core yMax] - $spare_pitch / 4)}]
    set logic [expr {[dict exists $area "$column $row"] ? [dict get $area "$column $row"] / $square : 0.0}]
    set in_channel [expr {$x > $channel_west && $x < $channel_east && $y < $south_top}]
    if {$logic < $spare_min_share && !$in_channel} {
      continue
    }
    lappend centres [list {*}[spare_outside $srams $x $y] [dict exists $ctl "$column $row"]]
  }
}

# =============================================================================
# Clusters
# =============================================================================

# Cells stand in two rows of the cluster, left to right; detailed placement
# makes them legal. Gates, ties and diodes are held by dont_touch, flops are
# left free, since the tree builder stops on a dont_touch sink (ODB-0370).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_net   [[$block findBTerm core_clk] getNet]
set scan_net   [[$block findBTerm scan_en] getNet]
set cells      0
set flops      0
set cluster    0

foreach centre $centres {
  lassign $centre x y with_ctl
  set prefix [format spare_%03d $cluster]
  set tie    [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
  set low    [odb::dbNet_create $block ${prefix}_low]
  set high   [odb::dbNet_create $block ${prefix}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set members [list $tie]

  set kinds $spare_kinds
  if {$with_ctl} {
    lappend kinds {*}$spare_ctl_kinds
  }
  foreach {kind master_name pins} $kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
    foreach pin $pins {
      [$inst findITerm $pin] connect $low
    }
    if {[string match *dfrtp $kind] || [string match *dfxtp $kind]} {
      [$inst findITerm CLK] connect [expr {[string match ctl_* $kind] ? $ctl_net : $core_net}]
      [$inst findITerm SCE] connect $scan_net
      if {[$inst findITerm RESET_B] ne "NULL"} {
        [$inst findITerm RESET_B] connect $high
      }
      incr flops
    }
    lappend members $inst
  }

  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set width  [expr {$width / 2}]
  set left   [expr {$x - $width / 2}]
  set cursor $left
  set level  [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  foreach inst $members {
    set master [$inst getMaster]
    if {$cursor - $left >= $width} {
      set cursor $left
      set level [expr {$level + $row_height}]
    }
    $inst setLocation $cursor $level
    $inst setPlacementStatus PLACED
    if {![string match *sdf* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    set cursor [expr {$cursor + [$master getWidth]}]
    incr cells
  }
  incr cluster
}

puts "spare_cells: $cluster clusters, $cells cells, $flops flops, pitch [ord::dbu_to_microns $spare_pitch] um"
