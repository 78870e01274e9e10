# Scan chain stitch by clock-gate group and location, sourced after global placement

# Position along a Hilbert curve of 2^order cells a side
proc scan_hilbert_index { order x y } {
  set side [expr { 1 << $order }]
  set index 0
  for { set s [expr { $side >> 1 }] } { $s > 0 } { set s [expr { $s >> 1 }] } {
    set rx [expr { ($x & $s) > 0 }]
    set ry [expr { ($y & $s) > 0 }]
    set index [expr { $index + $s * $s * ((3 * $rx) ^ $ry) }]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr { $side - 1 - $x }]
        set y [expr { $side - 1 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc scan_distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc scan_center { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Pin cost of a chain on a segment, and whether the segment runs backwards
proc scan_pin_cost { pins segment } {
  lassign $pins in out
  lassign $segment first last
  set forward [expr { [scan_distance $in $first] + [scan_distance $last $out] }]
  set backward [expr { [scan_distance $in $last] + [scan_distance $first $out] }]
  if { $backward < $forward } {
    return [list $backward 1]
  }
  return [list $forward 0]
}

# Windowed 2-opt on a chain whose ends are fixed at its pins
#
# Each point carries its clock-gate group as a third field. A link between two groups costs
# the penalty on top of its length, so no move adds one when the penalty exceeds what any
# move can save in wire.
proc scan_link_cost { a b penalty } {
  expr { [scan_distance $a $b] + ([lindex $a 2] ne [lindex $b 2]) * $penalty }
}

proc scan_untangle { points groups pins members window penalty } {
  set path [list [lindex $pins 0]]
  foreach inst $members {
    lappend path [list {*}[dict get $points $inst] [dict get $groups $inst]]
  }
  lappend path [lindex $pins 1]
  set last [expr { [llength $path] - 2 }]
  set improved 1
  while { $improved } {
    set improved 0
    for { set i 0 } { $i < $last } { incr i } {
      set a [lindex $path $i]
      set b [lindex $path [expr { $i + 1 }]]
      set ab [scan_link_cost $a $b $penalty]
      set end [expr { min($last, $i + $window) }]
      for { set j [expr { $i + 2 }] } { $j <= $end } { incr j } {
        set c [lindex $path $j]
        set d [lindex $path [expr { $j + 1 }]]
        if { [scan_link_cost $a $c $penalty] + [scan_link_cost $b $d $penalty] \
               < $ab + [scan_link_cost $c $d $penalty] } {
          set path [lreplace $path [expr { $i + 1 }] $j {*}[lreverse [lrange $path [expr { $i + 1 }] $j]]]
          set members [lreplace $members $i [expr { $j - 1 }] \
                         {*}[lreverse [lrange $members $i [expr { $j - 1 }]]]]
          set b [lindex $path [expr { $i + 1 }]]
          set ab [scan_link_cost $a $b $penalty]
          set improved 1
        }
      }
    }
  }
  return $members
}

# Port buffer, placed inside the core next to its pin
proc scan_place_buffer { block master name pin core } {
  set buffer [odb::dbInst_create $block $master $name]
  lassign $pin x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_is_buffer { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr { $cell ne "" && [get_property $cell is_buffer] }
}

proc scan_output_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_inst_iterm { inst direction } {
  foreach iterm [$inst getITerms] {
    if { [$iterm is${direction}Signal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# Remove the tie cells and buffers that drove a scan output
proc scan_remove_dead { net } {
  while { $net ne "NULL" && [scan_load_count $net] == 0 } {
    set driver [scan_output_iterm $net]
    if { $driver eq "NULL" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] > 1 || ([llength $inputs] == 1 && ![scan_is_buffer $inst]) } {
      return
    }
    odb::dbNet_destroy $net
    set net [expr { $inputs eq {} ? "NULL" : [[lindex $inputs 0] getNet] }]
    odb::dbInst_destroy $inst
  }
}

# Segments of balanced length, the longer ones first, or of the lengths given
proc scan_segments { ordered count { lengths {} } } {
  set base [expr { [llength $ordered] / $count }]
  set extra [expr { [llength $ordered] % $count }]
  set segments {}
  set start 0
  for { set segment 0 } { $segment < $count } { incr segment } {
    set length [expr { $base + ($segment < $extra) }]
    if { [llength $lengths] } {
      set length [lindex $lengths $segment]
    }
    lappend segments [lrange $ordered $start [expr { $start + $length - 1 }]]
    incr start $length
  }
  return $segments
}

proc scan_segment_ends { segments points } {
  set ends {}
  foreach segment $segments {
    lappend ends [list [dict get $points [lindex $segment 0]] [dict get $points [lindex $segment end]]]
  }
  return $ends
}

# Cell or port that drives a clock net through buffers
proc scan_clock_source { net } {
  while { $net ne "NULL" } {
    set driver [scan_output_iterm $net]
    if { $driver eq "NULL" } {
      set ports [$net getBTerms]
      return [expr { [llength $ports] > 0 ? [[lindex $ports 0] getName] : [$net getName] }]
    }
    set inst [$driver getInst]
    if { ![scan_is_buffer $inst] } {
      return [$inst getName]
    }
    set net [[scan_inst_iterm $inst Input] getNet]
  }
  return ""
}

set block [ord::get_db_block]
set db [ord::get_db]
set property [odb::dbStringProperty_find $block scan_cells]
if { $property eq "NULL" } {
  utl::error FLW 911 "Scan stitch: no scan cells recorded; the scan swap must run first."
}
set scan_cells [dict create]
foreach entry [$property getValue] {
  dict set scan_cells [lindex $entry 0] [lrange $entry 1 end]
}

# Scan flops
set flops {}
set unscanned [dict create]
set sequential [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $scan_cells $master] } {
    lappend flops $inst
    continue
  }
  if { ![dict exists $sequential $master] } {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set sequential $master [expr { $cell ne "" && [get_property $cell is_sequential] \
                                         && ![get_property $cell is_clock_gate] }]
  }
  if { [dict get $sequential $master] } {
    dict incr unscanned $master
  }
}
if { [dict size $unscanned] > 0 } {
  utl::error FLW 912 "Scan stitch: sequential cells outside the chains: $unscanned"
}

# Chain ports
set chain_count 0
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    set chain_count [expr { max($chain_count, $index + 1) }]
  }
}
if { $chain_count == 0 || [llength $flops] < $chain_count } {
  utl::error FLW 913 "Scan stitch: $chain_count scan_in ports for [llength $flops] flops."
}
set die [$block getDieArea]
set die_center [scan_center $die]
set core [$block getCoreArea]
set pins {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set ends {}
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      utl::error FLW 914 "Scan stitch: no port $name."
    }
    set box [$bterm getBBox]
    lappend ends [expr { [$bterm getFirstPinPlacementStatus] eq "NONE" ? $die_center \
                           : [scan_center $box] }]
  }
  lappend pins $ends
}

# Order along a Hilbert curve
#
# The curve is mirrored so that it starts in the emptiest quarter of the die.
# On an L-shaped die that is the notch, and the curve then crosses no gap.
set width [$die dx]
set height [$die dy]
set quarters {0 0 0 0}
set points [dict create]
foreach inst $flops {
  lassign [scan_center [$inst getBBox]] x y
  dict set points $inst [list $x $y]
  set quarter [expr { 2 * (2 * ($x - [$die xMin]) >= $width) + (2 * ($y - [$die yMin]) >= $height) }]
  lset quarters $quarter [expr { [lindex $quarters $quarter] + 1 }]
}
set emptiest [lsearch -exact $quarters [tcl::mathfunc::min {*}$quarters]]
set mirror_x [expr { $emptiest >> 1 }]
set mirror_y [expr { $emptiest & 1 }]
set order 16
set scale [expr { (1 << $order) - 1 }]
set keyed {}
foreach inst $flops {
  lassign [dict get $points $inst] x y
  set u [expr { int(double($x - [$die xMin]) / $width * $scale) }]
  set v [expr { int(double($y - [$die yMin]) / $height * $scale) }]
  if { $mirror_x } {
    set u [expr { $scale - $u }]
  }
  if { $mirror_y } {
    set v [expr { $scale - $v }]
  }
  lappend keyed [list [scan_hilbert_index $order $u $v] $inst]
}
set ordered {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend ordered [lindex $item 1]
}

# Balanced segments
set segments [scan_segments $ordered $chain_count]

# Chains to segments
#
# Two chains swap their segments while that shortens the wires to their pins.
set segment_ends [scan_segment_ends $segments $points]
set assigned {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend assigned $chain
}
set improved 1
while { $improved } {
  set improved 0
  for { set a 0 } { $a < $chain_count } { incr a } {
    for { set b [expr { $a + 1 }] } { $b < $chain_count } { incr b } {
      set sa [lindex $assigned $a]
      set sb [lindex $assigned $b]
      set now [expr { [lindex [scan_pin_cost [lindex $pins $a] [lindex $segment_ends $sa]] 0] \
                        + [lindex [scan_pin_cost [lindex $pins $b] [lindex $segment_ends $sb]] 0] }]
      set swapped [expr { [lindex [scan_pin_cost [lindex $pins $a] [lindex $segment_ends $sb]] 0] \
                            + [lindex [scan_pin_cost [lindex $pins $b] [lindex $segment_ends $sa]] 0] }]
      if { $swapped < $now } {
        lset assigned $a $sb
        lset assigned $b $sa
        set improved 1
      }
    }
  }
}

# Chain lengths
#
# The chip's test program knows each chain by its index and length, so a level that lists
# them in SCAN_CHAIN_LENGTHS keeps them: each segment is cut again to the length of the chain
# that took it, which moves a cut by a register or two.
set segment_lengths {}
if { [info exists ::env(SCAN_CHAIN_LENGTHS)] } {
  set chain_lengths $::env(SCAN_CHAIN_LENGTHS)
  if { [llength $chain_lengths] != $chain_count } {
    utl::error FLW 917 "Scan stitch: SCAN_CHAIN_LENGTHS lists [llength $chain_lengths] chains, not $chain_count."
  }
  if { [tcl::mathop::+ {*}$chain_lengths] != [llength $ordered] } {
    utl::error FLW 918 "Scan stitch: SCAN_CHAIN_LENGTHS adds up to [tcl::mathop::+ {*}$chain_lengths], not [llength $ordered] flops."
  }
  set segment_lengths [lrepeat $chain_count 0]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    lset segment_lengths [lindex $assigned $chain] [lindex $chain_lengths $chain]
  }
  set segments [scan_segments $ordered $chain_count $segment_lengths]
  set segment_ends [scan_segment_ends $segments $points]
}

# Clock-gate groups
#
# The group of a register is the clock gate that drives its clock pin, through the buffers
# that placement may have put on the net, and the registers on the ungated clock form one
# group of their own. A scan link between two groups is timed across the skew between their
# branches of the tree, which hold repair pays for with buffers.
set clock_pins [dict create]
set net_groups [dict create]
set groups [dict create]
foreach inst $flops {
  set master [[$inst getMaster] getName]
  if { ![dict exists $clock_pins $master] } {
    set clock_pin ""
    foreach pin [get_lib_pins -quiet */$master/*] {
      if { [get_property $pin is_register_clock] } {
        set clock_pin [get_property $pin name]
      }
    }
    if { $clock_pin eq "" } {
      utl::error FLW 915 "Scan stitch: no clock pin on $master."
    }
    dict set clock_pins $master $clock_pin
  }
  set net [[$inst findITerm [dict get $clock_pins $master]] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 916 "Scan stitch: no clock on [$inst getName]."
  }
  if { ![dict exists $net_groups [$net getName]] } {
    dict set net_groups [$net getName] [scan_clock_source $net]
  }
  dict set groups $inst [dict get $net_groups [$net getName]]
}

# Groups along the curve
#
# Each group takes the place on the curve of its middle register, and its registers keep
# their order on the curve. The segments are cut again from that order, with the lengths and
# chains as before, so only the groups at the cuts are split between two chains. A kit whose
# scan registers hold their scan input across the skew between branches keeps the chains by
# location alone (SCAN_GROUP_BY_GATE = 0), which needs less wire.
set group_by_gate [expr { [info exists ::env(SCAN_GROUP_BY_GATE)] && $::env(SCAN_GROUP_BY_GATE) }]
if { $group_by_gate } {
  set group_members [dict create]
  set group_ranks [dict create]
  set rank 0
  foreach inst $ordered {
    set group [dict get $groups $inst]
    dict lappend group_members $group $inst
    dict lappend group_ranks $group $rank
    incr rank
  }
  set keyed {}
  dict for {group ranks} $group_ranks {
    lappend keyed [list [lindex $ranks [expr { [llength $ranks] / 2 }]] $group]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[dict get $group_members [lindex $item 1]]
  }
  set segments [scan_segments $ordered $chain_count $segment_lengths]
  set segment_ends [scan_segment_ends $segments $points]
  puts "Scan stitch: [dict size $group_members] clock-gate groups"
}

# Stitch
set buffer_master NULL
foreach cell [get_lib_cells */*] {
  if { [get_property $cell is_buffer] && ![get_property $cell dont_use] } {
    set master [$db findMaster [get_property $cell name]]
    if { $master ne "NULL" && ($buffer_master eq "NULL" || [$master getWidth] < [$buffer_master getWidth]) } {
      set buffer_master $master
    }
  }
}
foreach mterm [$buffer_master getMTerms] {
  switch -- [$mterm getIoType] {
    INPUT { set buffer_input [$mterm getName] }
    OUTPUT { set buffer_output [$mterm getName] }
  }
}
set chains_file $::env(RESULTS_DIR)/scan_chains.txt
if { [info exists ::env(SCAN_CHAINS_FILE)] } {
  set chains_file $::env(SCAN_CHAINS_FILE)
}
file mkdir [file dirname $chains_file]
set report [open $chains_file w]
puts $report "# Scan chains of [$block getName], written by scan_stitch.tcl after global placement"
puts $report "# chain INDEX SCAN_IN SCAN_OUT LENGTH INVERSIONS"
puts $report "# flop INDEX POSITION INSTANCE CELL SCAN_IN_PIN SCAN_OUT_PIN INVERTING"
puts $report "# Positions count from scan_in. Instances are named as in the netlist, without escapes."
set penalty [expr { $group_by_gate ? 2 * ($width + $height) : 0 }]
set total_wire 0
set pin_wire 0
set group_links 0
set dead_nets {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [scan_pin_cost [lindex $pins $chain] [lindex $segment_ends [lindex $assigned $chain]]] \
    cost backwards
  set members [lindex $segments [lindex $assigned $chain]]
  if { $backwards } {
    set members [lreverse $members]
  }
  set members [scan_untangle $points $groups [lindex $pins $chain] $members 60 $penalty]

  # scan input, through its port buffer if there is one
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  set buffered 0
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || ![scan_is_buffer [[lindex $loads 0] getInst]] } {
      break
    }
    set output [scan_inst_iterm [[lindex $loads 0] getInst] Output]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "[[$output getInst] getName]_scan"]
    }
    set net [$output getNet]
    set buffered 1
  }
  if { !$buffered } {
    set buffer [scan_place_buffer $block $buffer_master "scan_in_buffer_$chain" \
                  [lindex [lindex $pins $chain] 0] $core]
    [$buffer findITerm $buffer_input] connect $net
    set net [odb::dbNet_create $block "scan_in_$chain"]
    [$buffer findITerm $buffer_output] connect $net
  }

  set lines {}
  set inversions 0
  set previous [lindex [lindex $pins $chain] 0]
  set position 0
  set chain_links 0
  set previous_group ""
  foreach inst $members {
    set group [dict get $groups $inst]
    if { $position > 0 && $group ne $previous_group } {
      incr chain_links
    }
    set previous_group $group
    lassign [dict get $scan_cells [[$inst getMaster] getName]] enable scan_in scan_out inverting
    set scan_in_iterm [$inst findITerm $scan_in]
    if { [$scan_in_iterm getNet] ne "NULL" } {
      $scan_in_iterm disconnect
    }
    $scan_in_iterm connect $net
    set scan_out_iterm [$inst findITerm $scan_out]
    set net [$scan_out_iterm getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan_$scan_out"]
      $scan_out_iterm connect $net
    }
    set point [dict get $points $inst]
    set step [scan_distance $previous $point]
    set total_wire [expr { $total_wire + $step }]
    if { $position == 0 } {
      set pin_wire [expr { $pin_wire + $step }]
    }
    set previous $point
    incr inversions $inverting
    set name [string map {\\ {}} [$inst getName]]
    lappend lines "flop $chain $position $name [[$inst getMaster] getName] $scan_in $scan_out $inverting"
    incr position
  }
  set step [scan_distance $previous [lindex [lindex $pins $chain] 1]]
  set total_wire [expr { $total_wire + $step }]
  set pin_wire [expr { $pin_wire + $step }]

  # scan output, through a buffer at the port
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$out_port getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_port connect $port_net
  }
  set driver [scan_output_iterm $port_net]
  if { $driver ne "NULL" && [scan_is_buffer [$driver getInst]] } {
    set input [scan_inst_iterm [$driver getInst] Input]
    lappend dead_nets [[$input getNet] getName]
    $input disconnect
    $input connect $net
  } else {
    lappend dead_nets [$port_net getName]
    $out_port disconnect
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $out_port connect $port_net
    set buffer [scan_place_buffer $block $buffer_master "scan_out_buffer_$chain" \
                  [lindex [lindex $pins $chain] 1] $core]
    [$buffer findITerm $buffer_input] connect $net
    [$buffer findITerm $buffer_output] connect $port_net
  }

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members] $inversions"
  puts $report [join $lines "\n"]
  puts "Scan chain $chain: [llength $members] flops, $inversions inverting, $chain_links links between groups"
  incr group_links $chain_links
}
close $report

foreach name [lsort -unique $dead_nets] {
  scan_remove_dead [$block findNet $name]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Scan stitch: %d chains, %d flops, about %.0f um of chain wire, %.0f um of it to the pins" \
        $chain_count [llength $flops] [expr { $total_wire / double($dbu) }] [expr { $pin_wire / double($dbu) }]]
puts "Scan stitch: $group_links links between clock-gate groups"
