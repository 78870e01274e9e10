# L-shaped outline of a fixed box with a notch at its north-east corner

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
# Box and notch are fixed, so that a later netlist cannot move the edges that the link receiver
# sits against. The core keeps the margin to every die edge, the notch's two included, and its
# corners snap inwards to sites and rows.
set width $::env(FLOORPLAN_BOX_WIDTH)
set height $::env(FLOORPLAN_BOX_HEIGHT)
set notch_x $::env(FLOORPLAN_NOTCH_X)
set notch_y $::env(FLOORPLAN_NOTCH_Y)
set margin $::env(FLOORPLAN_MARGIN)
set core_left [expr {ceil($margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($margin / $row_height) * $row_height}]
set core_right [expr {floor(($width - $margin) / $site_width) * $site_width}]
set core_top [expr {floor(($height - $margin) / $row_height) * $row_height}]
set core_notch_x [expr {floor(($notch_x - $margin) / $site_width) * $site_width}]
set core_notch_y [expr {floor(($notch_y - $margin) / $row_height) * $row_height}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) \
  - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]

set box_area [expr {$width * $height}]
set die_area [expr {$box_area - ($width - $notch_x) * ($height - $notch_y)}]
set die_polygon [lmap value [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] {
  format %.4f $value
}]
set core_polygon [lmap value [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
  $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top] {
  format %.4f $value
}]

puts [format "Outline: box %.3f x %.3f um (%.2f um2), notch %.3f x %.3f um at the north-east corner" \
  $width $height $box_area [expr {$width - $notch_x}] [expr {$height - $notch_y}]]
puts [format "Outline: die %.1f um2, L-shaped core %.1f um2" $die_area $core_area]
puts [format "Outline: cell area %.1f um2, utilization %.2f %% of the core" $cell_area \
  [expr {100.0 * $cell_area / $core_area}]]
puts "Outline: die polygon {$die_polygon}"
puts "Outline: core polygon {$core_polygon}"

if {$cell_area > $core_area} {
  error [format "the netlist's %.1f um2 of cells do not fit the %.1f um2 core" $cell_area $core_area]
}

# The flow's floorplan step makes the rows from these two polygons.
set ::env(DIE_AREA) $die_polygon
set ::env(CORE_AREA) $core_polygon
