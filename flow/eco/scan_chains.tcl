# Scan chains of an ECO variant, traced in its netlist and held to the base table

foreach library $::env([string toupper [lindex $::env(CORNERS) 0]]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}

# Scan cells as the swap recorded them: enable, scan input, scan output, inverting
set property [odb::dbStringProperty_find $block scan_cells]
if {$property eq "NULL"} {
  error "ECO scan chains: the layout records no scan cells"
}
set scan_cells [dict create]
foreach entry [$property getValue] {
  dict set scan_cells [lindex $entry 0] [lrange $entry 1 end]
}

set kinds [dict create]
proc cell_kind {master} {
  global kinds
  if {![dict exists $kinds $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind other
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind inverter
    }
    dict set kinds $master $kind
  }
  dict get $kinds $master
}

# Scan inputs and output ports that a net reaches through buffers and inverters, each with
# the parity of the inverters on its way
proc reach {net inverted} {
  global scan_cells visited
  if {[dict exists $visited $net]} {
    return {}
  }
  dict set visited $net 1
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_cells $master]} {
      if {[[$iterm getMTerm] getName] eq [lindex [dict get $scan_cells $master] 1]} {
        lappend found [list flop $inst $inverted]
      }
      continue
    }
    set kind [cell_kind $master]
    if {$kind eq "other"} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[reach [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  return $found
}

proc describe {item} {
  lassign $item kind object
  expr {$kind eq "flop" ? [plain [$object getName]] : $object}
}

# Trace
# A register counts as inverting when a bit reaches the next scan input or scan_out inverted
# from its own scan input. Inverters between scan_in and the first register count with it.
set chains {}
set registers [llength [lsearch -all [lmap inst [$block getInsts] {
  dict exists $scan_cells [[$inst getMaster] getName]}] 1]]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set after "scan_in\[$chain\]"
  set members {}
  set carried 0
  while {1} {
    if {$net eq "NULL"} {
      error "ECO scan chains: chain $chain stops at $after, whose scan output has no net"
    }
    set visited [dict create]
    set found [reach $net 0]
    if {[llength $found] != 1} {
      error "ECO scan chains: after $after, chain $chain reaches [llength $found] scan inputs or ports\
        ([join [lmap item $found {describe $item}] {, }])"
    }
    lassign [lindex $found 0] kind object link
    if {[llength $members]} {
      lset members end end [expr {[lindex $members end end] ^ $link}]
    } else {
      set carried $link
    }
    if {$kind eq "port"} {
      set scan_out $object
      break
    }
    set master [[$object getMaster] getName]
    lassign [dict get $scan_cells $master] - scan_in_pin scan_out_pin inverting
    lappend members [list [plain [$object getName]] $master $scan_in_pin $scan_out_pin [expr {$inverting ^ $carried}]]
    set carried 0
    if {[llength $members] > $registers} {
      error "ECO scan chains: chain $chain loops"
    }
    set after [plain [$object getName]]
    set net [[$object findITerm $scan_out_pin] getNet]
  }
  lappend chains [list $chain "scan_in\[$chain\]" $scan_out $members]
}

set channel [open $::env(CHAINS_OUT) w]
puts $channel "# Scan chains of [$block getName] after ECO $::env(ECO_NAME), traced in its netlist by flow/eco/scan_chains.tcl"
puts $channel "# chain INDEX SCAN_IN SCAN_OUT LENGTH INVERSIONS"
puts $channel "# flop INDEX POSITION INSTANCE CELL SCAN_IN_PIN SCAN_OUT_PIN INVERTING"
puts $channel "# Positions count from scan_in. Instances are named as in the netlist, without escapes."
foreach item $chains {
  lassign $item chain scan_in scan_out members
  set inversions [tcl::mathop::+ 0 {*}[lmap member $members {lindex $member end}]]
  puts $channel "chain $chain $scan_in $scan_out [llength $members] $inversions"
  set position 0
  foreach member $members {
    puts $channel "flop $chain $position [join $member { }]"
    incr position
  }
}
close $channel

# Base table, with the ECO's renames
# A register that the ECO retired leaves its place to the cell that took its name.
set renamed [dict create]
set channel [open $::env(ECO_RENAMES)]
while {[gets $channel line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] kind base variant
  if {$kind eq "instance"} {
    dict set renamed [plain $base] [plain $variant]
  }
}
close $channel

set base_ports [dict create]
set base_members [dict create]
set channel [open $::env(BASE_CHAINS)]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    chain {
      dict set base_ports [lindex $fields 1] [lrange $fields 2 3]
    }
    flop {
      lassign $fields - chain - name - - - inverting
      if {[dict exists $renamed $name] && ![string match spare_retired_* [dict get $renamed $name]]} {
        set name [dict get $renamed $name]
      }
      dict lappend base_members $chain [list $name $inverting]
    }
  }
}
close $channel

# Comparison
set differences {}
if {[llength $chains] != [dict size $base_ports]} {
  lappend differences "[llength $chains] chains against [dict size $base_ports] in the base"
}
foreach item $chains {
  lassign $item chain scan_in scan_out members
  if {![dict exists $base_ports $chain]} continue
  if {[list $scan_in $scan_out] ne [dict get $base_ports $chain]} {
    lappend differences "chain $chain runs from $scan_in to $scan_out, in the base [join [dict get $base_ports $chain] { to }]"
  }
  set expected [expr {[dict exists $base_members $chain] ? [dict get $base_members $chain] : {}}]
  if {[llength $members] != [llength $expected]} {
    lappend differences "chain $chain has [llength $members] registers, the base [llength $expected]"
  }
  set position 0
  foreach member $members want $expected {
    set got [list [lindex $member 0] [lindex $member end]]
    if {$got ne $want} {
      lappend differences "chain $chain position $position: [join $got { inverting }], the base [join $want { inverting }]"
    }
    incr position
  }
}
set count [tcl::mathop::+ 0 {*}[lmap item $chains {llength [lindex $item 3]}]]
if {[llength $differences]} {
  foreach difference [lrange $differences 0 19] {
    puts "ECO scan chains: $difference"
  }
  error "ECO scan chains: [llength $differences] differences from the base table"
}
puts "ECO scan chains: [llength $chains] chains, $count registers, equal to the base table in members, order and inversions"
