# Pins by name, placed around the notch in the order of the data flow, the tower rows split
# between the notch's two edges in whole lanes

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Die outline
# The inner corner of the notch is the one vertex of the die polygon that is not on its
# bounding box, and the centroid comes from the polygon by the shoelace formula.
set box [$block getDieArea]
set die_left [expr {double([$box xMin]) / $dbu}]
set die_bottom [expr {double([$box yMin]) / $dbu}]
set die_right [expr {double([$box xMax]) / $dbu}]
set die_top [expr {double([$box yMax]) / $dbu}]

set points [lmap point [[$block getDieAreaPolygon] getPoints] {
  lmap value $point { expr {double($value) / $dbu} }
}]
set corner {}
foreach point $points {
  lassign $point x y
  if {$x > $die_left && $x < $die_right && $y > $die_bottom && $y < $die_top} {
    set corner $point
  }
}
if {$corner eq {}} {
  utl::error FLW 801 "Pins: the die has no notch."
}
lassign $corner corner_x corner_y

set area 0.0
set moment_x 0.0
set moment_y 0.0
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $point x0 y0
  lassign $next x1 y1
  set cross [expr {$x0 * $y1 - $x1 * $y0}]
  set area [expr {$area + $cross / 2.0}]
  set moment_x [expr {$moment_x + ($x0 + $x1) * $cross / 6.0}]
  set moment_y [expr {$moment_y + ($y0 + $y1) * $cross / 6.0}]
}
set centroid_x [expr {$moment_x / $area}]
puts [format "Pins: inner corner at (%.3f, %.3f), centroid at x = %.3f" $corner_x $corner_y $centroid_x]

# Pins on one straight stretch of an edge
# The ports are spread evenly from the first point to the second, in the order given, on
# the router's layer for that edge. Each pin reaches from the edge into the die, towards
# the side named; on the notch's edges that points away from the notch. Each pin is centred
# on the nearest free track of its layer, so the router can reach it and its shape stays on
# the manufacturing grid. Pins on the notch's edges stand back from it by the inset: the
# router takes the notch for an obstruction, and a pin that touches it counts as a short.
proc place_pins_along {ports x0 y0 x1 y1 inward {inset 0.0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  if {$x0 == $x1} {
    set layer [$tech findLayer $::env(PIN_HORIZONTAL_LAYER)]
    set tracks [[$block findTrackGrid $layer] getGridY]
  } else {
    set layer [$tech findLayer $::env(PIN_VERTICAL_LAYER)]
    set tracks [[$block findTrackGrid $layer] getGridX]
  }
  set width [expr {double([$layer getWidth]) / $dbu}]
  set depth [expr {max(2 * ceil(0.5 * [$layer getArea] / [$layer getWidth]) / $dbu, $width)}]
  lassign [dict get {east {1 0} west {-1 0} north {0 1} south {0 -1}} $inward] step_x step_y
  if {$step_x != 0} {
    set size [list $depth $width]
  } else {
    set size [list $width $depth]
  }
  set reach [expr {$inset + $depth / 2.0}]

  set count [llength $ports]
  set index 0
  foreach port $ports {
    set share [expr {($index + 0.5) / $count}]
    set x [expr {$x0 + $share * ($x1 - $x0) + $step_x * $reach}]
    set y [expr {$y0 + $share * ($y1 - $y0) + $step_y * $reach}]
    if {$x0 == $x1} {
      set y [nearest_free_track $tracks $y $dbu]
    } else {
      set x [nearest_free_track $tracks $x $dbu]
    }
    place_pin -pin_name $port -layer [$layer getName] -location [list $x $y] -pin_size $size
    incr index
  }
}

# Track nearest to a place along an edge that no earlier pin holds
proc nearest_free_track {tracks place dbu} {
  upvar #0 taken_tracks taken_tracks
  set target [expr {round($place * $dbu)}]
  set best {}
  foreach track $tracks {
    if {[info exists taken_tracks($track)]} continue
    if {$best eq {} || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  set taken_tracks($best) 1
  return [expr {double($best) / $dbu}]
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set edge_clearance 1.0
set corner_stretch 2.0
array unset ::taken_tracks

# Inset from the notch: two pitches of the edge's pin layer
proc notch_inset {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  expr {2.0 * [$layer getPitch] / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set west_inset [notch_inset $::env(PIN_HORIZONTAL_LAYER)]
set south_inset [notch_inset $::env(PIN_VERTICAL_LAYER)]

# Tower stream
# Bits run in order from the north end of the notch's west edge down to the inner corner,
# and on along its south edge to the east edge. The first NOTCH_WEST_ROWS of the 24 rows enter
# on the west edge, the others on the south edge, and the control pins take the stretch at the
# corner.
set tower_bits [llength [get_ports {tower_data[*]}]]
set west_bits [expr {$tower_bits * $::env(NOTCH_WEST_ROWS) / 24}]
place_pins_along [bus_bits tower_data 0 [expr {$west_bits - 1}]] \
  $corner_x [expr {$die_top - $edge_clearance}] $corner_x [expr {$corner_y + $corner_stretch}] west $west_inset
place_pins_along {tower_valid tower_start} \
  $corner_x [expr {$corner_y + $corner_stretch}] $corner_x $corner_y west $west_inset
place_pins_along {tower_config tower_ready} \
  $corner_x $corner_y [expr {$corner_x + $corner_stretch}] $corner_y south $south_inset
place_pins_along [bus_bits tower_data $west_bits [expr {$tower_bits - 1}]] \
  [expr {$corner_x + $corner_stretch}] $corner_y [expr {$die_right - $edge_clearance}] $corner_y south $south_inset
puts "Pins: tower bits 0 to [expr {$west_bits - 1}] on the notch's west edge, $west_bits to [expr {$tower_bits - 1}] on its south edge"

# Result stream, on the east edge below the notch
set result_ports [concat {result_stall result_valid result_readback} \
  [bus_bits result_data 0 [expr {[llength [get_ports {result_data[*]}]] - 1}]]]
place_pins_along $result_ports \
  $die_right [expr {$corner_y - $edge_clearance}] $die_right [expr {$die_bottom + $edge_clearance}] west

# Clock and reset, on the south edge under the centroid
place_pins_along {scan_en clk rst_n} \
  [expr {$centroid_x - 1.5}] $die_bottom [expr {$centroid_x + 1.5}] $die_bottom north

# Scan chains
# Inputs enter on the west edge, outputs leave on the south edge on either side of the clock.
set chains [llength [get_ports {scan_in[*]}]]
set half_chains [expr {$chains / 2}]
place_pins_along [bus_bits scan_in 0 [expr {$chains - 1}]] \
  $die_left [expr {$die_bottom + $edge_clearance}] $die_left [expr {$die_top - $edge_clearance}] east
place_pins_along [bus_bits scan_out 0 [expr {$half_chains - 1}]] \
  [expr {$die_left + $edge_clearance}] $die_bottom [expr {$centroid_x - 4.0}] $die_bottom north
place_pins_along [bus_bits scan_out $half_chains [expr {$chains - 1}]] \
  [expr {$centroid_x + 4.0}] $die_bottom [expr {$die_right - $edge_clearance}] $die_bottom north

# Every port must have its place now.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 802 "Pins: ports without a place: $unplaced"
}
