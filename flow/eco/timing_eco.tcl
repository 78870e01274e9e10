# Timing ECO of the speed grade on the ASAP7 product's routed database: threshold-voltage swaps of
# logic cells in place, LVT before SLVT, each kept only if hold at the fast corner stays clear

# Libraries of every corner, SLVT included
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
lassign $::env(CORNERS) slow fast

read_db $::env(BASE_DB)

# The start was laid out with RVT and LVT cells only, so the level's other libraries join its
# database here.
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef $lef
  }
}

# Routed wires of the start
# A swap keeps every cell's size, pins and wires, so the start's extraction stays the layout's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BASE_SPEF)
}

# Flow constraints at the level's period with the built tree
# scan_en is free in them, so hold is judged on the shift paths too.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s: corner %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f)" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Classes of paths, as runs/path_classes.py sorts them
proc path_class {start end} {
  if {[regexp {/(ENA|GATE)$} $end]} { return stall_to_gate }
  if {[string first / $start] < 0 || [string first / $end] < 0} { return port }
  if {[regexp {/(SI|SE|SCE|SCD)$} $end]} { return scan }
  if {[regexp {u_window_lane\.stage1_|u_column_history\.} $end]} { return lane_adder }
  if {[string first u_window_lane. $end] >= 0} { return weight_multiply }
  if {[string first u_column_reduce. $end] >= 0} { return column_reduction }
  if {[string first u_projection. $end] >= 0} { return projection }
  return control
}

proc pin_name {pin} {
  if {[catch {get_full_name $pin} name]} {
    return [get_name $pin]
  }
  return $name
}

# Cells that may change
# Logic cells only: no register, clock gate, clock-tree buffer, spare, tie, hold buffer, fill
# or tap. Hold buffers exist to slow their paths down.
proc swappable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} { return 0 }
  if {[$master isSequential] || [string match ICG* $name] || [string match TIE* $name]} { return 0 }
  if {[$master getType] ne "CORE"} { return 0 }
  if {[regexp {^(spare_|hold|FILLER|TAP|PHY)} [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc vt_of {inst} {
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt
  return $vt
}

proc twin {inst vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$vt" name
  return [[ord::get_db] findMaster $name]
}

proc endpoint_slack {pin} {
  set paths [find_timing_paths -path_delay max -corner $::slow -to $pin]
  if {$paths eq ""} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

# Worst hold slack of the paths through a cell, at the fast corner
proc hold_through {inst} {
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set paths [find_timing_paths -path_delay min -corner $::fast -through $pins]
  if {$paths eq ""} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

# Cells of a path by the delay of their arcs, largest first
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      lappend cells [list $inst [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $cells]
}

# Swap rounds
# Each failing endpoint in order of its slack takes swaps on its worst path, one cell at a time
# from the slowest arc, until it meets the target: RVT to LVT first, and only where no RVT cell
# is left on the path, a cell to SLVT when the round allows it. A swap that leaves a path through
# the cell under the hold target, or worse than it was where it was already under, is taken back
# and the cell is not tried at that threshold voltage again.
set changes {}
set refused {}
proc try_swap {inst to class endname} {
  global hold_target changes refused
  set name [$inst getName]
  if {[dict exists $refused $name $to]} { return 0 }
  set old [$inst getMaster]
  set new [twin $inst $to]
  if {$new eq "NULL"} { return 0 }
  set hold_before [hold_through $inst]
  incr ::tried
  replace_cell $name [$new getName]
  set hold_after [hold_through $inst]
  if {$hold_after < $hold_target && $hold_after < $hold_before} {
    replace_cell $name [$old getName]
    dict set refused $name $to 1
    return 0
  }
  lappend changes [list $name [$old getName] [$new getName] $class $endname]
  return 1
}

proc swap_round {moves label} {
  global setup_target slow
  set ends [find_timing_paths -path_delay max -corner $slow -slack_max $setup_target \
              -group_path_count 1000000 -endpoint_path_count 1]
  set ::tried 0
  set kept 0
  foreach end $ends {
    set endpin [get_property $end endpoint]
    set endname [pin_name $endpin]
    set class [path_class [pin_name [get_property $end startpoint]] $endname]
    while {1} {
      set path [lindex [find_timing_paths -path_delay max -corner $slow -to $endpin] 0]
      if {[get_property $path slack] >= $setup_target} break
      set cells [lmap entry [path_cells $path] { lindex $entry 0 }]
      set swapped 0
      foreach {from to} $moves {
        foreach inst $cells {
          if {[swappable $inst] && [vt_of $inst] in $from && [try_swap $inst $to $class $endname]} {
            set swapped 1
            break
          }
        }
        if {$swapped} break
      }
      if {!$swapped} break
      incr kept
    }
  }
  puts "ECO $label: [llength $ends] endpoints under $setup_target ps, $kept swaps kept of $::tried tried"
}

# Worst setup path of each class at the slow corner and worst hold path at the fast one
proc report_classes {label} {
  foreach {corner delay kind} [list $::slow max setup $::fast min hold] {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max [expr {$kind eq "setup" ? 100 : 50}]] {
      set start [pin_name [get_property $path startpoint]]
      set end [pin_name [get_property $path endpoint]]
      set class [path_class $start $end]
      set slack [get_property $path slack]
      if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $end]
      }
    }
    foreach class [lsort [dict keys $worst]] {
      lassign [dict get $worst $class] slack start end
      puts [format "ECO %s: %s %s %.1f ps %s -> %s" $label $kind $class $slack $start $end]
    }
  }
}

report_corners start
report_classes start
swap_round {R L} "LVT round"
report_corners "after LVT"
report_classes "after LVT"
swap_round {R L {R L} SL} "SLVT round"
report_corners "after SLVT"
report_classes "after SLVT"

# Endpoints still under the target
foreach path [find_timing_paths -path_delay max -corner $slow -slack_max $setup_target \
                -group_path_count 1000 -endpoint_path_count 1] {
  puts [format "ECO under target: %.1f ps %s -> %s" [get_property $path slack] \
    [pin_name [get_property $path startpoint]] [pin_name [get_property $path endpoint]]]
}

# Changed cells
set list [open $::env(ECO_CHANGES) w]
puts $list "# instance old_master new_master class endpoint"
foreach change $changes {
  puts $list [join $change " "]
}
close $list
set counts {}
foreach change $changes {
  regexp {_(R|L|SL)$} [lindex $change 1] -> old
  regexp {_(R|L|SL)$} [lindex $change 2] -> new
  dict incr counts "$old to $new"
}
puts "ECO changed cells: [llength $changes] ($counts)"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
