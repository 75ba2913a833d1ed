# -----------------------------------------------------------------------------
# trac_shift.sdc
# Scan shift mode constraints of the trace accumulator
# -----------------------------------------------------------------------------

set shift_period 40.0

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ctl_clk  -period $shift_period [get_ports ctl_clk]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Derates and limits
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# The SRAM view limits its address and mask pins to 0.04 ns, which no cell
# drives at the slow corner. This design limit holds those pins instead.
set_max_transition 0.75 [current_design]

# Clock-path slew at the slow corner. The specification limits clock pins to
# 150 ps at the typical corner, and an edge of 0.22 ns at ss is about 0.14 ns
# there (about 0.64 of it on the leaves of the tree).
set_max_transition -clock_path 0.22 [all_clocks]

# =============================================================================
# Test controls
# =============================================================================

# Shift holds every clock gate open and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]

# The reset bypass is on for the whole test
set_case_analysis 1 [get_ports scan_mode]

# =============================================================================
# Ports
# =============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctl_outside  [at_mean_arrival ctl_clk]

# Pixel input and readout
set core_inputs  [get_ports {pix_valid pix_data[*] rd_req_valid rd_req_plane rd_req_index[*] rd_ready}]
set core_outputs [get_ports {rd_req_ready rd_valid rd_data[*]}]
set_input_delay  {*}$core_outside -max 18.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 18.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

# Register port
set register_inputs  [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set register_outputs [get_ports {ctl_ack ctl_rdata[*]}]
set_input_delay  {*}$ctl_outside -max 18.0 $register_inputs
set_input_delay  {*}$ctl_outside -min 0.0  $register_inputs
set_output_delay {*}$ctl_outside -max 18.0 $register_outputs
set_output_delay {*}$ctl_outside -min 0.0  $register_outputs

# Scan chains, seven on core_clk and one on ctl_clk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 18.0 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_scan_inputs
set_output_delay {*}$core_outside -max 18.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0  $core_scan_outputs
set_input_delay  {*}$ctl_outside  -max 18.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ctl_outside  -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$ctl_outside  -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ctl_outside  -min 0.0  [get_ports {scan_out[7]}]

# =============================================================================
# Resets
# =============================================================================

# With the bypass on, each reset pin drives its registers directly and
# asynchronously, so the port paths take a bound of one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}]

# An asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]

# =============================================================================
# Clock crossings
# =============================================================================

# The tester's two shift clocks have no defined phase, and every chain stays
# within one clock, so paths between them are bounded to one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ctl_clk]

# Same bound from the register port clock into the core
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks core_clk]

# The crossings have no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctl_clk]

# Same in the other direction
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks core_clk]
