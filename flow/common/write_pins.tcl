# Pin order of the final layout as place_pin commands, read back onto the same layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

proc microns {value} {
  global dbu
  set text [format %.4f [expr {double($value) / $dbu}]]
  string trimright [string trimright $text 0] .
}

# Die edges
# The outline runs clockwise from its south-west corner. An edge is named by the side that it
# faces, and an edge off the bounding box by the side of the notch that it bounds: the edge
# that faces east inside the box is the notch's west edge.
set points [[$block getDieAreaPolygon] getPoints]
set area 0
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  set area [expr {$area + [lindex $point 0] * [lindex $next 1] - [lindex $next 0] * [lindex $point 1]}]
}
if {$area > 0} {
  set points [lreverse $points]
}
set start 0
for {set index 1} {$index < [llength $points]} {incr index} {
  if {[tcl::mathop::+ {*}[lindex $points $index]] < [tcl::mathop::+ {*}[lindex $points $start]]} {
    set start $index
  }
}
set points [concat [lrange $points $start end] [lrange $points 0 [expr {$start - 1}]]]

set box [$block getDieArea]
set edges {}
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $point x0 y0
  lassign $next x1 y1
  set facing [dict get {0,1 west 1,0 north 0,-1 east -1,0 south} \
    "[expr {($x1 > $x0) - ($x1 < $x0)}],[expr {($y1 > $y0) - ($y1 < $y0)}]"]
  set on_box [expr {($x0 == $x1 && ($x0 == [$box xMin] || $x0 == [$box xMax])) \
    || ($y0 == $y1 && ($y0 == [$box yMin] || $y0 == [$box yMax]))}]
  if {$on_box} {
    set name $facing
  } else {
    set name notch_[dict get {west east east west north south south north} $facing]
  }
  lappend edges [list $name $x0 $y0 $x1 $y1]
}

# Signal pins by edge
# Each pin goes to the nearest edge, and its place along the edge is the distance of its
# centre from the edge's start.
set placed [dict create]
set shapes [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_boxes {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend pin_boxes $pin_box
    }
  }
  if {[llength $pin_boxes] != 1} {
    error "port [$bterm getName] has [llength $pin_boxes] pin shapes, not one"
  }
  set pin_box [lindex $pin_boxes 0]
  set layer [[$pin_box getTechLayer] getName]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set nearest {}
  foreach edge $edges {
    lassign $edge name x0 y0 x1 y1
    set along_x [expr {max(min($x, max($x0, $x1)), min($x0, $x1))}]
    set along_y [expr {max(min($y, max($y0, $y1)), min($y0, $y1))}]
    set distance [expr {hypot($x - $along_x, $y - $along_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $name [expr {abs($along_x - $x0) + abs($along_y - $y0)}]]
    }
  }
  lassign $nearest distance edge place
  dict lappend placed $edge [list $place [$bterm getName] $layer $x $y \
    [expr {[$pin_box xMax] - [$pin_box xMin]}] [expr {[$pin_box yMax] - [$pin_box yMin]}]]
  dict set shapes [$bterm getName] [list $layer [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
}

# Output
set out [open $::env(PINS_OUT) w]
puts $out "# Pin order of $design, from its final DEF, written by flow/common/write_pins.tcl"
puts $out "# Edges run clockwise round the die from its south-west corner, and the pins of an edge are"
puts $out "# numbered in that direction. Locations are pin centres and sizes are pin shapes, in microns."
puts $out "# Supply pins are the grid's straps and are not listed."
puts $out "#"
puts $out [format "# %-12s %-22s %-22s %s" edge from to pins]
foreach edge $edges {
  lassign $edge name x0 y0 x1 y1
  set count [expr {[dict exists $placed $name] ? [llength [dict get $placed $name]] : 0}]
  puts $out [format "# %-12s %-22s %-22s %d" $name "([microns $x0], [microns $y0])" "([microns $x1], [microns $y1])" $count]
}
foreach edge $edges {
  lassign $edge name x0 y0 x1 y1
  if {![dict exists $placed $name]} {
    continue
  }
  puts $out "\n# $name edge, from ([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1])"
  set order 0
  foreach pin [lsort -real -index 0 [dict get $placed $name]] {
    lassign $pin place port layer x y width height
    incr order
    puts $out [format "place_pin -pin_name {%s} -layer %s -location {%s %s} -pin_size {%s %s} ;# %s %d" \
      $port $layer [microns $x] [microns $y] [microns $width] [microns $height] $name $order]
  }
}
close $out

# Read-back
# The pins are taken off and placed again from the file, and each must come back to its shape
# in the DEF.
foreach bterm [$block getBTerms] {
  if {[dict exists $shapes [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
source $::env(PINS_OUT)
set moved {}
dict for {port shape} $shapes {
  set bterm [$block findBTerm $port]
  set read_back {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend read_back [list [[$pin_box getTechLayer] getName] \
        [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    }
  }
  if {$read_back ne [list $shape]} {
    lappend moved "$port: {$shape} read back as {$read_back}"
  }
}
if {[llength $moved] > 0} {
  error "[llength $moved] pins do not read back to their place: [join [lrange $moved 0 4] {; }]"
}
puts "Pins: [dict size $shapes] signal pins on [dict size $placed] edges written and read back in place"
