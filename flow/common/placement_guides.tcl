# Placement regions along the data flow around the notch

# The lanes lie in row order along the notch, input control, the freeze and the column sums at
# the inner corner, and the result register at the east end of the south-east quarter. The
# table and the projection settle in the south-west quarter by their nets alone; regions for
# them cost wire in trials and moved nothing. The regions go again after global placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core outline and the inner corner of its notch
# The database keeps the core as the rows' bounding box, so the corner comes from the rows:
# those above the die's notch end at its x, and those that pass under it end at its y.
set box [$block getCoreArea]
set core_left [expr {double([$box xMin]) / $dbu}]
set core_bottom [expr {double([$box yMin]) / $dbu}]
set core_right [expr {double([$box xMax]) / $dbu}]
set core_top [expr {double([$box yMax]) / $dbu}]

set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set corner_x $core_left
set corner_y $core_bottom
set row_area 0.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_height [expr {double([$row_box dy]) / $dbu}]
  if {[$row_box yMin] >= $notch_y} {
    set corner_x [expr {max($corner_x, double([$row_box xMax]) / $dbu)}]
  }
  if {[$row_box xMax] > $notch_x} {
    set corner_y [expr {max($corner_y, double([$row_box yMax]) / $dbu)}]
  }
  set row_area [expr {$row_area + double([$row_box dx]) * [$row_box dy] / ($dbu * $dbu)}]
}
puts [format "Guides: inner corner of the core at (%.3f, %.3f)" $corner_x $corner_y]

# The notch has no rows, but global placement spreads cells over the bounding box, so a
# blockage keeps them out of it.
create_blockage -region [list [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc cell_area {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

# Regions are filled to the core's mean density, so the cells left outside them find the
# same room in the rest of the core.
set guide_density [expr {[cell_area [$block getInsts]] / $row_area}]
puts [format "Guides: regions at the mean density of %.1f %%" [expr {100.0 * $guide_density}]]

# Cells by module path
# Names keep the netlist's escapes in the database (g_lane\[0\].u_window_lane._12_).
set owner [dict create]
proc claim {group pattern} {
  upvar owner owner
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $owner $inst] && [regexp $pattern [plain_name $inst]]} {
      dict set owner $inst $group
    }
  }
}

# A cell that no module path places joins the group that most of its neighbours on small
# nets belong to. Three rounds reach logic up to three gates away from a claimed cell.
proc claim_by_nets {pattern rounds} {
  upvar owner owner
  for {set round 0} {$round < $rounds} {incr round} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $owner $inst] || ![regexp $pattern [plain_name $inst]]} continue
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $owner $neighbour]} {
            dict incr votes [dict get $owner $neighbour]
          }
        }
      }
      if {[dict size $votes] > 0} {
        lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    foreach {inst group} $found {
      dict set owner $inst $group
    }
  }
}

proc group_cells {group} {
  upvar owner owner
  set cells {}
  dict for {inst name} $owner {
    if {$name eq $group} {
      lappend cells $inst
    }
  }
  return $cells
}

# A region of one or more boxes in microns, holding the cells of a group
proc guide_region {name boxes} {
  upvar owner owner
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set cells [group_cells $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Guides: %-10s %5d cells, %7.1f um2 in %7.1f um2" $name [llength $cells] \
    [cell_area $cells] $area]
}

# Groups
# A lane, its column history, its header banks and its slice of the input register form
# one group; the history's vertical sums follow by their nets.
set lane_indexes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\[(\d+)\]\.} [plain_name $inst] -> index]} {
    dict set lane_indexes $index 1
  }
}
set lanes [dict size $lane_indexes]
for {set lane 0} {$lane < $lanes} {incr lane} {
  claim lane_$lane [format {^(g_lane|u_column_history\.g_lane|u_event_header\.g_lane|u_stream_input\.g_slice)\[%d\]\.} $lane]
}
claim_by_nets {^u_column_history\.} 3
claim corner {^(u_stream_input|u_freeze_control|u_column_reduce)\.}
claim result {^u_result_output\.}

# Lanes
# Each lane's band lies along the tower pins of its rows, lanes 0 to 3 on the notch's west
# edge and lanes 4 to 7 on its south edge, and reaches as deep into the core as its cells need.
# A channel of a few rows stays free between the pins and the bands for the port buffers,
# which join no group.
set pin_channel [expr {4 * $row_height}]
set band_depth 0.0
set tower_bits [llength [get_ports {tower_data[*]}]]
set lane_bits [expr {$tower_bits / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set xs {}
  set ys {}
  for {set bit [expr {$lane * $lane_bits}]} {$bit < ($lane + 1) * $lane_bits} {incr bit} {
    set pin [[$block findBTerm "tower_data\[$bit\]"] getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set half_pitch [expr {0.5 / ($lane_bits - 1)}]
  set needed [expr {[cell_area [group_cells lane_$lane]] / $guide_density}]

  if {$x_max - $x_min < $y_max - $y_min} {
    set bottom [expr {max($corner_y, $y_min - ($y_max - $y_min) * $half_pitch)}]
    set top [expr {min($core_top, $y_max + ($y_max - $y_min) * $half_pitch)}]
    set inner [expr {$corner_x - $pin_channel}]
    set depth [expr {min($needed / ($top - $bottom), $inner - $core_left)}]
    set band [list [expr {$inner - $depth}] $bottom $inner $top]
  } else {
    set left [expr {max($corner_x, $x_min - ($x_max - $x_min) * $half_pitch)}]
    set right [expr {min($core_right, $x_max + ($x_max - $x_min) * $half_pitch)}]
    set inner [expr {$corner_y - $pin_channel}]
    set depth [expr {min($needed / ($right - $left), $inner - $core_bottom)}]
    set band [list $left [expr {$inner - $depth}] $right $inner]
  }
  set band_depth [expr {max($band_depth, $pin_channel + $depth)}]
  guide_region lane_$lane [list $band]
}

# Inner corner
set side [expr {sqrt([cell_area [group_cells corner]] / $guide_density)}]
guide_region corner [list [list [expr {$corner_x - $side}] [expr {$corner_y - $side}] $corner_x $corner_y]]

# East end of the south-east quarter, under the bands
set height [expr {$corner_y - $band_depth - $core_bottom}]
if {$height < 4 * $row_height} {
  utl::error FLW 803 "Guides: the lane bands leave no room for the result register."
}
set width [expr {[cell_area [group_cells result]] / $guide_density / $height}]
guide_region result [list [list [expr {$core_right - $width}] $core_bottom $core_right \
  [expr {$core_bottom + $height}]]]

# Clock gate nets
# Placement pulls each register toward its data, so the registers of one clock gate spread
# over their whole unit and the gate's own tree spans them all. Where the level sets
# CLOCK_GATE_NET_WEIGHT, that weight on each gate's output net draws its registers together.
if {[info exists ::env(CLOCK_GATE_NET_WEIGHT)]} {
  set gate_masters [dict create]
  set gate_nets 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $gate_masters $master]} {
      set cell [lindex [get_lib_cells -quiet */$master] 0]
      dict set gate_masters $master [expr {$cell ne "" && [get_property $cell is_clock_gate]}]
    }
    if {![dict get $gate_masters $master]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setWeight $::env(CLOCK_GATE_NET_WEIGHT)
        incr gate_nets
      }
    }
  }
  puts "Guides: weight $::env(CLOCK_GATE_NET_WEIGHT) on the nets of $gate_nets clock gates"
}
