# -----------------------------------------------------------------------------
# trial_west.tcl
# Metal trial at the west end: pixel input parity
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] trial_parity.tcl]

# The low five bits of each sample (Y0, Y1, Cb, Cr) of the pixel input
# register, under the pixel pins. The four samples' registers stand near
# four different clusters, which share out the leaves of the tree.
set registers {}
foreach low {0 10 20 30} {
  for {set bit $low} {$bit < $low + 5} {incr bit} {
    lappend registers "u_input/pin_data\[$bit\]\$_DFF_P_"
  }
}
trial_parity trial_west $registers
