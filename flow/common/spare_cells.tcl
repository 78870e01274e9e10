# Spare-cell clusters, inserted after global placement and the scan stitch

proc spare_master { db name } {
  set master [$db findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 930 "Spare cells: no library cell $name."
  }
  return $master
}

proc spare_lib_flag { master_name property } {
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  expr { $cell ne "" && [get_property $cell $property] }
}

proc spare_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc spare_centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

proc spare_unit { name } {
  set name [string map {\\ {}} $name]
  foreach { unit pattern } {
    lanes {^g_lane\[\d+\]\.u_window_lane\.}
    column_history {^u_column_history\.}
    reduction {^u_column_reduce\.}
    accumulators {^u_projection\.((total|hard_total|soft_total|total_last|total_valid)[\[$]|u_total_gate\.)}
    projection {^u_projection\.}
    configuration {^(u_config_store|u_event_header)\.}
  } {
    if { [regexp $pattern $name] } {
      return $unit
    }
  }
  return input_output
}

# Centres of count clusters over a list of points, by k-means
#
# The start is fixed: the points sorted by x, then y, are cut into count runs of equal size,
# and each run's mean is a first centre. Lloyd iterations then run until no point changes
# its cluster.
proc spare_kmeans { points count } {
  set sorted [lsort -real -index 0 [lsort -real -index 1 $points]]
  set centres {}
  for { set k 0 } { $k < $count } { incr k } {
    set run [lrange $sorted [expr { $k * [llength $sorted] / $count }] \
               [expr { ($k + 1) * [llength $sorted] / $count - 1 }]]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $run {
      set sum_x [expr { $sum_x + [lindex $point 0] }]
      set sum_y [expr { $sum_y + [lindex $point 1] }]
    }
    lappend centres [list [expr { $sum_x / [llength $run] }] [expr { $sum_y / [llength $run] }]]
  }

  set members {}
  for { set round 0 } { $round < 200 } { incr round } {
    set assignment {}
    foreach point $points {
      lassign $point x y
      set best Inf
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr { ($x - $cx) ** 2 + ($y - $cy) ** 2 }]
        if { $distance < $best } {
          set best $distance
          set choice $index
        }
        incr index
      }
      lappend assignment $choice
    }
    if { $assignment eq $members } {
      break
    }
    set members $assignment
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points choice $members {
      lassign [lindex $sums $choice] sx sy n
      lset sums $choice [list [expr { $sx + [lindex $point 0] }] [expr { $sy + [lindex $point 1] }] [incr n]]
    }
    set index 0
    foreach sum $sums {
      lassign $sum sx sy n
      if { $n > 0 } {
        lset centres $index [list [expr { $sx / $n }] [expr { $sy / $n }]]
      }
      incr index
    }
  }
  return $centres
}

# Logic cell farthest from its nearest centre: distance, cell index, centre index
proc spare_farthest { points centres } {
  set farthest -1.0
  set index 0
  foreach point $points {
    lassign $point x y
    set nearest Inf
    set k 0
    foreach centre $centres {
      set distance [expr { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) }]
      if { $distance < $nearest } {
        set nearest $distance
        set choice $k
      }
      incr k
    }
    if { $nearest > $farthest } {
      set farthest $nearest
      set result [list $nearest $index $choice]
    }
    incr index
  }
  return $result
}

# Site ranges that a box takes in each row, added to the taken ranges
proc spare_take { taken rows box } {
  set index 0
  foreach row $rows {
    lassign $row x y site_width site_height site_count
    if { [$box yMin] < $y + $site_height && [$box yMax] > $y
         && [$box xMin] < $x + $site_count * $site_width && [$box xMax] > $x } {
      set first [expr { max(0, ([$box xMin] - $x) / $site_width) }]
      set last [expr { min($site_count, ([$box xMax] - $x + $site_width - 1) / $site_width) }]
      dict lappend taken $index [list $first $last]
      dict set taken $index [lsort -integer -index 0 [dict get $taken $index]]
    }
    incr index
  }
  return $taken
}

# Free row position nearest a centre for a cell of the given width: row, first site, distance
proc spare_find_site { taken rows width cx cy } {
  set order {}
  set index 0
  foreach row $rows {
    lassign $row x y site_width site_height
    lappend order [list $index [expr { abs($y + $site_height / 2.0 - $cy) }]]
    incr index
  }
  set best {}
  set best_distance Inf
  foreach item [lsort -real -index 1 $order] {
    lassign $item index dy
    if { $dy >= $best_distance } {
      break
    }
    lassign [lindex $rows $index] x y site_width site_height site_count
    set need [expr { ($width + $site_width - 1) / $site_width }]
    set gaps {}
    set start 0
    foreach range [expr { [dict exists $taken $index] ? [dict get $taken $index] : {} }] {
      lassign $range first last
      if { $first > $start } {
        lappend gaps [list $start $first]
      }
      set start [expr { max($start, $last) }]
    }
    lappend gaps [list $start $site_count]
    foreach gap $gaps {
      lassign $gap first last
      if { $last - $first < $need } {
        continue
      }
      set site [expr { round(($cx - $width / 2.0 - $x) / $site_width) }]
      set site [expr { min(max($site, $first), $last - $need) }]
      set dx [expr { $x + $site * $site_width + $width / 2.0 - $cx }]
      set distance [expr { hypot($dx, $dy) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list $index $site $need]
      }
    }
  }
  return $best
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set digits [expr { int(round(log10($dbu))) }]

# Logic cells
set kinds [dict create]
set registers {}
set combinational {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $kinds $master_name] } {
    set kind physical
    foreach mterm [[$inst getMaster] getMTerms] {
      if { [$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND} } {
        set kind [expr { [spare_lib_flag $master_name is_sequential] ? "register" : "logic" }]
      }
    }
    dict set kinds $master_name $kind
  }
  switch [dict get $kinds $master_name] {
    register { lappend registers $inst }
    logic { lappend combinational $inst }
  }
}

# Units
# Registers and clock gates go by name. A combinational cell takes the unit of the register
# that it reaches first going forward, which one search backwards from every register input
# finds. A cell that feeds no register takes its driver's unit.
set unit_of [dict create]
foreach inst $registers {
  dict set unit_of $inst [spare_unit [$inst getName]]
}
set queue $registers
set visited [dict create]
for { set index 0 } { $index < [llength $queue] } { incr index } {
  set inst [lindex $queue $index]
  set unit [dict get $unit_of $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [dict exists $visited $net] } {
      continue
    }
    dict set visited $net 1
    set driver [spare_driver $net]
    if { $driver eq "NULL" || [dict exists $unit_of [$driver getInst]] } {
      continue
    }
    dict set unit_of [$driver getInst] $unit
    lappend queue [$driver getInst]
  }
}

set pending {}
foreach inst $combinational {
  if { ![dict exists $unit_of $inst] } {
    lappend pending $inst
  }
}
set changed 1
while { $changed } {
  set changed 0
  set rest {}
  foreach inst $pending {
    set unit ""
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set driver [spare_driver [$iterm getNet]]
      if { $driver ne "NULL" && [dict exists $unit_of [$driver getInst]] } {
        set unit [dict get $unit_of [$driver getInst]]
        break
      }
    }
    if { $unit eq "" } {
      lappend rest $inst
    } else {
      dict set unit_of $inst $unit
      set changed 1
    }
  }
  set pending $rest
}
foreach inst $pending {
  dict set unit_of $inst input_output
}

set units {lanes column_history reduction projection accumulators configuration input_output}
set unit_points [dict create]
foreach unit $units {
  dict set unit_points $unit {}
}
set logic_points {}
set logic_area 0.0
dict for { inst unit } $unit_of {
  set point [spare_centre [$inst getBBox]]
  dict lappend unit_points $unit $point
  lappend logic_points [list {*}$point [$inst getName]]
  set master [$inst getMaster]
  set logic_area [expr { $logic_area + double([$master getWidth]) * [$master getHeight] }]
}

# Clusters per unit
# In proportion to the unit's logic cells by largest remainder, and at least one each
set cluster_count $::env(SPARE_CLUSTERS)
set total [dict size $unit_of]
set unit_clusters [dict create]
set remainders {}
set given 0
foreach unit $units {
  set cells [llength [dict get $unit_points $unit]]
  if { $cells == 0 } {
    utl::error FLW 931 "Spare cells: no logic cell belongs to the unit $unit."
  }
  set quota [expr { double($cluster_count) * $cells / $total }]
  dict set unit_clusters $unit [expr { max(1, int($quota)) }]
  incr given [dict get $unit_clusters $unit]
  lappend remainders [list $unit [expr { $quota - int($quota) }]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if { $given >= $cluster_count } {
    break
  }
  dict incr unit_clusters [lindex $item 0]
  incr given
}
if { $given != $cluster_count } {
  utl::error FLW 932 "Spare cells: $cluster_count clusters are too few for [llength $units] units."
}

# Cluster centres
set clusters {}
foreach unit $units {
  set centres [spare_kmeans [dict get $unit_points $unit] [dict get $unit_clusters $unit]]
  foreach centre [lsort -real -index 1 [lsort -real -index 0 $centres]] {
    lappend clusters [list $unit {*}$centre]
  }
}

# Distance bound
# k-means leaves the sparse edges of the die farthest from a centre. While a logic cell lies
# beyond the bound, the centre nearest to it, of whichever unit, moves straight towards it
# until the cell is at 97% of the bound. Repair and legalisation move cells after this step,
# so a level may aim SPARE_PLAN_MARGIN_UM inside the bound; where the moves run out first, the
# bound itself must still hold.
set limit [expr { $::env(SPARE_MAX_DISTANCE_UM) * $dbu }]
set plan_margin [expr { [info exists ::env(SPARE_PLAN_MARGIN_UM)] ? $::env(SPARE_PLAN_MARGIN_UM) : 0 }]
set bound [expr { $limit - $plan_margin * $dbu }]
set moves 0
set moved 0.0
while { 1 } {
  lassign [spare_farthest $logic_points [lmap cluster $clusters { lrange $cluster 1 2 }]] farthest cell k
  if { $farthest <= $bound || $moves >= $cluster_count } {
    break
  }
  lassign [lindex $clusters $k] unit cx cy
  lassign [lindex $logic_points $cell] x y
  set step [expr { ($farthest - 0.97 * $bound) / $farthest }]
  lset clusters $k [list $unit [expr { $cx + ($x - $cx) * $step }] [expr { $cy + ($y - $cy) * $step }]]
  incr moves
  set moved [expr { $moved + $farthest - 0.97 * $bound }]
}
set farthest_cell [string map {\\ {}} [lindex $logic_points $cell 2]]
if { $farthest > $limit } {
  utl::error FLW 935 [format "Spare cells: %s lies %.1f um from every cluster centre, beyond %s um." \
                        $farthest_cell [expr { $farthest / $dbu }] $::env(SPARE_MAX_DISTANCE_UM)]
}

# Low-duty clock gates, each at its registers' centroid
set gates {}
foreach inst $registers {
  set name [string map {\\ {}} [$inst getName]]
  set master_name [[$inst getMaster] getName]
  if { ![spare_lib_flag $master_name is_clock_gate] } {
    continue
  }
  set listed 0
  foreach pattern $::env(SPARE_CLOCK_GATES) {
    if { [string match $pattern $name] } {
      set listed 1
    }
  }
  set output [$inst getFirstOutput]
  if { !$listed || $output eq "NULL" || [$output getNet] eq "NULL" } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [spare_centre [[$iterm getInst] getBBox]] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr sinks
    }
  }
  if { $sinks > 0 } {
    lappend gates [list $inst [$output getNet] [expr { $sum_x / $sinks }] [expr { $sum_y / $sinks }]]
  }
}
if { [llength $gates] == 0 } {
  utl::error FLW 933 "Spare cells: no clock gate matches SPARE_CLOCK_GATES."
}

# Cluster contents
# Tie cells are counted for the cluster's inputs plus a reserve of free pins, at most
# SPARE_TIE_FANOUT loads each.
set mix {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] function master_name
  lappend mix [list $function [spare_master $db $master_name]]
}
set high_pins [expr { [info exists ::env(SPARE_TIE_HIGH_PINS)] ? $::env(SPARE_TIE_HIGH_PINS) : {} }]
set fanout $::env(SPARE_TIE_FANOUT)
set reserve $::env(SPARE_TIE_RESERVE)
set loads [dict create tielo 0 tiehi 0]
foreach item $mix {
  set master [lindex $item 1]
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [lindex [get_lib_pins -quiet */[$master getName]/[$mterm getName]] 0]
    if { $pin ne "" && [get_property $pin is_clock] } {
      continue
    }
    dict incr loads [expr { "[$master getName]/[$mterm getName]" in $high_pins ? "tiehi" : "tielo" }]
  }
}
set tie_pins [dict create]
foreach { function setting } {tielo SPARE_TIE_LOW tiehi SPARE_TIE_HIGH} {
  lassign $::env($setting) master_name pin
  dict set tie_pins $function $pin
  set count [expr { ([dict get $loads $function] + $reserve + $fanout - 1) / $fanout }]
  for { set k 0 } { $k < $count } { incr k } {
    lappend mix [list $function [spare_master $db $master_name]]
  }
}

# Taken sites: fixed cells such as taps, and hard blockages
set rows {}
foreach row [$block getRows] {
  lappend rows [list {*}[$row getOrigin] [$row getSpacing] [[$row getSite] getHeight] [$row getSiteCount] \
                  [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
    set taken [spare_take $taken $rows [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set taken [spare_take $taken $rows [$blockage getBBox]]
  }
}

# Insertion
# Each cluster's cells are packed nearest its centre, the widest first, on free sites of the
# rows in the row's orientation. Every spare is LOCKED, so that legalization works around it.
set orients {R0 N R90 W R180 S R270 E MY FN MX FS MYR90 FE MXR90 FW}
set spares_file $::env(RESULTS_DIR)/spares.txt
if { [info exists ::env(SPARES_FILE)] } {
  set spares_file $::env(SPARES_FILE)
}
file mkdir [file dirname $spares_file]
set record [open $spares_file w]
puts $record "# Spare cells of [$block getName], generated by flow/common/spare_cells.tcl after global placement"
puts $record "# cluster NAME UNIT CENTRE_X_UM CENTRE_Y_UM CLOCK_GATE_INSTANCE"
puts $record "# spare CLUSTER INSTANCE MASTER FUNCTION X_UM Y_UM ORIENT"
puts $record "# Places are lower-left corners as in the DEF. Names are the netlist's, without escapes."
set spare_count 0
set spare_area 0.0
set tie_nets {}
set keep {}
set index 0
foreach cluster $clusters {
  lassign $cluster unit cx cy
  set name [format c%02d $index]

  # clock gate whose registers lie nearest the centre
  set best Inf
  foreach gate $gates {
    lassign $gate inst net gx gy
    set distance [expr { hypot($gx - $cx, $gy - $cy) }]
    if { $distance < $best } {
      set best $distance
      set clock_gate $inst
      set clock_net $net
    }
  }
  puts $record [format "cluster %s %s %.*f %.*f %s" $name $unit $digits [expr { $cx / $dbu }] \
                  $digits [expr { $cy / $dbu }] [string map {\\ {}} [$clock_gate getName]]]

  # cells
  set cells {}
  set numbers [dict create]
  foreach item $mix {
    lassign $item function master
    set number [expr { [dict exists $numbers $function] ? [dict get $numbers $function] : 0 }]
    dict set numbers $function [expr { $number + 1 }]
    set inst [odb::dbInst_create $block $master spare_${name}_${function}_$number]
    lappend cells [list $inst $function [$master getWidth]]
  }
  foreach cell [lsort -integer -decreasing -index 2 $cells] {
    lassign $cell inst function width
    set site [spare_find_site $taken $rows $width $cx $cy]
    if { $site eq {} } {
      utl::error FLW 934 "Spare cells: no free site for [$inst getName]."
    }
    lassign $site row first need
    lassign [lindex $rows $row] x y site_width site_height site_count orient
    $inst setOrient $orient
    $inst setLocation [expr { $x + $first * $site_width }] $y
    $inst setPlacementStatus LOCKED
    dict lappend taken $row [list $first [expr { $first + $need }]]
    dict set taken $row [lsort -integer -index 0 [dict get $taken $row]]
    incr spare_count
    set spare_area [expr { $spare_area + double($width) * [[$inst getMaster] getHeight] }]
  }
  foreach cell $cells {
    lassign $cell inst function
    lassign [$inst getLocation] x y
    puts $record [format "spare %s %s %s %s %.*f %.*f %s" $name [$inst getName] [[$inst getMaster] getName] \
                    $function $digits [expr { double($x) / $dbu }] $digits [expr { double($y) / $dbu }] \
                    [dict get $orients [$inst getOrient]]]
  }

  # clock pins on the gate's net, other inputs to the ties
  set tie_loads [dict create tielo {} tiehi {}]
  set tie_cells [dict create tielo {} tiehi {}]
  foreach cell $cells {
    lassign $cell inst function
    set master_name [[$inst getMaster] getName]
    if { $function in {tielo tiehi} } {
      dict lappend tie_cells $function $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      if { [get_property [lindex [get_lib_pins */$master_name/$pin_name] 0] is_clock] } {
        $iterm connect $clock_net
      } else {
        dict lappend tie_loads [expr { "$master_name/$pin_name" in $high_pins ? "tiehi" : "tielo" }] $iterm
      }
    }
    if { ![spare_lib_flag $master_name is_sequential] } {
      lappend keep $inst
    }
  }

  # ties, each taking an equal share of the loads in order along x
  # A tie net is named after its driver with _out added, because a Verilog module keeps
  # instance and net names in one name space.
  foreach function {tielo tiehi} {
    set ties [lsort -integer -index 1 [lmap inst [dict get $tie_cells $function] {
      list $inst [lindex [$inst getLocation] 0]
    }]]
    set pending [lsort -real -index 1 [lmap iterm [dict get $tie_loads $function] {
      list $iterm [lindex [spare_centre [[$iterm getInst] getBBox]] 0]
    }]]
    set count [llength $ties]
    set start 0
    for { set k 0 } { $k < $count } { incr k } {
      set tie [lindex $ties $k 0]
      set share [expr { [llength $pending] / $count + ($k < [llength $pending] % $count) }]
      set net [odb::dbNet_create $block [$tie getName]_out]
      [$tie findITerm [dict get $tie_pins $function]] connect $net
      foreach load [lrange $pending $start [expr { $start + $share - 1 }]] {
        [lindex $load 0] connect $net
      }
      incr start $share
      lappend tie_nets $net
      lappend keep $tie
    }
  }
  incr index
}
close $record

# Supplies first, since dont_touch refuses any later connection to the cell or net
global_connect
foreach inst $keep {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Summary
puts "Spare cells: [join [lmap unit $units { string cat $unit " " [dict get $unit_clusters $unit] }] {, }] clusters"
puts [format "Spare cells: %d clusters, %d cells, %.2f um2, %.2f%% of the placed logic area of %.1f um2" \
        $cluster_count $spare_count [expr { $spare_area / $dbu / $dbu }] \
        [expr { 100.0 * $spare_area / $logic_area }] [expr { $logic_area / $dbu / $dbu }]]
puts [format "Spare cells: farthest logic cell %s, %.1f um from a cluster centre (bound %s um, aim %.1f um)" \
        $farthest_cell [expr { $farthest / $dbu }] $::env(SPARE_MAX_DISTANCE_UM) [expr { $bound / $dbu }]]
puts [format "Spare cells: %d of the centres moved by %.1f um in all to meet the bound" $moves \
        [expr { $moved / $dbu }]]
puts "Spare cells: record in $spares_file"
