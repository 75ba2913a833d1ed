# -----------------------------------------------------------------------------
# trial_east.tcl
# Metal trial at the east end: readout word parity of banks 8 and 9
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] trial_parity.tcl]

# Bits 0 to 9 of the readout word register of each bank of the last pair
set registers {}
foreach bank {8 9} {
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend registers "bank\[$bank\].u_bank/readout_word\[$bit\]\$_DFF_P_"
  }
}
trial_parity trial_east $registers

# In the first run of this trial, bit 2 of bank 8's readout word was routed
# on the track beside repeater net bank[8].u_bank/net4605 for 28 um of met1,
# and the 1.1 fF of coupling took _4200_/B from 0.7467 to 0.7509 ns at ss,
# over the 0.75 ns limit
patch_spacing [pin_net "bank\[8\].u_bank/readout_word\[2\]\$_DFF_P_" Q]
