# -----------------------------------------------------------------------------
# report_place.tcl
# Placed timing, area and congestion summary
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Cells between launch and capture, buffers included
proc logic_depth {path_end} {
  set depth 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  return $depth
}

# Path ends live only until the next search, so each is read at once
proc path_records {path_ends} {
  set records {}
  foreach path_end $path_ends {
    lappend records [list [get_property $path_end slack] [logic_depth $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  return $records
}

proc path_table {title records {count 25}} {
  puts "\n$title"
  puts [format "%8s %5s  %-60s %s" slack depth startpoint endpoint]
  foreach record [lrange [lsort -real -index 0 $records] 0 [expr {$count - 1}]] {
    puts [format "%8.3f %5d  %-60s %s" {*}$record]
  }
}

# =============================================================================
# Setup at the slow corner
# =============================================================================

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "\nworst setup slack (slow)    %8.3f ns" [expr {1e9 * [sta::worst_slack_scene $slow max]}]]
puts [format "total negative slack (slow) %8.3f ns" [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts [format "worst hold slack (fast)     %8.3f ns" [expr {1e9 * [sta::worst_slack_scene $fast min]}]]
puts [format "failing setup endpoints     %8d" \
  [llength [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]

path_table "worst paths, one per endpoint (slow)" [path_records \
  [find_timing_paths -path_delay max -scenes slow -group_path_count 25 -endpoint_path_count 1 -sort_by_slack]]

# Worst path into each unit, and into the output ports
set worst {}
foreach record [path_records \
  [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]] {
  set unit [regsub {\\?\[[0-9]+\\?\]} [lindex [split [lindex $record 3] /] 0] {[*]}]
  if {[string first / [lindex $record 3]] < 0} {
    set unit "(ports)"
  }
  if {![dict exists $worst $unit]} {
    dict set worst $unit $record
  }
}
path_table "worst path into each unit (slow)" [dict values $worst]

# Bank modify loop: the read data register through merge, add and forward
# to the write port of the same bank
set loop_ends {}
for {set bank 0} {$bank < 10} {incr bank} {
  set write_pins [get_pins -quiet "bank\\\[$bank\\\].u_bank/u_sram/u_macro/din0*"]
  if {[llength $write_pins]} {
    lappend loop_ends {*}[path_records \
      [find_timing_paths -path_delay max -scenes slow -to $write_pins -group_path_count 1]]
  }
}
path_table "bank modify loop, worst path into each SRAM write port (slow)" $loop_ends

report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3

# =============================================================================
# Area and congestion
# =============================================================================

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_route -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -allow_congestion -verbose
