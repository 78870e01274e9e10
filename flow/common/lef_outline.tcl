# L outline for the LEF abstract, and the notch cleared of obstructions
# Usage: tclsh lef_outline.tcl ABSTRACT.lef LAYOUT.def OUT.lef

lassign $argv abstract_file def_file out_file

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# Die polygon
# The header of the DEF holds it, so reading stops there.
set channel [open $def_file]
set dbu 0
set points {}
while {[gets $channel line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu
  if {[regexp {^\s*DIEAREA\s+(.*);} $line -> text]} {
    set points [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $text]
    break
  }
}
close $channel
if {$dbu == 0 || [llength $points] == 0} {
  error "no UNITS or DIEAREA in $def_file"
}
set points [lmap point $points { regexp -all -inline -- {-?\d+} $point }]
if {[llength $points] != 6} {
  error "the die in $def_file has [llength $points] vertices, not the six of an L"
}

# LEF coordinates count from the die's lower-left corner, in microns with the DEF's precision.
set digits [expr {int(ceil(log10($dbu)))}]
proc microns {value} {
  global dbu digits
  set text [format "%.${digits}f" [expr {double($value) / $dbu}]]
  if {[string first . $text] >= 0} {
    set text [string trimright [string trimright $text 0] .]
  }
  return $text
}
set xs [lmap point $points { lindex $point 0 }]
set ys [lmap point $points { lindex $point 1 }]
set left [tcl::mathfunc::min {*}$xs]
set bottom [tcl::mathfunc::min {*}$ys]
set right [tcl::mathfunc::max {*}$xs]
set top [tcl::mathfunc::max {*}$ys]
set outline [lmap point $points {
  lassign $point x y
  list [microns [expr {$x - $left}]] [microns [expr {$y - $bottom}]]
}]

# Notch
# Its inner corner is the one vertex off the bounding box, and its outer corner the one
# corner of the box that is not a vertex.
set inner {}
foreach point $points {
  lassign $point x y
  if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
    set inner $point
  }
}
set outer {}
foreach corner [list [list $left $bottom] [list $right $bottom] [list $right $top] [list $left $top]] {
  if {$corner ni $points} {
    set outer $corner
  }
}
if {$inner eq {} || $outer eq {}} {
  error "the die in $def_file is not an L: $points"
}
lassign $inner inner_x inner_y
lassign $outer outer_x outer_y
set notch [list \
  [microns [expr {min($inner_x, $outer_x) - $left}]] [microns [expr {min($inner_y, $outer_y) - $bottom}]] \
  [microns [expr {max($inner_x, $outer_x) - $left}]] [microns [expr {max($inner_y, $outer_y) - $bottom}]]]
set size [list [microns [expr {$right - $left}]] [microns [expr {$top - $bottom}]]]

# A shape and the notch share area, not only an edge
proc in_notch {x1 y1 x2 y2} {
  lassign $::notch notch_x1 notch_y1 notch_x2 notch_y2
  expr {$x1 < $notch_x2 && $x2 > $notch_x1 && $y1 < $notch_y2 && $y2 > $notch_y1}
}

# The rectangle less the notch, as up to four rectangles. Coordinates stay the strings of the
# abstract or of the notch, so nothing is rounded.
proc clip_to_outline {x1 y1 x2 y2} {
  lassign $::notch notch_x1 notch_y1 notch_x2 notch_y2
  set pieces {}
  if {$x1 < $notch_x1} {
    lappend pieces [list $x1 $y1 $notch_x1 $y2]
  }
  if {$x2 > $notch_x2} {
    lappend pieces [list $notch_x2 $y1 $x2 $y2]
  }
  set middle_x1 [expr {$x1 < $notch_x1 ? $notch_x1 : $x1}]
  set middle_x2 [expr {$x2 > $notch_x2 ? $notch_x2 : $x2}]
  if {$y1 < $notch_y1} {
    lappend pieces [list $middle_x1 $y1 $middle_x2 $notch_y1]
  }
  if {$y2 > $notch_y2} {
    lappend pieces [list $middle_x1 $notch_y2 $middle_x2 $y2]
  }
  return $pieces
}

# Abstract
set lines [split [string trimright [read_file $abstract_file] "\n"] "\n"]
set macro_start [lsearch -regexp $lines {^\s*MACRO\s}]
set macro_end [lsearch -regexp $lines {^\s*END\s+LIBRARY\s*$}]
if {$macro_start < 0 || $macro_end < 0} {
  error "no MACRO or END LIBRARY in $abstract_file"
}
set size_line [lsearch -inline -regexp $lines {^\s*SIZE\s}]
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $size_line -> width height] \
    || $width != [lindex $size 0] || $height != [lindex $size 1]} {
  error "the SIZE in $abstract_file differs from the die box $size"
}

# Pins must keep clear of the notch: none can be dropped.
set pin {}
set in_obstruction 0
set obstruction_start -1
set obstruction_end -1
set index 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne {} && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin {}
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    set obstruction_start $index
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set obstruction_end $index
  }
  if {$pin ne {} && [regexp {^\s*(RECT|POLYGON)\s+(.*);} $line -> kind text]} {
    set values [regexp -all -inline {\S+} $text]
    if {[lindex $values 0] eq "MASK"} {
      set values [lrange $values 2 end]
    }
    set pin_xs [lmap {x y} $values { set x }]
    set pin_ys [lmap {x y} $values { set y }]
    if {[in_notch [tcl::mathfunc::min {*}$pin_xs] [tcl::mathfunc::min {*}$pin_ys] \
          [tcl::mathfunc::max {*}$pin_xs] [tcl::mathfunc::max {*}$pin_ys]]} {
      error "pin $pin has a shape in the notch: [string trim $line]"
    }
  }
  incr index
}

# Obstructions
# Every layer's rectangles are clipped to the L. The abstract writer blocks the notch on
# every layer, and merges its neighbours' shapes into that block. An OVERLAP layer of the
# abstract gives way to the outline.
set kept 0
set clipped 0
set removed 0
set obstruction {}
if {$obstruction_start >= 0} {
  set layer {}
  set layer_shapes {}
  foreach line [lrange $lines [expr {$obstruction_start + 1}] [expr {$obstruction_end - 1}]] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      if {$layer_shapes ne {}} {
        lappend obstruction $layer {*}$layer_shapes
      }
      set layer "    [string trim $line]"
      set layer_shapes {}
    } elseif {$name eq "OVERLAP"} {
      continue
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
      if {![in_notch $x1 $y1 $x2 $y2]} {
        lappend layer_shapes $line
        incr kept
        continue
      }
      set pieces [clip_to_outline $x1 $y1 $x2 $y2]
      if {[llength $pieces] == 0} {
        incr removed
      } else {
        incr clipped
      }
      foreach piece $pieces {
        lappend layer_shapes "      RECT [join $piece { }] ;"
      }
    } elseif {[string trim $line] ne ""} {
      error "obstruction that is not a plain rectangle: [string trim $line]"
    }
  }
  if {$layer_shapes ne {}} {
    lappend obstruction $layer {*}$layer_shapes
  }
}

# OpenROAD drops the rest of an OBS after a layer that its technology LEF lacks, and the
# ASAP7 technology LEF has its OVERLAP layer commented out, so the outline goes last.
lappend obstruction "    LAYER OVERLAP ;" "      POLYGON [join [concat {*}$outline] { }] ;"

# Output
if {$obstruction_start >= 0} {
  set head [lrange $lines 0 [expr {$obstruction_start - 1}]]
  set tail [lrange $lines [expr {$obstruction_end + 1}] end]
} else {
  set macro_close [lindex [lsearch -all -regexp $lines "^\\s*END\\s+[lindex [lindex $lines $macro_start] 1]\\s*$"] end]
  set head [lrange $lines 0 [expr {$macro_close - 1}]]
  set tail [lrange $lines $macro_close end]
}
set note [list \
  "# The L outline is an OVERLAP obstruction beside the bounding box of SIZE. A placer sees" \
  "# it only where the technology LEF defines a layer of TYPE OVERLAP."]
set out [open $out_file w]
puts $out [join [concat [lrange $head 0 0] $note [lrange $head 1 end] {{  OBS}} $obstruction {{  END}} $tail] "\n"]
close $out

puts [format "LEF outline: die %s, notch %s, obstruction rectangles %d kept, %d clipped, %d removed" \
  [join [concat {*}$outline] { }] [join $notch { }] $kept $clipped $removed]
