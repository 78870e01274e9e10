# Metal-only ECO: the edits of a patch on the released layout, with new wires for the nets they touch

# Libraries of every corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

read_db $::env(BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set patch_file $::env(ECO_PATCH)
set out_dir $::env(ECO_DIR)
set tie_fanout [expr {[info exists ::env(SPARE_TIE_FANOUT)] ? $::env(SPARE_TIE_FANOUT) : 8}]
file mkdir $out_dir

proc plain {name} {
  string map {\\ {}} $name
}

proc fail {text} {
  global patch_file line_number
  if {[info exists line_number]} {
    error "ECO patch error, [join [lrange [file split $patch_file] end-2 end] /] line $line_number: $text"
  }
  error "ECO error: $text"
}

# Base snapshot
# Cells are followed by handle, so that renames do not hide a moved or swapped cell.
set base_cells [dict create]
set base_names [dict create]
foreach inst [$block getInsts] {
  dict set base_cells $inst [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
  dict set base_names $inst [$inst getName]
}
set base_net_names [dict create]
set base_plain_names [dict create]
foreach net [$block getNets] {
  dict set base_net_names $net [$net getName]
  dict set base_plain_names net:[plain [$net getName]] [$net getName]
}
dict for {inst name} $base_names {
  dict set base_plain_names instance:[plain $name] $name
}
set retired_count 0
dict for {inst name} $base_names {
  if {[regexp {^spare_retired_(\d+)$} $name -> number]} {
    set retired_count [expr {max($retired_count, $number + 1)}]
  }
}

# Insertion record of the spares
# A spare is found by its master and place, which no ECO changes, since an earlier ECO may
# have renamed it.
set clusters [dict create]
set spares [dict create]
set spare_of [dict create]
set placed [dict create]
dict for {inst fields} $base_cells {
  dict set placed [lrange $fields 0 2] $inst
}
if {[file exists $::env(SPARES_FILE)]} {
  set channel [open $::env(SPARES_FILE)]
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      cluster {
        lassign $fields - cluster unit x y gate
        dict set clusters $cluster [list $unit $x $y $gate]
      }
      spare {
        lassign $fields - cluster name master function x y orient
        set key [list $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        if {![dict exists $placed $key]} {
          close $channel
          fail "the spare record lists $name ($master at $x $y), which the layout does not hold"
        }
        set inst [dict get $placed $key]
        dict set spares $name [list $inst $cluster $master $function $x $y]
        dict set spare_of $inst $name
      }
    }
  }
  close $channel
} else {
  puts "ECO note: no spare record ($::env(SPARES_FILE)), so the layout has no spares"
}

# Lookups
set labels [dict create]
set taken [dict create]

proc find_instance {name} {
  global block labels
  if {[dict exists $labels $name]} {
    return [dict get $labels $name]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "unknown instance $name"
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "unknown net $name"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    fail "$name is a supply net"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_tie {function} {
  expr {$function in {tielo tiehi}}
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

proc output_loads {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr count [load_count [$iterm getNet]]
    }
  }
  return $count
}

proc spare_name {inst} {
  global spare_of
  expr {[dict exists $spare_of $inst] ? [dict get $spare_of $inst] : ""}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A spare that an earlier ECO wired in counts as a design cell.
proc free_spare {inst} {
  set name [spare_name $inst]
  expr {$name ne "" && [$inst getName] eq $name && [output_loads $inst] == 0}
}

# Pins move with dont_touch lifted from their cell and both nets for the move alone, since the
# spares, their ties and the tie nets carry it.
set touched [dict create]

proc connect_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set inst [$iterm getInst]
  set guarded [lsearch -all -inline -not [list $inst $old $net] NULL]
  set held {}
  foreach object $guarded {
    if {[$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched $old 1
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set touched $net 1
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Nearest tie pin of a polarity: clusters by distance of their centre, then tie cells by
# distance, each below the fanout limit
proc tie_net {function iterm} {
  global clusters spares dbu tie_fanout
  set point [center [$iterm getInst]]
  set ranked {}
  dict for {cluster fields} $clusters {
    lassign $fields - x y
    lappend ranked [list [distance $point [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]] $cluster]
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    set cluster [lindex $entry 1]
    set ties {}
    dict for {name fields} $spares {
      lassign $fields inst spare_cluster - spare_function
      if {$spare_cluster ne $cluster || $spare_function ne $function} continue
      set net [output_net $inst]
      if {$net eq "NULL" || [load_count $net] >= $tie_fanout} continue
      lappend ties [list [distance $point [center $inst]] $net]
    }
    if {[llength $ties]} {
      return [lindex [lsort -integer -index 0 $ties] 0 1]
    }
  }
  fail "no free $function pin in any cluster; a new tie cell would change the base layers"
}

# Patch lines
proc take {words} {
  global block spares labels taken line_number dbu
  set label ""
  if {[lindex $words end-1] eq "as"} {
    set label [lindex $words end]
    set words [lrange $words 0 end-2]
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $label]} {
      fail "label $label is not a plain word"
    }
    if {[dict exists $labels $label] || [$block findInst $label] ne "NULL"} {
      fail "label $label already names a cell"
    }
  }
  set what [lindex $words 0]
  if {[llength $words] == 1} {
    if {![dict exists $spares $what]} {
      fail "unknown spare $what"
    }
    set chosen $what
  } else {
    set point {}
    if {[llength $words] == 3 && [lindex $words 1] eq "near"} {
      set point [center [find_instance [lindex $words 2]]]
    } elseif {[llength $words] == 4 && [lindex $words 1] eq "at"} {
      lassign [lrange $words 2 3] x y
      if {![string is double -strict $x] || ![string is double -strict $y]} {
        fail "take $what at X Y wants a point in um"
      }
      set point [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    } else {
      fail "take wants a spare's name, or a function with 'near INSTANCE' or 'at X Y'"
    }
    set known [lsort -unique [lmap fields [dict values $spares] {lindex $fields 3}]]
    if {![llength $known]} {
      fail "the layout has no spares"
    }
    if {$what ni $known} {
      fail "no spare of function $what (the record has: [join $known {, }])"
    }
    set ranked {}
    dict for {name fields} $spares {
      lassign $fields inst - - function
      if {$function ne $what || [dict exists $taken $inst] || [output_loads $inst] > 0} continue
      lappend ranked [list [distance $point [center $inst]] $name]
    }
    if {![llength $ranked]} {
      fail "no free $what spare is left"
    }
    set chosen [lindex [lsort -integer -index 0 $ranked] 0 1]
  }
  lassign [dict get $spares $chosen] inst cluster master function
  if {[is_tie $function]} {
    fail "$chosen is a tie cell; pins reach tie cells through tielo and tiehi"
  }
  if {[dict exists $taken $inst]} {
    fail "spare $chosen is already taken, on line [dict get $taken $inst]"
  }
  if {[output_loads $inst] > 0} {
    fail "spare $chosen is already used: its output has a load"
  }
  dict set taken $inst $line_number
  if {$label ne ""} {
    dict set labels $label $inst
  }
  puts "ECO take $chosen ($function, $master, cluster $cluster)[expr {$label ne {} ? " as $label" : {}}]"
}

proc find_pin {text} {
  global spares taken
  set slash [string last / $text]
  if {$slash < 1} {
    fail "$text is no pin (INSTANCE/PIN); moving a cell would change the base layers"
  }
  set inst [find_instance [string range $text 0 $slash-1]]
  set pin [string range $text $slash+1 end]
  set name [spare_name $inst]
  if {$name ne "" && [is_tie [lindex [dict get $spares $name] 3]]} {
    fail "$name is a tie cell; pins reach tie cells through tielo and tiehi"
  }
  if {[free_spare $inst] && ![dict exists $taken $inst]} {
    fail "spare $name is not taken; take it before moving its pins"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[plain [$inst getName]] ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    fail "$text is a supply pin"
  }
  return $iterm
}

# A pin named only to find its net, which may be on any cell
proc find_pin_any {text} {
  set slash [string last / $text]
  if {$slash < 1} {
    fail "$text is no pin (INSTANCE/PIN)"
  }
  set inst [find_instance [string range $text 0 $slash-1]]
  set iterm [$inst findITerm [string range $text $slash+1 end]]
  if {$iterm eq "NULL"} {
    fail "[plain [$inst getName]] ([[$inst getMaster] getName]) has no pin [string range $text $slash+1 end]"
  }
  return $iterm
}

proc new_name {kind name} {
  global block base_plain_names
  if {[dict exists $base_plain_names $kind:$name]} {
    set stored [dict get $base_plain_names $kind:$name]
  } elseif {[regexp {^[A-Za-z_][A-Za-z0-9_.$]*$} $name]} {
    set stored $name
  } else {
    fail "new $kind name $name may hold letters, digits, '_', '.' and '\$' only"
  }
  if {[string match spare_retired_* $name]} {
    fail "$name: retired names are given by retire"
  }
  set exists [expr {$kind eq "net" ? [$block findNet $stored] : [$block findInst $stored]}]
  if {$exists ne "NULL"} {
    fail "$kind $name exists already"
  }
  return $stored
}

proc move {words} {
  global block
  set to [lsearch -exact $words to]
  if {$to < 1 || $to == [llength $words] - 1} {
    fail "move wants 'move PIN ... to NET', 'to net of PIN', 'to new NET', 'to tielo' or 'to tiehi'"
  }
  set pins [lmap text [lrange $words 0 $to-1] {find_pin $text}]
  set target [lrange $words $to+1 end]
  set net NULL
  switch -- [lindex $target 0] {
    tielo - tiehi {
      if {[llength $target] != 1} {
        fail "move ... to [lindex $target 0] takes no further word"
      }
      foreach iterm $pins {
        if {![$iterm isInputSignal]} {
          fail "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] is an output and can't be tied"
        }
        set tie [tie_net [lindex $target 0] $iterm]
        connect_pin $iterm $tie
        puts "ECO move [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] to [plain [$tie getName]]"
      }
      return
    }
    net {
      if {[llength $target] != 3 || [lindex $target 1] ne "of"} {
        fail "move ... to net of wants one pin"
      }
      set net [[find_pin_any [lindex $target 2]] getNet]
      if {$net eq "NULL"} {
        fail "[lindex $target 2] is on no net"
      }
    }
    new {
      if {[llength $target] != 2} {
        fail "move ... to new wants one net name"
      }
      set net [odb::dbNet_create $block [new_name net [lindex $target 1]]]
      $net setSigType SIGNAL
    }
    default {
      if {[llength $target] != 1} {
        fail "move ... to wants one net"
      }
      set net [find_net [lindex $target 0]]
    }
  }
  foreach iterm $pins {
    set pin_name [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set others [lsearch -all -inline -not -exact [drivers $net] $pin_name]
      if {[llength $others]} {
        fail "net [plain [$net getName]] is driven by [join $others {, }] already; retire it or move its pin first"
      }
    }
    if {[$iterm getNet] eq $net} {
      puts "ECO note: $pin_name is on [plain [$net getName]] already"
      continue
    }
    connect_pin $iterm $net
    puts "ECO move $pin_name to [plain [$net getName]]"
  }
}

set retired [dict create]

proc is_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"}
}

proc retire {words} {
  global retired retired_count
  if {![llength $words]} {
    fail "retire wants one or more instances"
  }
  foreach name $words {
    set inst [find_instance $name]
    if {[free_spare $inst] || [string match spare_retired_* [$inst getName]]} {
      fail "[plain [$inst getName]] is a spare already"
    }
    set old [plain [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        connect_pin $iterm NULL
      }
    }
    # A retired register or clock gate keeps its clock pin on its net, so that it stays clocked
    # for the sign-off's constrained check.
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![is_clock_pin $iterm]} {
        connect_pin $iterm [tie_net tielo $iterm]
      }
    }
    set new spare_retired_$retired_count
    incr retired_count
    $inst rename $new
    dict set retired $inst $old
    puts "ECO retire $old as $new, inputs but the clock tied low"
  }
}

proc rename_object {words} {
  global block
  if {[llength $words] != 3 || [lindex $words 0] ni {instance net}} {
    fail "rename wants 'rename instance OLD NEW' or 'rename net OLD NEW'"
  }
  lassign $words kind old new
  if {$kind eq "instance"} {
    set object [find_instance $old]
  } else {
    set object [find_net $old]
    if {[llength [$object getBTerms]]} {
      fail "net $old carries a port, whose name it keeps"
    }
  }
  set stored [new_name $kind $new]
  set held [$object isDoNotTouch]
  $object setDoNotTouch 0
  $object rename $stored
  $object setDoNotTouch $held
  puts "ECO rename $kind [plain $old] to $new"
}

# Routes of edited nets are updated when the session ends.
global_route -start_incremental

set channel [open $patch_file]
set lines [split [read $channel] \n]
close $channel
set line_number 0
foreach text $lines {
  incr line_number
  set words [regexp -all -inline {\S+} [lindex [split $text #] 0]]
  if {![llength $words]} continue
  set rest [lrange $words 1 end]
  switch -- [lindex $words 0] {
    take { take $rest }
    move { move $rest }
    retire { retire $rest }
    rename { rename_object $rest }
    add - insert - place - resize - swap - size - remove - delete {
      fail "'[lindex $words 0]' would add, remove, move or resize a cell, which changes the base layers"
    }
    default { fail "unknown edit '[lindex $words 0]'" }
  }
}
unset line_number

# Nets after the patch
# A net that lost every pin goes. Every other touched net has one driver, and a tie net no
# more loads than the limit.
set rerouted {}
set destroyed [dict create]
dict for {net -} $touched {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict set destroyed $net [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set driving [drivers $net]
  set loads [load_count $net]
  if {[llength $driving] > 1 || ($loads > 0 && ![llength $driving])} {
    fail "net [plain [$net getName]] has $loads loads and [llength $driving] drivers after the patch"
  }
  set tied 0
  foreach iterm [$net getITerms] {
    set tie [spare_name [$iterm getInst]]
    if {[$iterm isOutputSignal] && $tie ne "" && [is_tie [lindex [dict get $spares $tie] 3]]} {
      set tied 1
    }
  }
  if {$tied && $loads > $tie_fanout} {
    fail "tie net [plain [$net getName]] has $loads loads, over $tie_fanout"
  }
  if {$loads == 0 && !$tied} {
    puts "ECO note: net [plain [$net getName]] has no load after the patch"
  }
  lappend rerouted $net
}
dict for {inst name} $retired {
  if {[output_loads $inst] > 0} {
    fail "retired cell [$inst getName] ($name) still drives a load"
  }
}
dict for {inst line} $taken {
  if {[output_loads $inst] == 0 && [string match spare_* [$inst getName]]} {
    puts "ECO note: spare [spare_name $inst] is taken on line $line but drives nothing"
  }
}

# Base layers: the same cells, masters, places and orientations, and every spare LOCKED
proc check_base_layers {stage} {
  global block base_cells spare_of
  set cells [$block getInsts]
  if {[llength $cells] != [dict size $base_cells]} {
    fail "$stage: [llength $cells] cells against [dict size $base_cells] in the base"
  }
  foreach inst $cells {
    if {![dict exists $base_cells $inst]} {
      fail "$stage: cell [$inst getName] is not in the base"
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne [dict get $base_cells $inst]} {
      fail "$stage: cell [$inst getName] is now $now, was [dict get $base_cells $inst]"
    }
  }
  dict for {inst name} $spare_of {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      fail "$stage: spare $name is [$inst getPlacementStatus], not LOCKED"
    }
  }
  puts "ECO base layers $stage: [llength $cells] cells in place, [dict size $spare_of] spares LOCKED"
}
check_base_layers "after the patch"

# New wires for the nets whose pins changed
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_metal_eco_drc.rpt -verbose 0
check_base_layers "after routing"
puts "ECO wiring faults after routing: [check_wiring]"

# Renames, as base name and variant name of the same cell or net
set channel [open $out_dir/renames.txt w]
puts $channel "# Names that ECO [file tail [file dirname $patch_file]] changed, written by flow/eco/metal_eco.tcl"
puts $channel "# instance|net BASE_NAME VARIANT_NAME, as the DEF writes them"
set renames 0
dict for {inst name} $base_names {
  if {[$inst getName] ne $name} {
    puts $channel "instance $name [$inst getName]"
    incr renames
  }
}
dict for {net name} $base_net_names {
  if {[dict exists $destroyed $net] || [$net getName] eq $name} continue
  puts $channel "net $name [$net getName]"
  incr renames
}
close $channel

set channel [open $out_dir/rerouted.txt w]
puts $channel "# Nets whose pins ECO [file tail [file dirname $patch_file]] changed, routed again or removed, written by flow/eco/metal_eco.tcl"
foreach net $rerouted {
  puts $channel [$net getName]
}
dict for {net name} $destroyed {
  puts $channel "$name removed"
}
close $channel

# Spare table
# Logic spares first, as a tie cell counts as used once it holds a pin of anything but a free spare
set states [dict create]
set used {}
dict for {name fields} $spares {
  lassign $fields inst - - function
  if {[is_tie $function]} continue
  set state free
  if {[plain [$inst getName]] ne $name || [output_loads $inst] > 0} {
    set state used
    lappend used $name
  }
  dict set states $name $state
}
dict for {name fields} $spares {
  lassign $fields inst - - function
  if {![is_tie $function]} continue
  set state free
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set load [spare_name [$iterm getInst]]
      if {[$iterm isInputSignal] && ($load eq "" || [dict get $states $load] eq "used")} {
        set state used
      }
    }
  }
  dict set states $name $state
}

set row "%-36s %-8s %-20s %-7s %-15s %9s %9s %-8s %s"
set channel [open $out_dir/spares.txt w]
puts $channel "# Spare cells after ECO [file tail [file dirname $patch_file]], written by flow/eco/metal_eco.tcl from the insertion record"
puts $channel "# A spare that took a design cell's name gives its own under 'was', and a retired cell the name it had."
puts $channel "# [format [string replace $row 0 4 %-34s] instance function master cluster unit x_um y_um state was]"
dict for {name fields} $spares {
  lassign $fields inst cluster master function x y
  set now [plain [$inst getName]]
  puts $channel [format $row $now $function $master $cluster [lindex [dict get $clusters $cluster] 0] \
    [format %.3f $x] [format %.3f $y] [dict get $states $name] [expr {$now ne $name ? $name : "-"}]]
}
set retired_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_retired_(\d+)$} [$inst getName] -> number]} {
    lappend retired_cells [list $number $inst]
  }
}
foreach entry [lsort -integer -index 0 $retired_cells] {
  set inst [lindex $entry 1]
  lassign [$inst getLocation] x y
  puts $channel [format $row [$inst getName] - [[$inst getMaster] getName] - - [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]] retired [expr {[dict exists $retired $inst] ? [dict get $retired $inst] : "-"}]]
}
close $channel

puts "ECO spares used: [llength $used][expr {[llength $used] ? " ([join $used {, }])" : ""}]"
puts "ECO cells retired: [dict size $retired]"
puts "ECO nets with new pins, routed again: [llength $rerouted], removed: [dict size $destroyed]"
puts "ECO renames: $renames"

# Routed wires, extracted once for the constraints' clock arrival
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_metal_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_metal_eco.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
