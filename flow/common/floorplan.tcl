# L-shaped outline of a fixed box side

# The flow's floorplan step repairs timing without reading the barred cells.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set site NULL
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
if {$site eq "NULL"} {
  error "site $::env(PLACE_SITE) is in no library"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Cell area of the netlist
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Outline
# The die is a square box of side S with its north-east quarter cut out. S is fixed at RTL
# freeze, so that a later netlist or an ECO cannot move the notch that the link receiver sits
# in. The core keeps the margin to every die edge, the notch's two edges included, and its
# corners snap to sites and rows.
set side $::env(FLOORPLAN_BOX_SIDE)
set margin $::env(FLOORPLAN_MARGIN)
set core_left [expr {ceil($margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($margin / $row_height) * $row_height}]
set core_right [expr {floor(($side - $margin) / $site_width) * $site_width}]
set core_top [expr {floor(($side - $margin) / $row_height) * $row_height}]
set notch_x [expr {floor(($side / 2.0 - $margin) / $site_width) * $site_width}]
set notch_y [expr {floor(($side / 2.0 - $margin) / $row_height) * $row_height}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) \
  - ($core_right - $notch_x) * ($core_top - $notch_y)}]

set half [expr {$side / 2.0}]
set die_area [expr {0.75 * $side * $side}]
set die_polygon [lmap value [list 0 0 $side 0 $side $half $half $half $half $side 0 $side] {
  format %.4f $value
}]
set core_polygon [lmap value [list $core_left $core_bottom $core_right $core_bottom $core_right $notch_y \
  $notch_x $notch_y $notch_x $core_top $core_left $core_top] {
  format %.4f $value
}]

puts [format "Outline: box %.3f x %.3f um, north-east quarter cut out" $side $side]
puts [format "Outline: die %.1f um2, L-shaped core %.1f um2" $die_area $core_area]
puts [format "Outline: cell area %.1f um2, utilization %.2f %% of the core" $cell_area \
  [expr {100.0 * $cell_area / $core_area}]]
puts "Outline: die polygon {$die_polygon}"
puts "Outline: core polygon {$core_polygon}"

if {$cell_area > $core_area} {
  error [format "the netlist's %.1f um2 of cells do not fit the %.1f um2 core of a %.3f um box" \
    $cell_area $core_area $side]
}

# The flow's floorplan step makes the rows from these two polygons.
set ::env(DIE_AREA) $die_polygon
set ::env(CORE_AREA) $core_polygon
