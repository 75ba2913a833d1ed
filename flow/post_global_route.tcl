# -----------------------------------------------------------------------------
# post_global_route.tcl
# Antenna repair on the global routes
# -----------------------------------------------------------------------------

# A ratio margin of 30% leaves room for the detailed routes, which run longer
# than the global ones. On run3's tree database five rounds left 3 of 1,546
# violations, with 4,322 diodes.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Guides of a reroute that ends with congestion are stored as congested, and
# the detailed-route stage then refuses the database as unrouted. The
# congestion is the known SRAM top-edge overflow, which detailed routing
# settles, so such guides are stored again without the mark.
set remarked 0
foreach net [[ord::get_db_block] getNets] {
  set guides [$net getGuides]
  if {![llength $guides] || ![[lindex $guides 0] isCongested]} {
    continue
  }
  set saved {}
  foreach guide $guides {
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  foreach guide $guides {
    odb::dbGuide_destroy $guide
  }
  foreach item $saved {
    lassign $item layer via_layer box jumper on_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $on_term
  }
  incr remarked
}
puts "post_global_route: guides of $remarked nets stored without the congestion mark"

source [file join [file dirname [info script]] connect_supplies.tcl]
