# After global placement: the guides go, the scan chains are stitched by location, and the
# spare cells are inserted

# The lane regions only seed the placement. Without them, an incremental pass lets cells settle
# across the band edges, and repair and legalization place their buffers beside the nets.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -routability_driven -density [place_density_with_lb_addon]

if {[file exists $::env(FLOW_SCRIPTS)/common/scan_stitch.tcl]} {
  source $::env(FLOW_SCRIPTS)/common/scan_stitch.tcl

  # The buffers that the stitch adds at the scan ports join the supplies.
  global_connect
}

if {[env_var_exists_and_non_empty SPARE_CLUSTERS]} {
  source $::env(FLOW_SCRIPTS)/common/spare_cells.tcl
}
