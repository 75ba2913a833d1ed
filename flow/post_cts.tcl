# -----------------------------------------------------------------------------
# post_cts.tcl
# Port budgets against the built tree, then timing repair
# -----------------------------------------------------------------------------

# A clock buffer beside the ctl_clk pin, in front of the tree builder's root
# buffer. The builder puts the root at its sinks' middle, some 350 um from
# the west pin, and the input's driving cell then gave 0.57 ns of slew at the
# root's input at ss, over the clock-path limit of 0.22 ns (run22's tree
# stage); the root moved to the pin gave 0.27 ns at the inputs of the eight
# buffers that it drives. The new buffer is the one common point of the
# tree, so its delay and the wire behind it move every sink alike. The
# placement below makes its place legal.
set ctl_block [ord::get_db_block]
set ctl_port  [$ctl_block findBTerm ctl_clk]
set ctl_net   [$ctl_port getNet]
set ctl_loads [$ctl_net getITerms]
if {[llength $ctl_loads] != 1} {
  error "ctl_clk drives [llength $ctl_loads] pins, where the tree builder's one root buffer was expected"
}
set ctl_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ctl_buffer [odb::dbInst_create $ctl_block $ctl_master ctl_clk_pin_buffer]
set ctl_root   [odb::dbNet_create $ctl_block ctl_clk_root]
$ctl_root setSigType CLOCK
set ctl_load [lindex $ctl_loads 0]
$ctl_load disconnect
$ctl_load connect $ctl_root
[$ctl_buffer findITerm A] connect $ctl_net
[$ctl_buffer findITerm X] connect $ctl_root
set ctl_pin  [$ctl_port getBBox]
set ctl_core [$ctl_block getCoreArea]
set ctl_y    [expr {([$ctl_pin yMin] + [$ctl_pin yMax]) / 2}]
$ctl_buffer setLocation [$ctl_core xMin] [expr {$ctl_y - [$ctl_master getHeight] / 2}]
$ctl_buffer setPlacementStatus PLACED
puts "ctl_clk pin buffer [$ctl_buffer getName] beside its pin at ([expr {[$ctl_core xMin] / 1000.0}], [expr {$ctl_y / 1000.0}]) um, driving [[$ctl_load getInst] getName]"

# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again before repair
set ::clock_tree_built 1
if {$::env(CLOCK_TREE) eq "designed"} {
  # The designed tree has its SRAM pins and its nets' spans already
  set ::clock_tree_designed 1
  read_sdc $::env(TRAC_SDC)
} else {
  source [file join [file dirname [info script]] sram_clock.tcl]
  read_sdc $::env(TRAC_SDC)
  source [file join [file dirname [info script]] clock_repeat.tcl]
}
source [file join [file dirname [info script]] clock_balance.tcl]
read_sdc $::env(TRAC_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] connect_supplies.tcl]

report_tns
report_wns
report_worst_slack -min
