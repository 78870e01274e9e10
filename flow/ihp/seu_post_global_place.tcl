# After global placement: the table fixed in its slices, the product's steps, then the copies
# of every voted register moved apart and locked

# Table slices
# The places come from the guides before global placement, in the same session.
if {![namespace exists table_slices]} {
  utl::error FLW 870 "Table slices: no places, so PRE_GLOBAL_PLACE_TCL was not seu_placement.tcl."
}
dict for {inst place} $table_slices::places {
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
puts "Table slices: [dict size $table_slices::places] cells fixed in their slices"

# The product's steps after global placement (flow/common/post_global_place.tcl), but for its
# incremental pass, which buffers and sizes again. With the table just moved into its slices,
# away from the buffers that global placement had put beside it, that pass built chains of
# sg13g2_buf_1 repeaters on the nets into the table (the scan enable tree went from 16 to 45
# levels), so here the pass leaves the netlist alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -density [place_density_with_lb_addon]

source $::env(FLOW_SCRIPTS)/common/scan_stitch.tcl
global_connect

source $::env(FLOW_SCRIPTS)/common/spare_cells.tcl

set separation $::env(SEU_SEPARATION_UM)

# A register that repair sizes up later grows 0.48 um to the right, which moves its centre by
# 0.24 um, so the locked places keep 0.5 um more than the separation.
set keep_apart [expr {$separation + 0.5}]

# Copies and their gates
# Global placement draws the three copies of a bit together, since they share their data and
# their vote. One strike must not reach two copies of a bit, two gates of one register, or a
# gate and a bit of another copy, so each of those pairs is pushed apart here.
set copy_bits [dict create]
set copy_gates [dict create]
set copy_members [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.+\.g_(?:\w+_)?replica)\[(\d+)\]\.(?:g_gated\.)?u_gate\.u_cell$} $name -> group copy]} {
    dict lappend copy_gates $group [list $copy $inst]
  } elseif {[regexp {^(.+\.g_(?:\w+_)?replica)\[(\d+)\]\.bits(\[\d+\])?(\$\S*)?$} $name -> group copy bit]} {
    dict lappend copy_bits "$group$bit" [list $copy $inst]
    dict lappend copy_members $group $copy $inst
  }
}
if {[dict size $copy_bits] == 0} {
  utl::error FLW 871 "Separation: the netlist has no voted copies."
}

set bit_pairs {}
dict for {key members} $copy_bits {
  foreach first $members {
    foreach second $members {
      if {[lindex $first 0] < [lindex $second 0]} {
        lappend bit_pairs [list [lindex $first 1] [lindex $second 1]]
      }
    }
  }
}
set gate_pairs {}
dict for {group gates} $copy_gates {
  foreach first $gates {
    lassign $first copy gate
    foreach second $gates {
      if {$copy < [lindex $second 0]} {
        lappend gate_pairs [list $gate [lindex $second 1]]
      }
    }
    foreach {other bit} [dict get $copy_members $group] {
      if {$other != $copy} {
        lappend gate_pairs [list $gate $bit]
      }
    }
  }
}
set pairs [concat $bit_pairs $gate_pairs]
set bits [lsort -unique [concat {*}$bit_pairs]]
set cells [lsort -unique [concat {*}$pairs]]
set partners [dict create]
foreach pair $pairs {
  lassign $pair a b
  dict lappend partners $a $b
  dict lappend partners $b $a
}
puts "Separation: [dict size $copy_bits] voted bits, [dict size $copy_gates] gated registers, [llength $pairs] pairs"

# Core outline
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set notch_x $core_right
set notch_y $core_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] < [$core xMax]} {
    set notch_x [expr {min($notch_x, double([$box xMax]) / $dbu)}]
    set notch_y [expr {min($notch_y, double([$box yMin]) / $dbu)}]
  }
}

namespace eval separation {
  variable outline
  variable rows
  variable row_height
  variable taken

  proc centre_of {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }

  # A centre kept inside the L-shaped core
  proc inside_core {x y} {
    variable outline
    lassign $outline left bottom right top notch_x notch_y
    set x [expr {min(max($x, $left + 10.0), $right - 10.0)}]
    set y [expr {min(max($y, $bottom + 2.0), $top - 2.0)}]
    if {$x > $notch_x - 10.0 && $y > $notch_y - 2.0} {
      if {$x - $notch_x + 10.0 < $y - $notch_y + 2.0} {
        set x [expr {$notch_x - 10.0}]
      } else {
        set y [expr {$notch_y - 2.0}]
      }
    }
    list $x $y
  }

  # Push the pairs that are closer than the target apart along the line between them, half each,
  # or all of it on the one that is not locked. Coincident cells part in a direction that their
  # names fix, so every run moves them alike.
  proc push_apart {positions pairs target rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
      set pushed 0
      foreach pair $pairs {
        lassign $pair a b
        set share_a [expr {[$a getPlacementStatus] eq "LOCKED" ? 0.0 : 1.0}]
        set share_b [expr {[$b getPlacementStatus] eq "LOCKED" ? 0.0 : 1.0}]
        if {$share_a + $share_b == 0.0} continue
        lassign [dict get $positions $a] xa ya
        lassign [dict get $positions $b] xb yb
        set gap [expr {hypot($xb - $xa, $yb - $ya)}]
        if {$gap >= $target} continue
        if {$gap < 0.01} {
          set angle [expr {[string length [$b getName]] % 6 * 1.0472}]
          set ux [expr {cos($angle)}]
          set uy [expr {sin($angle)}]
        } else {
          set ux [expr {($xb - $xa) / $gap}]
          set uy [expr {($yb - $ya) / $gap}]
        }
        set step [expr {($target - $gap) / ($share_a + $share_b)}]
        set step_a [expr {$step * $share_a}]
        set step_b [expr {$step * $share_b}]
        dict set positions $a [inside_core [expr {$xa - $ux * $step_a}] [expr {$ya - $uy * $step_a}]]
        dict set positions $b [inside_core [expr {$xb + $ux * $step_b}] [expr {$yb + $uy * $step_b}]]
        incr pushed
      }
      if {$pushed == 0} break
    }
    return $positions
  }

  # Sites
  # The moved cells are locked on free sites, so the detailed placement legalizes the rest
  # around them and moves none of them back. Fixed cells (the table slices, the spares) and
  # cells already locked take their sites first.
  proc take_fixed_sites {} {
    variable rows
    variable row_height
    variable taken
    set taken [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
      set box [$inst getBBox]
      set index [expr {int(([$box yMin] - [lindex $rows 0 1]) / $row_height)}]
      if {$index < 0 || $index >= [llength $rows]} continue
      lassign [lindex $rows $index] origin y spacing
      set first [expr {int(floor(double([$box xMin] - $origin) / $spacing))}]
      set last [expr {int(ceil(double([$box xMax] - $origin) / $spacing))}]
      dict lappend taken $index [list $first $last]
    }
  }

  # Nearest free run of sites for a cell whose centre should be at (x, y) um, within a window of
  # rows, and at the separation or more from each of its partners that already stand locked
  proc free_place {inst x y partners separation window} {
    variable rows
    variable row_height
    variable taken
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set fixed {}
    foreach partner $partners {
      if {[$partner getPlacementStatus] in {FIRM LOCKED}} {
        lappend fixed [centre_of $partner]
      }
    }
    set best {}
    set centre_row [expr {int(($y * $dbu - [lindex $rows 0 1]) / $row_height)}]
    for {set index [expr {$centre_row - $window}]} {$index <= $centre_row + $window} {incr index} {
      if {$index < 0 || $index >= [llength $rows]} continue
      lassign [lindex $rows $index] origin row_y spacing count orient
      set sites [expr {int(ceil(double($width) / $spacing))}]
      set wanted [expr {round(($x * $dbu - $width / 2.0 - $origin) / $spacing)}]
      set busy [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
      set centre_y [expr {($row_y + $height / 2.0) / $dbu}]
      set candidates [list $wanted]
      foreach interval $busy {
        lappend candidates [lindex $interval 1] [expr {[lindex $interval 0] - $sites}]
      }
      foreach point $fixed {
        lassign $point partner_x partner_y
        set dy [expr {abs($centre_y - $partner_y)}]
        if {$dy >= $separation} continue
        set reach [expr {sqrt($separation * $separation - $dy * $dy)}]
        foreach side {-1 1} {
          set edge [expr {($partner_x + $side * $reach) * $dbu - $width / 2.0 - $origin}]
          lappend candidates [expr {$side > 0 ? int(ceil($edge / $spacing)) : int(floor($edge / $spacing))}]
        }
      }
      foreach start $candidates {
        if {$start < 0 || $start + $sites > $count} continue
        set free 1
        foreach interval $busy {
          if {$start < [lindex $interval 1] && $start + $sites > [lindex $interval 0]} {
            set free 0
            break
          }
        }
        set centre_x [expr {($origin + $start * $spacing + $width / 2.0) / $dbu}]
        foreach point $fixed {
          if {hypot($centre_x - [lindex $point 0], $centre_y - [lindex $point 1]) < $separation} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set cost [expr {abs($start - $wanted) * $spacing + abs($index - $centre_row) * $row_height}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $index $start $sites]
        }
      }
    }
    if {$best eq {}} {
      utl::error FLW 872 "Separation: no free site near ($x, $y) for [$inst getName]."
    }
    lassign $best cost index start sites
    lassign [lindex $rows $index] origin row_y spacing count orient
    $inst setOrient $orient
    $inst setLocation [expr {$origin + $start * $spacing}] $row_y
    $inst setPlacementStatus LOCKED
    dict lappend taken $index [list $start [expr {$start + $sites}]]
  }
}

set separation::outline [list $core_left $core_bottom $core_right $core_top $notch_x $notch_y]
set separation::rows {}
foreach row [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [$block getRows]] {
  set box [$row getBBox]
  lappend separation::rows [list [$box xMin] [$box yMin] [$row getSpacing] [$row getSiteCount] [$row getOrient]]
}
set separation::row_height [[[lindex [$block getRows] 0] getBBox] dy]
separation::take_fixed_sites

# Copies of each bit
# The three copies of a bit are pushed apart and locked on free sites, each at the separation
# from those of its partners that stand locked already. A pair that the snap still leaves too
# close is pushed again, further, from where it stands.
set positions [dict create]
foreach inst $cells {
  dict set positions $inst [separation::centre_of $inst]
}
set start $positions
set target [expr {$separation + $::env(SEU_SEPARATION_MARGIN_UM)}]
for {set attempt 0} {$attempt < 4} {incr attempt} {
  set positions [separation::push_apart $positions $bit_pairs $target 200]
  foreach inst $bits {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      separation::free_place $inst {*}[dict get $positions $inst] [dict get $partners $inst] $keep_apart 12
    }
  }
  set close {}
  foreach pair $bit_pairs {
    lassign [separation::centre_of [lindex $pair 0]] xa ya
    lassign [separation::centre_of [lindex $pair 1]] xb yb
    if {hypot($xb - $xa, $yb - $ya) < $separation} {
      lappend close $pair
    }
  }
  if {[llength $close] == 0} break
  set target [expr {$target + 2.0}]
  foreach inst [lsort -unique [concat {*}$close]] {
    $inst setPlacementStatus PLACED
    dict set positions $inst [separation::centre_of $inst]
  }
  separation::take_fixed_sites
}

# Gates
# A gate goes to the free site nearest to the middle of its own copy's bits that lies at the
# separation from every bit of the other copies and from the other gates. The bits of the three
# copies interleave, so that is often just outside the register's cells, up to 40 rows away.
dict for {group gates} $copy_gates {
  foreach item $gates {
    lassign $item copy gate
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach {owner bit} [dict get $copy_members $group] {
      if {$owner == $copy} {
        lassign [separation::centre_of $bit] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    separation::free_place $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
      [dict get $partners $gate] $keep_apart 40
  }
}

set close {}
foreach pair $pairs {
  lassign [separation::centre_of [lindex $pair 0]] xa ya
  lassign [separation::centre_of [lindex $pair 1]] xb yb
  if {hypot($xb - $xa, $yb - $ya) < $separation} {
    lappend close $pair
  }
}

set moved 0
set largest 0.0
set farthest {}
set nearest Inf
foreach inst $cells {
  lassign [dict get $start $inst] x0 y0
  lassign [separation::centre_of $inst] x1 y1
  set shift [expr {hypot($x1 - $x0, $y1 - $y0)}]
  if {$shift > 0.5} {
    incr moved
  }
  if {$shift > $largest} {
    set largest $shift
    set farthest [string map {\\ {}} [$inst getName]]
  }
}
foreach pair $pairs {
  lassign [separation::centre_of [lindex $pair 0]] xa ya
  lassign [separation::centre_of [lindex $pair 1]] xb yb
  set nearest [expr {min($nearest, hypot($xb - $xa, $yb - $ya))}]
}
puts [format "Separation: %d of %d cells moved, the farthest by %.1f um (%s), all locked" \
  $moved [llength $cells] $largest $farthest]
puts [format "Separation: nearest pair %.2f um, %d pairs under %.1f um" $nearest [llength $close] $separation]
if {[llength $close] > 0} {
  utl::warn FLW 873 "Separation: [llength $close] pairs stay closer than $separation um."
}

# The logic around the moved copies follows them, with every copy and the table held in place.
# This pass too leaves the netlist alone, because each pass that buffers adds its buffers in
# front of those of the last.
global_placement -incremental -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -density [place_density_with_lb_addon]

# Repair
# The passes after the first global placement leave the netlist alone, and the moved copies and
# the table's registers now stand where its buffers did not expect them, so the nets are
# repaired here on the final places, and setup with them.
estimate_parasitics -placement
repair_design
repair_timing -setup
