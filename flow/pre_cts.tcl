# -----------------------------------------------------------------------------
# pre_cts.tcl
# Padding and SRAM clock pins before the tree
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] padding.tcl]
if {$::env(CLOCK_TREE) eq "designed"} {
  set ::clock_tree_designed 1
  source [file join [file dirname [info script]] clock_tree.tcl]
} else {
  source [file join [file dirname [info script]] sram_clock.tcl]
}
