# Clock root: the clock gates in groups by location, a driver for each group and a trunk from
# the clock port, placed here so that the tree builder works only behind the gates

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_size $::env(CLOCK_ROOT_GROUP_SIZE)
set trunk_fanout $::env(CLOCK_ROOT_TRUNK_FANOUT)
set large_gate $::env(CLOCK_ROOT_LARGE_GATE)
set wide_gate [expr {$::env(CLOCK_ROOT_WIDE_GATE) * $dbu}]

# Cells and slew aim of the tree
set arguments $::env(CTS_ARGS)
set buffer_index [lsearch -exact $arguments -buf_list]
set slew_index [lsearch -exact $arguments -max_slew]
if {$buffer_index < 0 || $slew_index < 0} {
  utl::error FLW 950 "Clock root: CTS_ARGS names no -buf_list or no -max_slew."
}
set slew_aim [lindex $arguments [expr {$slew_index + 1}]]
set buffer_masters {}
foreach name [lindex $arguments [expr {$buffer_index + 1}]] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "Clock root: no library cell $name."
  }
  lappend buffer_masters $master
}

# The root cell of CTS_ARGS goes to the trunk, and the tree builder picks its own cells behind
# the gates. Left in, it made nearly every buffer behind the gates the root cell, for about
# 0.03 mW more clock power.
set trunk_master [lindex $buffer_masters end]
set root_index [lsearch -exact $arguments -root_buf]
if {$root_index >= 0} {
  set trunk_master [[ord::get_db] findMaster [lindex $arguments [expr {$root_index + 1}]]]
  if {$trunk_master eq "NULL"} {
    utl::error FLW 951 "Clock root: no library cell [lindex $arguments [expr {$root_index + 1}]]."
  }
  set arguments [lreplace $arguments $root_index [expr {$root_index + 1}]]
}

# Clock net
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  utl::error FLW 952 "Clock root: [llength $clocks] clocks, where the plan has one."
}
set clock_port [get_full_name [get_property [lindex $clocks 0] sources]]
set clock_net [[$block findBTerm $clock_port] getNet]

# Gates and registers on the clock net
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell ne "" && [get_property $cell is_clock_gate]} {
    lappend gates $iterm
  } elseif {$cell ne "" && [get_property $cell is_sequential]} {
    lappend registers $iterm
  } else {
    utl::error FLW 953 "Clock root: [$inst getName] on $clock_port is neither a clock gate nor a register."
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 954 "Clock root: no clock gate on $clock_port."
}

proc centre {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc span {points dbu} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  format "%.1f x %.1f um" [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc longer_side {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

proc pin_of {inst io} {
  foreach iterm [$inst getITerms] {
    if {($io eq "input" && [$iterm isInputSignal]) || ($io eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
}

proc move_to {inst centre} {
  set master [$inst getMaster]
  lassign $centre x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A buffer with its centre at the given point, driving the given pins. The names follow the
# tree builder's, clkbuf_ and clknet_, since a netlist may not give an instance and a net one
# name.
proc root_buffer {block master name centre iterms} {
  set inst [odb::dbInst_create $block $master clkbuf_$name]
  move_to $inst $centre
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [pin_of $inst output] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

# Worst slew at the slow corner on the loads of a cell's output
proc load_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [[[pin_of $inst output] getNet] getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Sinks are {x y iterm class}, split at the median along the longer side of their bounding box
# into two parts of as many groups as each side needs, until a part fills one group. Ties in
# the sort go by the other coordinate and the instance name, so the groups never depend on the
# order in which the database lists the pins.
proc bisect {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap sink $sinks {
    list [lindex $sink $axis] [lindex $sink [expr {1 - $axis}]] [[[lindex $sink 2] getInst] getName] $sink
  }]
  set sorted [lmap entry [lsort -real -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }]
  set first_count [expr {($count + 1) / 2}]
  set first_size [expr {([llength $sorted] * $first_count + $count - 1) / $count}]
  concat [bisect [lrange $sorted 0 [expr {$first_size - 1}]] $first_count] \
    [bisect [lrange $sorted $first_size end] [expr {$count - $first_count}]]
}

# Root from the sinks up, level by level
# The drivers of the class N sinks sit on level N, in groups of CLOCK_ROOT_GROUP_SIZE sinks.
# Each level above 0 also holds the trunk over the level below, CLOCK_ROOT_TRUNK_FANOUT loads a
# buffer, so the sinks of each class pass one buffer fewer than those of the class below. A
# buffer is placed at the centre of its loads' pins, and grouped on the next level by the mean
# of its loads' grouping points. The levels are {buffers groups trunk_flags}, from level 0 up.
proc build_root {block master clock_net sinks group_size trunk_fanout} {
  set top_class [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 3 }]]
  set levels {}
  set inputs {}
  for {set level 0} {1} {incr level} {
    set groups {}
    set trunk {}
    if {[llength $inputs] > 0} {
      foreach group [bisect $inputs [expr {([llength $inputs] + $trunk_fanout - 1) / $trunk_fanout}]] {
        lappend groups $group
        lappend trunk 1
      }
    }
    set own [lsearch -all -inline -index 3 -integer $sinks $level]
    if {[llength $own] > 0} {
      foreach group [bisect $own [expr {([llength $own] + $group_size - 1) / $group_size}]] {
        lappend groups $group
        lappend trunk 0
      }
    }
    set buffers {}
    set inputs {}
    foreach group $groups {
      set iterms [lmap sink $group { lindex $sink 2 }]
      set buffer [root_buffer $block $master [format root_%d_%d $level [llength $buffers]] \
        [centre [lmap iterm $iterms { $iterm getInst }]] $iterms]
      lappend buffers $buffer
      set xs [lmap sink $group { lindex $sink 0 }]
      set ys [lmap sink $group { lindex $sink 1 }]
      lappend inputs [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [pin_of $buffer input] $level]
    }
    lappend levels [list $buffers $groups $trunk]
    if {$level >= $top_class && [llength $buffers] == 1} {
      break
    }
  }
  [pin_of [lindex $buffers 0] input] connect $clock_net
  return $levels
}

proc remove_root {levels clock_net} {
  foreach level $levels {
    foreach buffer [lindex $level 0] group [lindex $level 1] trunk [lindex $level 2] {
      set net [[pin_of $buffer output] getNet]
      foreach iterm [$buffer getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      if {!$trunk} {
        foreach sink $group {
          [lindex $sink 2] connect $clock_net
        }
      }
    }
  }
}

# Sizes
# The trunk takes the root cell, so that its branches see the same stage delay, except where a
# trunk buffer has a single load and only adds delay: that one takes the smallest cell. From
# the port down, each driver takes the smallest size whose net meets its slew aim at the slow
# corner, with the input slew that the level above gives it.
proc size_root {levels extra trunk_master masters slew_aim} {
  set drivers {}
  foreach level [lreverse $levels] {
    foreach buffer [lindex $level 0] group [lindex $level 1] trunk [lindex $level 2] {
      if {$trunk && [llength $group] == 1} {
        $buffer swapMaster [lindex $masters 0]
      } elseif {$trunk} {
        $buffer swapMaster $trunk_master
      } else {
        lappend drivers [list $buffer $slew_aim]
      }
    }
  }
  estimate_parasitics -placement
  set names [lmap master $masters { $master getName }]
  foreach entry [concat $drivers $extra] {
    lassign $entry buffer aim
    foreach master [lrange $masters [expr {[lsearch -exact $names [[$buffer getMaster] getName]] + 1}] end] {
      if {[load_slew $buffer] <= $aim} {
        break
      }
      $buffer swapMaster $master
    }
  }
}

# Sinks
# Each gate moves to the centre of its registers, as the tree builder moves the gates that it
# builds through. Left where placement put them, the gates lay 11.5 um from that centre (median,
# 52 um at most), and the trees behind them took 3.7 mm more wire. A gate is then grouped by
# that centre, which moved by 0.44 um at most between placements that differ only in their
# spare cells, where the gates themselves moved by up to 1.6 um. The registers on the clock net
# get a buffer of their own among them, which is one more sink, and its net goes to the tree
# builder like a gate's.
# The sinks fall in classes by the tree that the tree builder builds behind them. Gates of more
# than CLOCK_ROOT_LARGE_GATE registers get at least two levels (class 2), most gates one (class
# 1), and a sink that drives its registers within 4/5 of the slew aim by itself gets none
# (class 0). The registers' buffer is sized for that. A gate whose registers lie farther apart
# than CLOCK_ROOT_WIDE_GATE on either side gets two levels however few they are, since no sink
# cluster of the tree builder spans that far. Counted as class 1, the input slot gate's 31
# registers, one group in each lane, arrived a buffer stage late.
set direct_slew [expr {0.8 * $slew_aim}]
set sinks {}
set tree_nets {}
foreach iterm $gates {
  set inst [$iterm getInst]
  set net [[pin_of $inst output] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 955 "Clock root: the clock gate [$inst getName] drives nothing."
  }
  set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { $load getInst } else continue }]
  set branch_centre [centre $loads]
  move_to $inst $branch_centre
  set wide [expr {[longer_side $loads] > $wide_gate}]
  lappend sinks [concat $branch_centre [list $iterm [expr {[llength $loads] > $large_gate || $wide ? 2 : 1}]]]
  lappend tree_nets [$net getName]
}
set register_buffer ""
set extra {}
if {[llength $registers] > 0} {
  set register_insts [lmap iterm $registers { $iterm getInst }]
  set register_buffer [root_buffer $block [lindex $buffer_masters 0] root_registers \
    [centre $register_insts] $registers]
  lappend sinks [concat [centre $register_insts] [list [pin_of $register_buffer input] 0]]
  lappend tree_nets clknet_root_registers
  set extra [list [list $register_buffer $direct_slew]]
}

# A first root, with the gates' CLK pins at the slews that they will see, finds the gates that
# drive their registers within 4/5 of the slew aim. With any, the root is built again.
set_propagated_clock [all_clocks]
set levels [build_root $block [lindex $buffer_masters 0] $clock_net $sinks $group_size $trunk_fanout]
size_root $levels $extra $trunk_master $buffer_masters $slew_aim
estimate_parasitics -placement
set direct 0
set sinks [lmap sink $sinks {
  set inst [[lindex $sink 2] getInst]
  if {$inst ne $register_buffer && [load_slew $inst] <= $direct_slew} {
    incr direct
    lreplace $sink 3 3 0
  } else {
    set sink
  }
}]
if {$direct > 0} {
  remove_root $levels $clock_net
  set levels [build_root $block [lindex $buffer_masters 0] $clock_net $sinks $group_size $trunk_fanout]
  size_root $levels $extra $trunk_master $buffer_masters $slew_aim
}

# Non-default rule
# The root nets switch in every cycle, so they take double spacing, as the tree builder gives
# the upper levels of its own trees.
create_ndr -name clock_root -spacing *2 -width *1
assign_ndr -ndr clock_root -net [$clock_net getName]
foreach level $levels {
  foreach buffer [lindex $level 0] {
    assign_ndr -ndr clock_root -net [[[pin_of $buffer output] getNet] getName]
  }
}

global_connect
detailed_placement

# Plan for the log
puts "Clock root: [llength $gates] clock gates and [llength $registers] registers on $clock_port"
foreach class [lsort -integer -unique [lmap sink $sinks { lindex $sink 3 }]] {
  set members [lsearch -all -inline -index 3 -integer $sinks $class]
  puts "Clock root: class $class, [llength $members] sinks: [join [lmap sink [lrange $members 0 2] { [[lindex $sink 2] getInst] getName }] {, }][expr {[llength $members] > 3 ? ", ..." : ""}]"
}
set level_number 0
foreach level $levels {
  lassign $level buffers groups trunk
  set masters [lmap buffer $buffers { [$buffer getMaster] getName }]
  set counts [lmap master [lsort -unique $masters] { format "%d %s" [llength [lsearch -all $masters $master]] $master }]
  puts [format "Clock root: level %d, %d buffers (%s)" $level_number [llength $buffers] [join $counts {, }]]
  foreach buffer $buffers group $groups is_trunk $trunk {
    lassign [$buffer getLocation] x y
    set points [lmap sink $group { centre [list [[lindex $sink 2] getInst]] }]
    puts [format "Clock root:   %s %s %s %d, span %s, at (%.2f, %.2f)" [$buffer getName] [[$buffer getMaster] getName] \
      [expr {$is_trunk ? "trunk to" : "drives"}] [llength $group] [span $points $dbu] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  incr level_number
}
if {$register_buffer ne ""} {
  puts "Clock root: [$register_buffer getName] [[$register_buffer getMaster] getName] drives the [llength $registers] registers"
}
puts "Clock root: [llength $tree_nets] nets to the tree builder, which picks its own cells"

# Root nets with their drivers and loads, to compare the root of two layouts
set listing [open $::env(REPORTS_DIR)/clock_root_nets.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {$net ne $clock_net && ![string match clknet_root_* [$net getName]]} continue
  set driver port
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver "[$inst getName] [[$inst getMaster] getName]"
    } else {
      lappend loads [$inst getName]
    }
  }
  puts $listing "[$net getName] driver {$driver} loads [llength $loads]: [lsort $loads]"
}
close $listing

set ::env(CTS_ARGS) [concat $arguments [list -clk_nets $tree_nets]]
