# -----------------------------------------------------------------------------
# release_guides.tcl
# Unit guides end after global placement
# -----------------------------------------------------------------------------

# The guides steer global placement only. Repair and clock buffers join no
# group, and the legalizer crashes on grouped cells with padding, so the
# groups and their regions are removed once the cells have settled.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] connect_supplies.tcl]
