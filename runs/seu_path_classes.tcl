# Worst setup path of the upset-protected derivative's three watched classes on a placed or routed
# database at one corner, with slack, cells and the Manhattan length of its nets:
#   laypnr -exit runs/seu_path_classes.tcl
# with LAYOUT_DB, TIMING_SDC, LIB_FILES, and SET_RC_TCL for a placed database (ideal clocks,
# estimated wires) or LAYOUT_SPEF for a routed one (propagated clocks, extracted wires).

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
  set ::clock_tree_built 1
  source $::env(TIMING_SDC)
} else {
  source $::env(TIMING_SDC)
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_point {pin} {
  upvar dbu dbu block block
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  lassign [$iterm getAvgXY] found x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] -filter "lib_pin_name == GATE"]
set classes [list \
  "floor to input slice cut" [get_cells u_config_store.g_floor_replica*.bits*] [get_cells u_stream_input.g_slice*.cut_q*] \
  "stall to clock-gate enable" [get_ports result_stall] $gate_enables \
  "header banks to lanes" [get_cells u_event_header.*] [get_cells g_lane*.u_window_lane.*]]

foreach {name from to} $classes {
  set path [lindex [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1] 0]
  if {$path eq ""} {
    puts "Class $name: no path"
    continue
  }
  set cells 0
  set length 0.0
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set here [pin_point $pin]
    if {$previous ne {} && [get_property $pin direction] eq "input"} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      incr cells
    }
    set previous $here
  }
  puts [format "Class %s: slack %.3f ns, %d cells, %.0f um of nets, %s -> %s" $name \
    [expr {[get_property $path slack] / 1.0}] $cells $length \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
