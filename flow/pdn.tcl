# -----------------------------------------------------------------------------
# pdn.tcl
# Power grid of the strip and its SRAMs
# -----------------------------------------------------------------------------

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# =============================================================================
# Standard cells
# =============================================================================

# Rails on met1, met4 straps over the cells, and met5 straps along the whole
# strip, which also serve as the block pins. Each met4 strap drops a via
# stack onto every rail, which blocks met2 and met3 tracks beside it where
# the hit bus and the readout gather cross the spine. The kit's 27 um pitch
# dropped 0.05% of the supply. Four times that pitch leaves a quarter of the
# stacks, and the rail drop, which grows with the square of the strap
# distance, stays under 1%, the block's share of the 3% limit.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 108.56 -offset 54.28
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# =============================================================================
# SRAMs
# =============================================================================

# The met5 straps cross each SRAM and land on its met4 rings at both ends
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
