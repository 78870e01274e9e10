# Layout patch of the derivative's spare rehearsal, written from the released database, its spare
# record and the spare check's report on that database

read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set most_loads 4

source [file join [file dirname [info script]] .. patch_procs.tcl]

# A cell has a spare of its function when its master differs from a spare's master only in drive
# strength and threshold voltage (NOR2x2_ASAP7_75t_L and NOR2x1_ASAP7_75t_R, sg13g2_buf_4 and
# sg13g2_buf_1).
proc family {master} {
  if {[regexp {^(.+?)(x|xp)[0-9]+[a-z]*_ASAP7_} $master -> name]} {
    return $name
  }
  regsub {_[0-9]+$} $master {}
}

proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

proc on_clock_net {inst} {
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Spare record
set spare_function [dict create]
set spare_names {}
set channel [open $::env(SPARES_FILE)]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "spare"} continue
  lassign $fields - cluster name master function
  dict set spare_function $name $function
  dict set family_function [family $master] $function
  lappend spare_names $name
}
close $channel
if {![llength $spare_names]} {
  stop "the spare record $::env(SPARES_FILE) lists no spare"
}

# Function of a design cell, or nothing where no spare can take its place. Clock gates, tie cells
# and the clock tree's own cells stay, so the clock tree and the tie nets keep their form.
proc cell_function {inst} {
  global family_function spare_function
  if {[dict exists $spare_function [plain [$inst getName]]] || [string match spare_retired_* [$inst getName]]} {
    return ""
  }
  set name [family [[$inst getMaster] getName]]
  if {![dict exists $family_function $name]} {
    return ""
  }
  set function [dict get $family_function $name]
  if {$function in {icg tielo tiehi} || ($function ne "reg" && [on_clock_net $inst])} {
    return ""
  }
  return $function
}

# Free spares: under their own name, every output without a load
set free {}
foreach name $spare_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict get $spare_function $name] in {tielo tiehi}} continue
  set loaded 0
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set loaded 1
    }
  }
  if {!$loaded} {
    lappend free $name
  }
}

# Anchor: the first of the spare check's farthest logic cells that a spare can replace. The
# check's distances are read from its report, so that the rehearsal goes where the check finds
# the spares farthest.
set report $::env(SPARES_REPORT)
if {![file exists $report]} {
  stop "no spare report $report"
}
set channel [open $report]
set rows {}
set section 0
while {[gets $channel line] >= 0} {
  if {[string match "Farthest logic cells*" $line]} {
    set section 1
    continue
  }
  if {!$section} continue
  if {[string trim $line] eq ""} break
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 5 && [string is double -strict [lindex $fields 4]]} {
    lappend rows $fields
  }
}
close $channel
if {![llength $rows]} {
  stop "the spare report $report has no farthest logic cells"
}

set anchor ""
foreach row $rows {
  lassign $row name x y cluster far
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "the spare report names $name, which the database lacks; run the spare check on this database"
  }
  lassign [center $inst] cx cy
  if {abs($cx / $dbu - $x) > 0.01 || abs($cy / $dbu - $y) > 0.01} {
    stop "the spare report places $name at $x $y um, the database at [format {%.2f %.2f} [expr {$cx / $dbu}] [expr {$cy / $dbu}]]; run the spare check on this database"
  }
  if {[cell_function $inst] ne ""} {
    set anchor $inst
    break
  }
  puts "note: $name ([[$inst getMaster] getName]) has no spare of its function"
}
if {$anchor eq ""} {
  stop "no cell of the report's farthest list has a spare of its function"
}

# Cone: the anchor and the cells that its outputs drive, nearest first, where a spare can take
# their place. A load on a scan input or enable belongs to the chain, not to the cone.
set loads {}
foreach iterm [signal_iterms $anchor] {
  set net [$iterm getNet]
  if {![$iterm isOutputSignal] || $net eq "NULL"} continue
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {$inst eq $anchor || ![$load isInputSignal] || [[$load getMTerm] getName] in {SI SE SCD SCE}} continue
    if {[cell_function $inst] eq "" || $inst in [lmap entry $loads {lindex $entry 1}]} continue
    lappend loads [list [distance_um [center $anchor] [center $inst]] $inst]
  }
}
set cone [list $anchor {*}[lmap entry [lrange [lsort -real -index 0 $loads] 0 $most_loads-1] {lindex $entry 1}]]

# Spares: for each cell in turn, the nearest free spare of its function, as the ECO stage
# measures it
set kit $::env(PLATFORM)
if {$kit eq "ihp-sg13g2"} {
  set kit ihp
}
set patch [open $::env(PATCH_OUT) w]
set table [open $::env(TABLE_OUT) w]
puts $patch "# Written by eco/wide_rehearsal/write_patch.tcl from [file tail $::env(BASE_DB)] ($kit), its spare record and"
puts $patch "# the spare check's report; do not edit by hand."
puts $table "# Written by eco/wide_rehearsal/write_patch.tcl: cell, master, spare, label, distance from the cell in um"

set anchor_name [plain [$anchor getName]]
lassign [lindex $rows [lsearch -index 0 $rows $anchor_name]] - x y cluster far
puts $patch "\n# $anchor_name, $far um from the centre of $cluster, and the cells it drives, rebuilt from"
puts $patch "# the nearest free spares with the function unchanged"

set labels [dict create]
set index 0
foreach inst $cone {
  set function [cell_function $inst]
  set choices {}
  foreach name $free {
    if {[dict get $spare_function $name] ne $function} continue
    lappend choices [list [distance_um [center $inst] [center [$block findInst $name]]] $name]
  }
  if {![llength $choices]} {
    stop "no free $function spare is left for [plain [$inst getName]]"
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] distance spare
  set free [lsearch -all -inline -not -exact $free $spare]
  set label [expr {$index ? "load${index}_$function" : "anchor_$function"}]
  dict set labels $inst $label
  incr index

  # Pins of the old cell that the spare has under the same name
  set master [[$block findInst $spare] getMaster]
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getNet] ne "NULL" && [$master findMTerm [[$iterm getMTerm] getName]] eq "NULL"} {
      stop "[plain [$inst getName]] has pin [[$iterm getMTerm] getName], which [$master getName] lacks"
    }
  }
  puts $patch "take $spare as $label"
  puts $table [format "%-40s %-22s %-22s %-16s %5.1f" [plain [$inst getName]] [[$inst getMaster] getName] $spare \
    $label $distance]
}
close $table

# Inputs onto the old cells' nets. A register's clock, scan enable and scan input are named by
# the old register's pins, so that it keeps its leaf clock and its place in the chain.
puts $patch "\n# spare inputs onto the old cells' input nets"
foreach inst $cone {
  set label [dict get $labels $inst]
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[cell_function $inst] eq "reg" && $pin in {CLK SE SI}} {
      puts $patch "move $label/$pin to net of [plain [$inst getName]]/$pin"
    } else {
      puts $patch "move $label/$pin to [plain [$net getName]]"
    }
  }
}

puts $patch "\n# old cells retire, their inputs on tie-low pins"
puts $patch "retire [join [lmap inst $cone {plain [$inst getName]}] { }]"

puts $patch "\n# spare outputs onto the old output nets"
foreach inst $cone {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      puts $patch "move [dict get $labels $inst]/[[$iterm getMTerm] getName] to [plain [[$iterm getNet] getName]]"
    }
  }
}

# A register's spare takes its name, so the equivalence check pairs it with the base's.
foreach inst $cone {
  if {[cell_function $inst] eq "reg"} {
    puts $patch "\n# the new register takes the old one's name"
    puts $patch "rename instance [dict get $labels $inst] [plain [$inst getName]]"
  }
}
close $patch
puts "patch written: $::env(PATCH_OUT)"
