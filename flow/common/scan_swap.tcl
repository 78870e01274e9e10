# Scan flop swap, sourced after the floorplan

# Liberty's flop groups
#
# The timer has no call for a cell's next-state function, so the ff groups are
# read from the Liberty files themselves. A test_cell group is skipped, because
# its ff describes the cell in functional mode only.
proc scan_read_flops { files } {
  set flops [dict create]
  foreach file $files {
    set channel [open $file]
    if { [string match *.gz $file] } {
      zlib push gunzip $channel
    }
    set cell ""
    while { [gets $channel line] >= 0 } {
      if { [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name] } {
        set cell $name
        set in_ff 0
      } elseif { $cell eq "" } {
        continue
      } elseif { [regexp {^\s*test_cell\s*\(} $line] } {
        set cell ""
      } elseif { [regexp {^\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> state state_n] } {
        if { ![dict exists $flops $cell] } {
          dict set flops $cell [dict create state $state state_n $state_n \
            next_state "" clocked_on "" clear "" preset ""]
          set in_ff 1
        }
      } elseif { $in_ff && [regexp {^\s*(next_state|clocked_on|clear|preset)\s*:\s*"([^"]*)"} \
                              $line -> key value] } {
        dict set flops $cell $key [string map {" " ""} $value]
      } elseif { $in_ff && [regexp {^\s*\}} $line] } {
        set in_ff 0
      }
    }
    close $channel
  }
  return $flops
}

# Evaluate a Liberty boolean function
proc scan_eval { function values } {
  set tokens [regexp -all -inline {[A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()]} $function]
  set terms {}
  set after_operand 0
  foreach token $tokens {
    if { $token eq "'" } {
      if { [lindex $terms end] eq ")" } {
        set depth 0
        for { set i [expr { [llength $terms] - 1 }] } { $i >= 0 } { incr i -1 } {
          switch -- [lindex $terms $i] {
            ")" { incr depth }
            "(" { incr depth -1 }
          }
          if { $depth == 0 } {
            break
          }
        }
        set terms [linsert $terms $i !]
      } else {
        set terms [linsert $terms end-1 !]
      }
      continue
    }
    set starts_operand [regexp {^[!(\w]} $token]
    if { $starts_operand && $after_operand } {
      lappend terms &&
    }
    switch -regexp -- $token {
      {^[*&]$} { lappend terms && }
      {^[+|]$} { lappend terms || }
      {^[!^()]$} { lappend terms $token }
      {^[01]$} { lappend terms $token }
      default { lappend terms [dict get $values $token] }
    }
    set after_operand [regexp {^[\w)]} $token]
  }
  return [expr [join $terms " "]]
}

# All assignments of 0 and 1 to the names
proc scan_assignments { names } {
  set result [list [dict create]]
  foreach name $names {
    set extended {}
    foreach values $result {
      lappend extended [dict set values $name 0] [dict set values $name 1]
    }
    set result $extended
  }
  return $result
}

proc scan_names { functions } {
  lsort -unique [regexp -all -inline {[A-Za-z_][\w\[\]]*} [join $functions " "]]
}

# Polarity of an output against the stored bit: 1 follows it, 0 inverts it, -1 neither
proc scan_output_polarity { function flop } {
  set values [dict create [dict get $flop state] 0 [dict get $flop state_n] 1]
  set low [scan_eval $function $values]
  set values [dict create [dict get $flop state] 1 [dict get $flop state_n] 0]
  set high [scan_eval $function $values]
  if { $low == 0 && $high == 1 } {
    return 1
  } elseif { $low == 1 && $high == 0 } {
    return 0
  }
  return -1
}

proc scan_lib_pins { cell } {
  global scan_pin_cache
  set name [get_full_name $cell]
  if { [info exists scan_pin_cache($name)] } {
    return $scan_pin_cache($name)
  }
  set pins [dict create]
  foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
    set direction [get_property $pin direction]
    if { $direction ni {input output} } {
      continue
    }
    dict set pins [get_property $pin name] [dict create direction $direction \
      function [string map {" " ""} [get_property $pin function]] \
      drive [get_property $pin drive_resistance]]
  }
  set scan_pin_cache($name) $pins
  return $pins
}

# Scan twin of a plain flop
#
# A cell is a twin of a plain flop when it has the same clock, clear and preset,
# the same outputs, and two more inputs: with the enable at 0 it stores what the
# plain flop stores, and with the enable at 1 it stores the scan input, or its
# complement. Returns {enable scan_in} or an empty list.
proc scan_twin_pins { plain_flop plain_pins scan_flop scan_pins } {
  foreach key {clocked_on clear preset} {
    if { [dict get $plain_flop $key] ne [dict get $scan_flop $key] } {
      return {}
    }
  }
  set extra {}
  dict for {name pin} $scan_pins {
    if { ![dict exists $plain_pins $name] } {
      if { [dict get $pin direction] ne "input" } {
        return {}
      }
      lappend extra $name
    }
  }
  if { [llength $extra] != 2 } {
    return {}
  }
  dict for {name pin} $plain_pins {
    if { ![dict exists $scan_pins $name] \
           || [dict get $scan_pins $name direction] ne [dict get $pin direction] } {
      return {}
    }
    if { [dict get $pin direction] eq "output" } {
      set plain_polarity [scan_output_polarity [dict get $pin function] $plain_flop]
      set scan_polarity [scan_output_polarity [dict get $scan_pins $name function] $scan_flop]
      if { $plain_polarity < 0 || $plain_polarity != $scan_polarity } {
        return {}
      }
    }
  }

  set plain_next [dict get $plain_flop next_state]
  set scan_next [dict get $scan_flop next_state]
  foreach {enable scan_in} [list {*}$extra [lindex $extra 1] [lindex $extra 0]] {
    set matches 1
    set shift_values {}
    foreach values [scan_assignments [scan_names [list $plain_next $scan_next $scan_in]]] {
      dict set values $enable 0
      if { [scan_eval $scan_next $values] != [scan_eval $plain_next $values] } {
        set matches 0
        break
      }
      dict set values $enable 1
      lappend shift_values [expr { [scan_eval $scan_next $values] == [dict get $values $scan_in] }]
    }
    set shift_values [lsort -unique $shift_values]
    if { $matches && [llength $shift_values] == 1 } {
      return [list $enable $scan_in [lindex $shift_values 0]]
    }
  }
  return {}
}

# Twins of every flop in the loaded libraries
#
# A twin is looked for in the plain flop's own library, so the threshold
# voltage is kept. Of several twins the one whose output drive comes closest
# wins, then the smaller one.
set scan_files {}
foreach library [get_libs *] {
  lappend scan_files [$library filename]
}
set scan_flops [scan_read_flops [lsort -unique $scan_files]]

set cells_by_library [dict create]
set seen {}
foreach cell [get_lib_cells */*] {
  set name [get_property $cell name]
  if { $name in $seen || ![dict exists $scan_flops $name] } {
    continue
  }
  lappend seen $name
  dict lappend cells_by_library [get_name [get_property $cell library]] $cell
}

set scan_twins [dict create]
set scan_cells [dict create]
dict for {library cells} $cells_by_library {
  foreach plain $cells {
    set plain_name [get_property $plain name]
    set plain_pins [scan_lib_pins $plain]
    set best {}
    foreach scan $cells {
      set scan_name [get_property $scan name]
      set scan_pins [scan_lib_pins $scan]
      set twin [scan_twin_pins [dict get $scan_flops $plain_name] $plain_pins \
                  [dict get $scan_flops $scan_name] $scan_pins]
      if { $twin eq {} } {
        continue
      }
      lassign $twin enable scan_in state_polarity
      set outputs {}
      set mismatch 0.0
      dict for {pin_name pin} $scan_pins {
        if { [dict get $pin direction] ne "output" } {
          continue
        }
        set polarity [scan_output_polarity [dict get $pin function] [dict get $scan_flops $scan_name]]
        if { $polarity >= 0 } {
          lappend outputs [list $pin_name [expr { $polarity == $state_polarity ? 0 : 1 }]]
        }
        if { [dict exists $plain_pins $pin_name] } {
          set plain_drive [dict get $plain_pins $pin_name drive]
          set scan_drive [dict get $pin drive]
          if { $plain_drive > 0 && $scan_drive > 0 } {
            set mismatch [expr { $mismatch + abs(log($scan_drive / $plain_drive)) }]
          }
        }
      }
      # a non-inverting scan output first
      set outputs [lsort -integer -index 1 $outputs]
      dict set scan_cells $scan_name [list $enable $scan_in {*}[lindex $outputs 0]]
      set rank [list $mismatch [get_property $scan area]]
      if { $best eq {} || [lindex $rank 0] < [lindex $best 0] - 1e-6 \
             || (abs([lindex $rank 0] - [lindex $best 0]) <= 1e-6 \
                 && [lindex $rank 1] < [lindex $best 1]) } {
        set best [list {*}$rank $scan_name]
      }
    }
    if { $best ne {} } {
      dict set scan_twins $plain_name [lindex $best 2]
    }
  }
}

# Scan cells for the stitch
#
# Each entry is the cell, its enable, scan input and scan output pins, and 1 where
# the output inverts the scan input.
set block [ord::get_db_block]
set record {}
dict for {name pins} $scan_cells {
  lappend record [list $name {*}$pins]
}
set property [odb::dbStringProperty_find $block scan_cells]
if { $property ne "NULL" } {
  odb::dbProperty_destroy $property
}
odb::dbStringProperty_create $block scan_cells $record
dict for {plain scan} $scan_twins {
  puts "Scan twin of $plain: $scan [dict get $scan_cells $scan]"
}

# Swap
set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" || [$enable_port getNet] eq "NULL" } {
  utl::error FLW 901 "Scan swap: no net on port scan_en."
}
set enable_net [$enable_port getNet]
set db [ord::get_db]
set swapped [dict create]
set missing [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [dict exists $scan_cells $master_name] } {
    continue
  }
  if { ![dict exists $scan_twins $master_name] } {
    if { [dict exists $scan_flops $master_name] } {
      dict incr missing $master_name
    }
    continue
  }
  set scan_name [dict get $scan_twins $master_name]
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster $scan_name] "${name}_scan_swap"]
  if { [$inst isPlaced] } {
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin_name] connect $net
  }
  [$twin findITerm [lindex [dict get $scan_cells $scan_name] 0]] connect $enable_net
  odb::dbInst_destroy $inst
  $twin rename $name
  dict incr swapped "$master_name -> $scan_name"
}

dict for {pair count} $swapped {
  puts "Scan swap: $count x $pair"
}
if { [dict size $missing] > 0 } {
  utl::error FLW 902 "Scan swap: flops without a scan twin: $missing"
}
