# -----------------------------------------------------------------------------
# post_global_route.tcl
# Antenna repair on the global routes
# -----------------------------------------------------------------------------

# A ratio margin of 30% leaves room for the detailed routes, which run longer
# than the global ones. On run3's tree database five rounds left 3 of 1,546
# violations, with 4,322 diodes.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source [file join [file dirname [info script]] connect_supplies.tcl]
