# Layout patch of the saturated-tower ECO, written from the released database and its spare record

read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lanes 8
set energy_bits 10

source [file join [file dirname [info script]] .. patch_procs.tcl]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  stop "[plain [$inst getName]] drives no net"
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc lane_register {lane name} {
  global block
  set inst [$block findInst "g_lane\[$lane\].u_window_lane.$name\$_DFF_P_"]
  if {$inst eq "NULL"} {
    stop "lane $lane has no register $name"
  }
  return $inst
}

# The inverter behind a register's QN, through the hold buffers that the flow may have put
# ahead of it
proc find_inverter {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      return $inst
    }
    if {[string match BUF* $master]} {
      set found [find_inverter [[output_iterm $inst] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Scan inputs stay where they are, so the chains keep their order.
proc is_scan_input {iterm} {
  expr {[[$iterm getMTerm] getName] in {SI SCD}}
}

# Spare record
set clusters [dict create]
set free [dict create]
set channel [open $::env(SPARES_FILE)]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    cluster {
      lassign $fields - cluster unit x y
      dict set clusters $cluster [list $unit [expr {$x * $dbu}] [expr {$y * $dbu}]]
    }
    spare {
      lassign $fields - cluster name master function
      dict lappend free $cluster:$function $name
    }
  }
}
close $channel

# Lane places: the centre of each lane's stage 1 registers
set lane_center [dict create]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set registers [list [lane_register $lane stage1_hard]]
  for {set bit 0} {$bit < $energy_bits} {incr bit} {
    lappend registers [lane_register $lane "stage1_energy\[$bit\]"]
  }
  set x 0.0
  set y 0.0
  foreach inst $registers {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx / [llength $registers]}]
    set y [expr {$y + $cy / [llength $registers]}]
  }
  dict set lane_center $lane [list $x $y]
}

# Clusters to lanes
# Every lane takes a lane cluster of its own while there are enough. A lane left without one
# counts as free of cost in the swaps below, and takes the nearest column-history cluster.
set lane_clusters [lsort [dict keys [dict filter $clusters script {name fields} {expr {[lindex $fields 0] eq "lanes"}}]]]
set history_clusters [lsort [dict keys [dict filter $clusters script {name fields} {expr {[lindex $fields 0] eq "column_history"}}]]]

proc cluster_distance {lane cluster} {
  global clusters lane_center
  lassign [dict get $clusters $cluster] - x y
  distance_um [dict get $lane_center $lane] [list $x $y]
}

# Pairs are taken in order of distance, then any two lanes swap clusters while that shortens
# their sum.
set pairs {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach cluster $lane_clusters {
    lappend pairs [list [cluster_distance $lane $cluster] $lane $cluster]
  }
}
set chosen [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair - lane cluster
  if {[dict exists $chosen $lane] || $cluster in [dict values $chosen]} continue
  dict set chosen $lane $cluster
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $chosen $lane]} {
    dict set chosen $lane none
  }
}

proc lane_cost {lane cluster} {
  expr {$cluster eq "none" ? 0.0 : [cluster_distance $lane $cluster]}
}

set improved 1
while {$improved} {
  set improved 0
  for {set first 0} {$first < $lanes} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $lanes} {incr second} {
      set a [dict get $chosen $first]
      set b [dict get $chosen $second]
      set now [expr {[lane_cost $first $a] + [lane_cost $second $b]}]
      set swapped [expr {[lane_cost $first $b] + [lane_cost $second $a]}]
      if {$swapped < $now - 1e-6} {
        dict set chosen $first $b
        dict set chosen $second $a
        set improved 1
      }
    }
  }
}
dict for {lane cluster} $chosen {
  if {$cluster eq "none"} {
    dict set chosen $lane [lindex [lsort -real -index 1 [lmap name $history_clusters {list $name [cluster_distance $lane $name]}]] 0 0]
  }
}

# Cells of the detect and the join
# ASAP7's scan register has only QN, so its lanes read each energy bit either from QN or from
# the inverter that feeds stage2_energy, and the join gives the soft class onto the net that
# held stage1_hard's QN. IHP's register has Q, and its join gives the hard class through the
# cluster's inverter.
set recipe(asap7) {
  nor2  pair01     {A n0 B n1}
  nor2  pair23     {A n2 B n3}
  and2  pair45     {A e4 B e5}
  maj   pair67     {A e6 B e7}
  aoi21 pair89_n   {A1 e8 A2 e9}
  nand2 low_n      {A pair01 B pair23}
  nand2 high_n     {A pair45 B pair67}
  or2   eight_n    {A low_n B high_n}
  mux   class_n    {A1 hard_n A2 eight_n B1 hard_n B2 pair89_n}
}
set recipe(ihp) {
  nand2 pair01_n   {A e0 B e1}
  nand2 pair23_n   {A e2 B e3}
  aoi22 pair45_n   {A1 e4 A2 e5}
  oai21 pair67_n   {A1 e6 B1 e7}
  and2  pair89     {A e8 B e9}
  nor2  low        {A pair01_n B pair23_n}
  nor2  high       {A pair45_n B pair67_n}
  mux   eight      {A1 low S high}
  aoi21 class_n    {A1 eight A2 pair89 B1 hard}
  inv   class      {A class_n}
}
set kit $::env(PLATFORM)
if {$kit eq "ihp-sg13g2"} {
  set kit ihp
}

set patch [open $::env(PATCH_OUT) w]
puts $patch "# Layout patch of ECO saturated_hard on [file tail $::env(BASE_DB)] ($kit): a tower of 1023 is hard at"
puts $patch "# stage 2 of every lane. Written by eco/saturated_hard/write_patch.tcl from the released database"
puts $patch "# and its spare record; do not edit by hand."
set table [open $::env(TABLE_OUT) w]
puts $table "# lane cluster unit distance_um cells, written by eco/saturated_hard/write_patch.tcl"

for {set lane 0} {$lane < $lanes} {incr lane} {
  set cluster [dict get $chosen $lane]
  set prefix "lane${lane}"
  set hard_register [lane_register $lane stage1_hard]
  set hard_out [output_iterm $hard_register]
  set hard_net_pin [pin_name $hard_out]

  # Energy bits in both senses where the layout has them
  set source [dict create]
  if {$kit eq "asap7"} {
    dict set source hard_n "net of $hard_net_pin"
  } else {
    dict set source hard "net of $hard_net_pin"
  }
  for {set bit 0} {$bit < $energy_bits} {incr bit} {
    set register_out [output_iterm [lane_register $lane "stage1_energy\[$bit\]"]]
    if {[[$register_out getMTerm] getName] eq "QN"} {
      dict set source n$bit "net of [pin_name $register_out]"
      set inverter [find_inverter [$register_out getNet]]
      if {$inverter ne ""} {
        dict set source e$bit "net of [pin_name [output_iterm $inverter]]"
      }
    } else {
      dict set source e$bit "net of [pin_name $register_out]"
    }
  }

  lassign [dict get $clusters $cluster] unit
  set distance [cluster_distance $lane $cluster]
  puts $patch "\n# lane $lane: cluster $cluster ($unit), [format %.1f $distance] um from the lane's stage 1 registers"
  set lines {}
  set count 0
  foreach {function label pins} $recipe($kit) {
    set names [expr {[dict exists $free $cluster:$function] ? [dict get $free $cluster:$function] : {}}]
    if {![llength $names]} {
      stop "cluster $cluster has no free $function for lane $lane"
    }
    dict set free $cluster:$function [lrange $names 1 end]
    puts $patch "take [lindex $names 0] as ${prefix}_$label"
    incr count
    foreach {pin from} $pins {
      if {[dict exists $source $from]} {
        lappend lines "move ${prefix}_$label/$pin to [dict get $source $from]"
      } elseif {[regexp {^(e\d+|n\d+|hard|hard_n)$} $from]} {
        stop "lane $lane has no net for $from"
      } else {
        lappend lines "move ${prefix}_$label/$pin to ${prefix}_$from"
      }
    }
    set out_pin [expr {$kit eq "ihp" && $function in {and2 mux} ? "X" : "Y"}]
    lappend lines "move ${prefix}_$label/$out_pin to new ${prefix}_$label"
  }
  puts $patch [join $lines "\n"]

  # Stage 2 loads of stage1_hard onto the class
  set class_net [expr {$kit eq "asap7" ? "${prefix}_class_n" : "${prefix}_class"}]
  set loads {}
  foreach iterm [[$hard_out getNet] getITerms] {
    if {[$iterm isInputSignal] && ![is_scan_input $iterm]} {
      lappend loads [pin_name $iterm]
    }
  }
  if {![llength $loads]} {
    stop "stage1_hard of lane $lane has no load to move"
  }
  puts $patch "move [join $loads { }] to $class_net"
  puts $table "$lane $cluster $unit [format %.1f $distance] $count"
}
close $patch
close $table
puts "patch written: $::env(PATCH_OUT)"
