# Worst setup path to every endpoint at the slow corner and worst hold path at the fast one, of a
# routed or a placed layout in one mode, as tables that runs/path_classes.py reads:
# TABLE_DIR/timing/MODE/CORNER/sta.tsv, with the places of the paths' pins in places.tsv beside it

# A placed layout has no SPEF: its wires are estimated from the placement, with ideal clocks.
if {$::env(LAYOUT_SPEF) ne ""} {
  source [file join [file dirname [info script]] .. flow common load_layout_timing.tcl]
} else {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(LAYOUT_DB)
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  source $::env(MODE_SDC)
}

proc pin_name {pin} {
  if {[catch {get_full_name $pin} name]} {
    return [get_name $pin]
  }
  return $name
}

# Place of a pin in microns: its cell's pin or the port's shape
proc pin_place {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slash [string last / $name]
  if {$slash > 0} {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    lassign [$iterm getAvgXY] found x y
  } else {
    set box [[$block findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  format "%.3f\t%.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

lassign $::env(CORNERS) slow fast
foreach {corner delay kind} [list $slow max setup $fast min hold] {
  set folder [file join $::env(TABLE_DIR) timing $::env(MODE) $corner]
  file mkdir $folder
  set table [open [file join $folder sta.tsv] w]
  set places [open [file join $folder places.tsv] w]
  set count 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    set end [pin_name [get_property $path endpoint]]
    set start [pin_name [get_property $path startpoint]]
    puts $table [format "slack\t%s\t%s\t0\t%.6f\t%s\t%s" $delay $kind [expr {$slack / 1000.0}] $end $start]
    puts $places "$end\t[pin_place $end]"
    puts $places "$start\t[pin_place $start]"
    incr count
  }
  close $table
  close $places
  puts "Slack table: $::env(MODE) $corner $kind, $count endpoints, worst [format %.1f [worst_slack -$delay -corner $corner]] ps"
}
