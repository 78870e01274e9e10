# Placement guides of the product, and the table of the upset-protected derivative in bit slices

source $::env(FLOW_SCRIPTS)/common/placement_guides.tcl

# Table slices
# One strike must not reach two bits of one stored word, nor both gates of one entry, so the
# table's registers and gates get fixed places. The table is a lattice of slice cells, and each
# cell holds one bit of every entry of one read group, with the group's read step bit above them.
# Every cell has the same inner order (entry m of the group in row m), so two bits of one word
# sit at the same spot of two different cells, one cell pitch or more apart. The cells of one
# read group form a block, and the group's 8:1 pick settles inside each cell beside the bits it
# reads. The word that read step 2 keeps for the write-back has its bits in the cells of one
# block, a row above the gates. The guides above give pin_channel, corner_x and corner_y.
set table_prefix $::env(SEU_TABLE)
set group_members 8
set step_name $::env(SEU_READ_STEP)
set step_width $::env(SEU_READ_STEP_WIDTH)
set cell_width_sites $::env(SEU_SLICE_SITES)
set cell_rows $::env(SEU_SLICE_ROWS)
set block_columns $::env(SEU_BLOCK_COLUMNS)
set block_slots $::env(SEU_TABLE_BLOCKS)

set entry_pattern "^[string map {. \\.} $table_prefix]\\.g_entry\\\[(\\d+)\\\]\\."
set step_pattern "^[string map {. \\.} $step_name]\\\[(\\d+)\\\]"
set word_pattern "^[string map {. \\.} $::env(SEU_READ_WORD)]\\\[(\\d+)\\\]"
set entry_bits [dict create]
set entry_gates [dict create]
set step_bits [dict create]
set kept_bits [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp "${entry_pattern}value\\\[(\\d+)\\\]" $name -> entry bit]} {
    dict set entry_bits $entry $bit $inst
  } elseif {[regexp "${entry_pattern}u_(first|second)_gate\\.u_cell\$" $name -> entry which]} {
    dict set entry_gates $entry $which $inst
  } elseif {[regexp $step_pattern $name -> index]} {
    dict set step_bits [expr {$index / $step_width}] [expr {$index % $step_width}] $inst
  } elseif {[regexp $word_pattern $name -> index]} {
    dict set kept_bits $index $inst
  }
}
set entries [dict size $entry_bits]
if {$entries == 0} {
  utl::error FLW 860 "Table slices: no register $table_prefix.g_entry\[N\].value\[N\] in the netlist."
}
set word_bits [dict size [dict get $entry_bits 0]]
set groups [expr {$entries / $group_members}]
if {$entries % $group_members != 0 || [dict size $step_bits] != $groups} {
  utl::error FLW 861 "Table slices: $entries entries and [dict size $step_bits] read step words do not form groups of $group_members."
}
dict for {entry bits} $entry_bits {
  if {[dict size $bits] != $word_bits || [dict size [dict get $entry_gates $entry]] != 2} {
    utl::error FLW 862 "Table slices: entry $entry has [dict size $bits] bits and [dict size [dict get $entry_gates $entry]] gates."
  }
}
if {[dict size $kept_bits] != $word_bits} {
  utl::error FLW 868 "Table slices: $::env(SEU_READ_WORD) has [dict size $kept_bits] bits, not $word_bits."
}

# Cell and block sizes
# A cell holds one column of registers, a row for each member and one for the read step, and
# above them whole free rows for the gates, the kept word and the pick. The cell pitch is the
# smallest distance between two bits of a word and must exceed the separation.
set site_width [expr {double([[lindex [$block getRows] 0] getSpacing]) / $dbu}]
if {$cell_rows < $group_members + 3} {
  utl::error FLW 867 "Table slices: a cell of $cell_rows rows leaves no rows for the gates and the kept word."
}
set cell_width [expr {$cell_width_sites * $site_width}]
set cell_height [expr {$cell_rows * $row_height}]
set separation $::env(SEU_SEPARATION_UM)
if {min($cell_width, $cell_height) < $separation} {
  utl::error FLW 863 [format "Table slices: a cell of %.2f x %.2f um is closer than %.1f um." \
    $cell_width $cell_height $separation]
}
set block_rows [expr {($word_bits + $block_columns - 1) / $block_columns}]
set block_width [expr {$block_columns * $cell_width}]
set block_height [expr {$block_rows * $cell_height}]

# The blocks stand on a grid of block slots from the south-west corner of the core, clear of
# the scan input pins on the west edge by the pin channel. SEU_TABLE_BLOCKS lists the slot
# (column, line) of each read group in turn.
set table_left [expr {$core_left + ceil($pin_channel / $site_width) * $site_width}]
set table_bottom [expr {$core_bottom + ceil($pin_channel / $row_height) * $row_height}]
if {[llength $block_slots] != 2 * $groups} {
  utl::error FLW 864 "Table slices: SEU_TABLE_BLOCKS lists [expr {[llength $block_slots] / 2}] slots for $groups read groups."
}
set table_right $table_left
set table_top $table_bottom
foreach {column line} $block_slots {
  set right [expr {$table_left + ($column + 1) * $block_width}]
  set top [expr {$table_bottom + ($line + 1) * $block_height}]
  if {$right > $core_right || $top > $core_top || ($right > $corner_x && $top > $corner_y)} {
    utl::error FLW 866 [format "Table slices: the block in slot (%d, %d) reaches beyond the core." $column $line]
  }
  set table_right [expr {max($table_right, $right)}]
  set table_top [expr {max($table_top, $top)}]
}

# Rows by their lower edge, for the orientation of a placed register
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

# Each register and gate gets its place in the slice, kept in table_slices::places until it is
# fixed there after global placement. Global placement sees a region for each block.
namespace eval table_slices {
  variable places [dict create]
}

proc slice_place {inst x y} {
  upvar row_orients row_orients dbu dbu
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  if {![dict exists $row_orients $y_dbu]} {
    utl::error FLW 865 "Table slices: no row starts at y = $y for [plain_name $inst]."
  }
  dict set table_slices::places $inst [list $x_dbu $y_dbu [dict get $row_orients $y_dbu]]
}

# The second gate of each entry drives its 30 bits, so it sits in a cell near the block's centre;
# the first gate goes into the free cell nearest to it. One gate a cell, in the first free row.
set centre_column [expr {($block_columns - 1) / 2.0}]
set centre_row [expr {($block_rows - 1) / 2.0}]
set ranked {}
for {set cell 0} {$cell < $word_bits} {incr cell} {
  set column [expr {$cell % $block_columns}]
  set line [expr {$cell / $block_columns}]
  lappend ranked [list $cell [expr {hypot($column - $centre_column, $line - $centre_row)}]]
}
set ranked [lmap item [lsort -real -index 1 $ranked] { lindex $item 0 }]
set gate_cells [dict create]
set taken {}
for {set member 0} {$member < $group_members} {incr member} {
  set second [lindex $ranked $member]
  lappend taken $second
  dict set gate_cells $member second $second
}
for {set member 0} {$member < $group_members} {incr member} {
  set second [dict get $gate_cells $member second]
  set best {}
  foreach cell $ranked {
    if {$cell in $taken} continue
    set gap [expr {hypot($cell % $block_columns - $second % $block_columns, $cell / $block_columns - $second / $block_columns)}]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $cell $gap]
    }
  }
  lappend taken [lindex $best 0]
  dict set gate_cells $member first [lindex $best 0]
}

# Places and block regions
for {set group 0} {$group < $groups} {incr group} {
  lassign [lrange $block_slots [expr {2 * $group}] [expr {2 * $group + 1}]] column line
  set block_x [expr {$table_left + $column * $block_width}]
  set block_y [expr {$table_bottom + $line * $block_height}]
  set region [odb::dbRegion_create $block table_block_$group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($block_x * $dbu)}] [expr {round($block_y * $dbu)}] \
    [expr {round(($block_x + $block_width) * $dbu)}] [expr {round(($block_y + $block_height) * $dbu)}]
  set region_group [odb::dbGroup_create $region table_block_$group]
  for {set bit 0} {$bit < $word_bits} {incr bit} {
    set cell_x [expr {$block_x + ($bit % $block_columns) * $cell_width}]
    set cell_y [expr {$block_y + ($bit / $block_columns) * $cell_height}]
    for {set member 0} {$member < $group_members} {incr member} {
      set entry [expr {$group * $group_members + $member}]
      slice_place [dict get $entry_bits $entry $bit] $cell_x [expr {$cell_y + $member * $row_height}]
    }
    if {[dict exists $step_bits $group $bit]} {
      slice_place [dict get $step_bits $group $bit] $cell_x [expr {$cell_y + $group_members * $row_height}]
    }
  }
  for {set member 0} {$member < $group_members} {incr member} {
    set entry [expr {$group * $group_members + $member}]
    foreach which {first second} {
      set cell [dict get $gate_cells $member $which]
      set gate_x [expr {$block_x + ($cell % $block_columns) * $cell_width}]
      set gate_y [expr {$block_y + ($cell / $block_columns) * $cell_height + ($group_members + 1) * $row_height}]
      slice_place [dict get $entry_gates $entry $which] $gate_x $gate_y
    }
  }
  if {$group == $::env(SEU_READ_WORD_GROUP)} {
    for {set bit 0} {$bit < $word_bits} {incr bit} {
      set cell_x [expr {$block_x + ($bit % $block_columns) * $cell_width}]
      set cell_y [expr {$block_y + ($bit / $block_columns) * $cell_height + ($group_members + 2) * $row_height}]
      slice_place [dict get $kept_bits $bit] $cell_x $cell_y
    }
  }
  dict for {inst place} $table_slices::places {
    if {[$inst getGroup] eq "NULL"} {
      $region_group addInst $inst
    }
  }
}
# Each read group's gate clocks its eight entries' first gates, so it joins their block.
set group_pattern "^[string map {. \\.} $table_prefix]\\.g_table_group\\\[(\\d+)\\\]\\.u_gate\\.u_cell\$"
set group_gates 0
foreach inst [$block getInsts] {
  if {![regexp $group_pattern [plain_name $inst] -> group]} continue
  [[dict get $entry_gates [expr {$group * $group_members}] first] getGroup] addInst $inst
  incr group_gates
}
if {$group_gates != $groups} {
  utl::error FLW 871 "Table slices: $group_gates read group gates for $groups groups."
}
puts [format "Table slices: %d entries of %d bits in %d blocks of %d x %d cells, cell %.2f x %.2f um" \
  $entries $word_bits $groups $block_columns $block_rows $cell_width $cell_height]
puts [format "Table slices: %d cells in block regions within (%.1f, %.1f) to (%.1f, %.1f)" \
  [dict size $table_slices::places] $table_left $table_bottom $table_right $table_top]

# Read step 2
# A read's index comes from the read requests' copies and the row flags, runs out to all nine
# blocks and back through the decoder into the step's register. Placed by their nets alone in run
# U27, the requests sat 1,002 um up the west edge and the decoder and step register 400 um north
# of the lattice, so the worst path ran 1,800 um (slack +0.130 ns at the slow corner). A region
# beside the block that keeps the word for the write-back, at the middle of the lattice, holds
# the requests, the member index, the write-back request, the step register and their gates,
# and the decoders follow them by their nets. The row flags join it, since in run U34 two copies
# of the flag that picks the row index went 300 um west of their gate, whose clock reached them
# 0.35 ns after the step register's (+0.078 ns). They leave the inner corner's region for it.
set step2_pattern "^([join [lmap name $::env(SEU_STEP2_CELLS) { string map {. \\.} $name }] |])(\\.|\\\[|\$)"
set step2_cells {}
foreach inst [$block getInsts] {
  if {[regexp $step2_pattern [plain_name $inst]]} {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    lappend step2_cells $inst
  }
}
if {[llength $step2_cells] == 0} {
  utl::error FLW 870 "Read step 2: no cell matches $::env(SEU_STEP2_CELLS)."
}
lassign [lrange $block_slots [expr {2 * $::env(SEU_READ_WORD_GROUP)}] [expr {2 * $::env(SEU_READ_WORD_GROUP) + 1}]] column line
set step2_x [expr {$table_left + ($column + 1) * $block_width}]
set step2_y [expr {$table_bottom + $line * $block_height}]
set step2_height [expr {ceil($::env(SEU_STEP2_ROOM) * [cell_area $step2_cells] / $guide_density / $block_width / $row_height) * $row_height}]
set step2_region [odb::dbRegion_create $block read_step2]
$step2_region setRegionType INCLUSIVE
odb::dbBox_create $step2_region [expr {round($step2_x * $dbu)}] [expr {round($step2_y * $dbu)}] \
  [expr {round(($step2_x + $block_width) * $dbu)}] [expr {round(($step2_y + $step2_height) * $dbu)}]
set step2_group [odb::dbGroup_create $step2_region read_step2]
foreach inst $step2_cells {
  $step2_group addInst $inst
}
puts [format "Read step 2: %d cells, %.1f um2, in (%.1f, %.1f) to (%.1f, %.1f)" [llength $step2_cells] \
  [cell_area $step2_cells] $step2_x $step2_y [expr {$step2_x + $block_width}] [expr {$step2_y + $step2_height}]]

# Cut flags
# Each input slice compares its towers with the three floor copies, and the tower bits arrive
# 40% into the cycle. The comparators are named after the input unit, so the guides put them
# in the inner corner's region, and the tower bits then ran from the pins to the corner and back
# to the slice (slack -0.157 ns at the slow corner). The logic that feeds one slice's cut flags
# alone goes into that slice's lane band instead.
set corner_group [$block findGroup corner]
set cut_lanes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_stream_input\.g_slice\[(\d+)\]\.cut_q\[} [plain_name $inst] -> lane]} continue
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[dict exists $seen $cell] || [[$cell getMaster] isSequential] || [$cell getGroup] ne $corner_group} continue
    dict set seen $cell 1
    dict set cut_lanes $cell $lane 1
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
set moved 0
dict for {cell lanes} $cut_lanes {
  if {[dict size $lanes] != 1} continue
  $corner_group removeInst $cell
  [$block findGroup lane_[lindex [dict keys $lanes] 0]] addInst $cell
  incr moved
}
puts "Guides: $moved cells of the cut flags moved from the corner to their lane bands"

# Mask and floor copies
# The copies drive the cut flags of all eight slices, which line the notch, so they join the
# inner corner's region rather than the configuration store's logic in the west arm. A strip
# on the region's west side takes their area at the mean density.
set settings {}
foreach inst [$block getInsts] {
  if {[regexp {^u_config_store\.g_(mask|floor)_replica\[} [plain_name $inst]] && [$inst getGroup] eq "NULL"} {
    $corner_group addInst $inst
    lappend settings $inst
  }
}
set corner_region [$corner_group getRegion]
set corner_box [lindex [$corner_region getBoundaries] 0]
set strip [expr {round([cell_area $settings] / $guide_density / ([$corner_box dy] / $dbu) * $dbu)}]
odb::dbBox_create $corner_region [expr {[$corner_box xMin] - $strip}] [$corner_box yMin] [$corner_box xMin] [$corner_box yMax]
puts [format "Guides: %d mask and floor copy cells join the corner, with a strip of %.1f um" \
  [llength $settings] [expr {double($strip) / $dbu}]]

# Status registers
# The status counters are read back through the result word and the uncorrectable flag and
# address load from the step-2 decoder, so placement spread the status gate's 24 registers over
# 800 um, and the gate's own tree took its clock pin about 0.9 ns ahead of them. A heavy weight
# on the gate's net keeps them together, so that the gate takes its clock later.
set status_gate [$block findInst $::env(SEU_LATE_GATE)]
if {$status_gate eq "NULL"} {
  utl::error FLW 869 "Status registers: no instance $::env(SEU_LATE_GATE)."
}
foreach iterm [$status_gate getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    [$iterm getNet] setWeight $::env(SEU_LATE_GATE_NET_WEIGHT)
  }
}
