# -----------------------------------------------------------------------------
# port_buffers.tcl
# Port buffers beside their pins
# -----------------------------------------------------------------------------

# The placer leaves each port buffer beside the logic that it serves, so the
# readout outputs drove 2 mm of wire to their east pins (2.29 ns of slew at
# ss in run5). Every buffer is moved to its pin, which leaves the long wire
# inside the block, where repair splits it. The chain heads are stitched
# after port buffering, so an input without a buffer gets one here.

# The chains were stitched since the last estimate, and the resizer stops on
# parasitics that no longer match the netlist (EST-0104)
estimate_parasitics -placement

set block       [ord::get_db_block]
set core        [$block getCoreArea]
set row_height  [[lindex [$block getRows] 0] getSite]
set row_height  [$row_height getHeight]
set buffer_cell sky130_fd_sc_hd__buf_4
set clocks      {core_clk ctl_clk}

# =============================================================================
# Buffers of unbuffered inputs
# =============================================================================

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  if {[$bterm getName] in $clocks || [llength [$net getITerms]] == 0} {
    continue
  }
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match *__buf_* [$first getName]]} {
    continue
  }
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
    -buffer_name port_input_$name -net_name port_input_${name}net
  incr added
}
puts "port_buffers: $added input buffers added"

# =============================================================================
# Buffers to their pins
# =============================================================================

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $clocks} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match *__buf_* [$master getName]]} {
    continue
  }

  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "port_buffers: $moved port buffers moved to their pins"
