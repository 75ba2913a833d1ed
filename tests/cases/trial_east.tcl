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
