# A final layout with its extracted wires at every corner of the flow, under one mode's constraints

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LAYOUT_DB)

# One extraction serves both corners. The router's rules have a single set of values.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LAYOUT_SPEF)
}

set ::clock_tree_built 1
source $::env(MODE_SDC)
