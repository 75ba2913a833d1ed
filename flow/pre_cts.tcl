# -----------------------------------------------------------------------------
# pre_cts.tcl
# Padding and SRAM clock pins before the tree
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]
