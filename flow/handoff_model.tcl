# -----------------------------------------------------------------------------
# handoff_model.tcl
# Liberty timing model of a revision at one corner
# -----------------------------------------------------------------------------

# Only the corner's own cell library is loaded. With several corners in the
# session, every model gets the slow clock-to-output.
read_liberty $::env(VIEWS_CELL_LIB)
read_liberty $::env(VIEWS_SRAM_LIB)
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# =============================================================================
# Constraints
# =============================================================================

# write_timing_model adds the SDC's input driver to every arc (0.84 ns of
# buf_2 into the core_clk root at ss). The functional SDC is read without
# its set_driving_cell, so each arc starts at the pin with a sharp edge and
# the top times its own driver against the pin capacitance.
set file [open $::env(VIEWS_SDC)]
set text [read $file]
close $file
if {![regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text] || [string match *set_driving_cell* $text]} {
  error "handoff_model: no single-line set_driving_cell to leave out of $::env(VIEWS_SDC)"
}
set file [open $::env(VIEWS_MODEL_SDC) w]
puts -nonewline $file $text
close $file

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)

# =============================================================================
# Port figures
# =============================================================================

# write_timing_model leaves the timing derates out, so its setup and hold
# arcs lack the block's own 5% OCV (0.3 ns on a pixel input at ss). The
# same figures are taken here from the worst check of each input, with and
# without the derates, and handoff_liberty.py puts the derated ones in the
# model once the plain ones match it.
proc port_checks {} {
  set figures {}
  foreach port [all_inputs -no_clocks] {
    foreach clock [all_clocks] {
      foreach {check delay} {setup max hold min} {
        foreach edge {rise fall} {
          set worst ""
          foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay] {
            if {[$end is_check] && ($worst eq "" || [$end slack] < [$worst slack])} {
              set worst $end
            }
          }
          if {$worst eq ""} {
            continue
          }
          set start  [get_property [lindex [get_property $worst points] 0] arrival]
          set data   [expr {[sta::time_sta_ui [$worst data_arrival_time]] - $start}]
          set tree   [sta::time_sta_ui [$worst target_clk_delay]]
          set margin [sta::time_sta_ui [$worst margin]]
          set figure [expr {$check eq "setup" ? $data - $tree + $margin : $tree - $data + $margin}]
          dict set figures [list [get_full_name $port] [get_name $clock] $check $edge] $figure
        }
      }
    }
  }
  return $figures
}

# Each output table starts from the port arrival under the SDC's 20 fF and
# then adds the top's load from the driver's table, so the load counts twice
# (75 ps at scan_out[5] at ss). Leaving the load out instead loses its delay
# through the port wire (46 ps at rd_data[19]). handoff_liberty.py moves
# each table to the plain clock-to-output taken here under the SDC's load.
proc port_outputs {} {
  set figures {}
  foreach port [all_outputs] {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        set worst ""
        foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay max] {
          if {[$end is_output_delay] && ($worst eq "" || [$end data_arrival_time] > [$worst data_arrival_time])} {
            set worst $end
          }
        }
        if {$worst ne ""} {
          set figure [sta::time_sta_ui [$worst data_arrival_time]]
          dict set figures [list [get_full_name $port] [get_name $clock] output $edge] [list $figure $load]
        }
      }
    }
  }
  return $figures
}

# Every query of one clock's inputs against the other clock repeats STA-1010
suppress_message STA 1010
set derated [port_checks]
unset_timing_derate
set plain   [port_checks]
set outputs [port_outputs]

set file [open $::env(VIEWS_FIGURES) w]
puts $file "port\tclock\tcheck\tedge\tplain\tderated\tload"
dict for {key figure} $plain {
  puts $file [join [concat $key [format %.5f $figure] [format %.5f [dict get $derated $key]] -] \t]
}
dict for {key figure} $outputs {
  lassign $figure arrival load
  puts $file [join [concat $key [format %.5f $arrival] - [format %.5f $load]] \t]
}
close $file
puts "handoff_model: [dict size $plain] port checks, [dict size $outputs] clock-to-output figures"

# =============================================================================
# Model
# =============================================================================

set cell [[ord::get_db_block] getName]
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $cell $::env(VIEWS_MODEL)
