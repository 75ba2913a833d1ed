# -----------------------------------------------------------------------------
# patch_timing.tcl
# Slack at the spare flops that a metal patch feeds
# -----------------------------------------------------------------------------

# One corner a session, on sign-off's parasitics of the patched layout
read_liberty $::env(METAL_LIBERTY)
read_liberty $::env(METAL_SRAM_LIBERTY)
read_db $::env(METAL_ODB)
read_spef $::env(METAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)

set block [ord::get_db_block]
set ends {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_.*df[rx]tp$} [$inst getName] - cluster]} continue
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL" && [$net getName] ne "spare_${cluster}_low"} {
    lappend ends [$inst getName]/D
  }
}
if {![llength $ends]} {
  error "patch_timing: no spare flop is fed by a patch"
}

set corner $::env(METAL_CORNER)
puts [format "%-24s %-14s %10s %10s" endpoint corner "setup ns" "hold ns"]
foreach end $ends {
  set pin [get_pins $end]
  puts [format "%-24s %-14s %10.3f %10.3f" $end $corner [get_property $pin slack_max] [get_property $pin slack_min]]
}
foreach end $ends {
  report_checks -to $end -path_delay max -fields {slew cap fanout} -digits 3
  report_checks -to $end -path_delay min -digits 3
}
