# -----------------------------------------------------------------------------
# net_names.tcl
# Nets renamed apart from instances before extraction
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# The fanout trees name each buffer and its output net alike. The SPEF
# writer then maps both names to one index, and the reader takes the net's
# inner nodes for pins of the buffer, so 574 nets of run9 read back with
# partial parasitics and sign-off's parasitics check failed on them.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "net_names: $renamed nets renamed apart from instances"

write_db $::env(RESULTS_DIR)/5_4_named.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_named.sdc
