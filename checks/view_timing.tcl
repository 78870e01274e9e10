# Port arcs of a Liberty view against the flat layout at the view's corner

proc fail { message } {
  puts "TIMING VIEW FAIL: $message"
  exit 1
}

foreach name { VIEW_LIB VIEW_NAME LIB_FILES NETLIST SPEF TIMING_SDC WORK_DIR BAR_PERCENT BAR_PS } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach path [concat $::env(VIEW_LIB) $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF) $::env(TIMING_SDC)] {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
}
set corner $::env(VIEW_NAME)
file mkdir $::env(WORK_DIR)

# Stream ports, from the layout netlist's declarations
set netlist [open $::env(NETLIST)]
set text [read $netlist]
close $netlist
if { ![regexp {module\s+(\w+)\s*\(} $text -> top] } {
  fail "no module in $::env(NETLIST)"
}
set declarations {}
set inputs {}
set outputs {}
foreach { line direction msb lsb name } [regexp -all -inline -line \
    {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
  lappend declarations [list $name [string trim $line]]
  set bits $name
  if { $msb ne "" } {
    set bits {}
    for { set index [expr { max($msb, $lsb) }] } { $index >= min($msb, $lsb) } { incr index -1 } {
      lappend bits "$name\[$index\]"
    }
  }
  if { $direction eq "input" && ([string match tower_* $name] || $name eq "result_stall") } {
    lappend inputs {*}$bits
  } elseif { $direction eq "output" && ($name eq "tower_ready" || [string match result_* $name]) } {
    lappend outputs {*}$bits
  }
}
unset text
if { [llength $inputs] == 0 || [llength $outputs] == 0 } {
  fail "no stream ports declared in $::env(NETLIST)"
}
set expected {}
foreach port $inputs {
  foreach arc { setup hold } {
    lappend expected "$port $arc rise" "$port $arc fall"
  }
}
foreach port $outputs {
  foreach arc { clock_to_output_max clock_to_output_min } {
    lappend expected "$port $arc rise" "$port $arc fall"
  }
}

# Constraints as the views are written
# The flow SDC without its port drivers, with the tree built and scan_en held low.
set sdc [open $::env(TIMING_SDC)]
set text [read $sdc]
close $sdc
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set view_sdc [file join $::env(WORK_DIR) view_$corner.sdc]
set sdc [open $view_sdc w]
puts -nonewline $sdc $text
close $sdc

proc read_constraints {} {
  set ::clock_tree_built 1
  set_case_analysis 0 [get_ports scan_en]
  source $::view_sdc
}

# Arcs at the stream ports, in seconds
# Setup and hold follow from the slack and arrival at the port, which cover every path from
# it. That holds while each such path ends at a rising-edge register of the one clock with no
# exception, as here. Clock uncertainty stays out of both, as it does in a view's checks.
proc arrival { port transition side } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $port] vertices] 0] $transition $side]
  if { $path eq "NULL" } {
    return ""
  }
  return [$path arrival]
}

proc slack { port property } {
  set value [get_property [get_ports $port] $property]
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    return ""
  }
  return [sta::time_ui_sta $value]
}

# Period less setup uncertainty, and hold uncertainty, from the paths of one input. A path end
# lives only until the next search, so each is read at once.
proc clock_terms {} {
  set port [lindex $::inputs 0]
  set setup [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] 0]
  if { $setup eq "" } {
    fail "$::corner: no setup path from $port"
  }
  set budget [expr { [$setup data_required_time] - [$setup target_clk_delay] + [$setup margin] }]
  set hold [lindex [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1] 0]
  if { $hold eq "" } {
    fail "$::corner: no hold path from $port"
  }
  set hold_uncertainty [expr { [$hold data_required_time] - [$hold target_clk_delay] - [$hold margin] }]
  return [list $budget $hold_uncertainty]
}

proc measure {} {
  lassign [clock_terms] budget hold_uncertainty
  set arcs [dict create]
  foreach port $::inputs {
    foreach transition { rise fall } {
      set late [arrival $port $transition max]
      set setup_slack [slack $port slack_max_$transition]
      if { $late ne "" && $setup_slack ne "" } {
        dict set arcs "$port setup $transition" [expr { $budget - $late - $setup_slack }]
      }
      set early [arrival $port $transition min]
      set hold_slack [slack $port slack_min_$transition]
      if { $early ne "" && $hold_slack ne "" } {
        dict set arcs "$port hold $transition" [expr { $early - $hold_slack - $hold_uncertainty }]
      }
    }
  }
  foreach port $::outputs {
    foreach transition { rise fall } {
      foreach { arc side } { clock_to_output_max max clock_to_output_min min } {
        set time [arrival $port $transition $side]
        if { $time ne "" } {
          dict set arcs "$port $arc $transition" $time
        }
      }
    }
  }
  return $arcs
}

# View in a shell
# The shell has the block's ports and holds the view's cell, so that the same constraints
# read on both sides. It is timed first, since the flat netlist defines a module of the
# cell's name, which would take the cell's place.
if { [catch { read_liberty $::env(VIEW_LIB) } message] } {
  fail "$corner: cannot read [file tail $::env(VIEW_LIB)]: $message"
}
set cells [get_lib_cells -quiet */$top]
if { [llength $cells] != 1 } {
  fail "$corner: [file tail $::env(VIEW_LIB)] has no cell $top"
}
set cell_name [get_full_name [lindex $cells 0]]
set missing [lmap port [concat clk scan_en $inputs $outputs] {
  if { [llength [get_lib_pins -quiet $cell_name/$port]] > 0 } continue
  set port
}]
if { [llength $missing] > 0 } {
  fail "$corner: the view lacks [llength $missing] ports, for example [lindex $missing 0]"
}

set shell_file [file join $::env(WORK_DIR) view_shell_$corner.v]
set shell [open $shell_file w]
set names [lmap item $declarations { lindex $item 0 }]
puts $shell "module view_shell ([join $names {, }]);"
foreach item $declarations {
  puts $shell "  [lindex $item 1]"
}
puts $shell "  $top view ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $shell "endmodule"
close $shell
if { [catch { read_verilog $shell_file; link_design view_shell; read_constraints } message] } {
  fail "$corner: cannot time the view: $message"
}
set view_arcs [measure]

# Flat layout
# The port helper of the constraints remembers the pins that got an input delay with a
# reference pin. Those of the shell are gone with it, and the list is emptied so that none of
# them is taken for a pin of the layout.
if { [namespace exists ::clock_arrival] } {
  set ::clock_arrival::referenced {}
}
set reading {
  foreach path $::env(LIB_FILES) {
    read_liberty $path
  }
  read_verilog $::env(NETLIST)
  link_design $top
  read_spef $::env(SPEF)
  read_constraints
}
if { [catch $reading message] } {
  fail "$corner: cannot read the layout: $message"
}
set layout_arcs [measure]

# Comparison
proc ps { time } {
  format %.2f [expr { $time * 1e12 }]
}

puts "Corner $corner: view [file tail $::env(VIEW_LIB)], layout [file tail $::env(NETLIST)] with [file tail $::env(SPEF)]"
puts "Bar: $::env(BAR_PERCENT)% of the layout's value or $::env(BAR_PS) ps, whichever is larger"
puts [format "%-18s %-20s %-5s %10s %10s %9s %8s" port arc edge "view ps" "layout ps" "diff ps" "bar ps"]
set unmatched {}
set over {}
set worst [dict create]
foreach key $expected {
  lassign $key port arc transition
  if { ![dict exists $view_arcs $key] || ![dict exists $layout_arcs $key] } {
    set where [expr { [dict exists $layout_arcs $key] ? "in the view" : "on the layout" }]
    lappend unmatched "$key (no path $where)"
    puts [format "%-18s %-20s %-5s  no path %s" $port $arc $transition $where]
    continue
  }
  set view [dict get $view_arcs $key]
  set layout [dict get $layout_arcs $key]
  set difference [expr { $view - $layout }]
  set bar [expr { max($::env(BAR_PERCENT) / 100.0 * abs($layout), $::env(BAR_PS) * 1e-12) }]
  set mark ""
  if { abs($difference) > $bar } {
    set mark "  over"
    lappend over [list [expr { abs($difference) }] $key]
  }
  puts [format "%-18s %-20s %-5s %10s %10s %9s %8s%s" $port $arc $transition [ps $view] [ps $layout] \
          [ps $difference] [ps $bar] $mark]
  if { ![dict exists $worst $arc] || abs($difference) > abs([lindex [dict get $worst $arc] 0]) } {
    dict set worst $arc [list $difference $port $transition]
  }
}
dict for { arc item } $worst {
  lassign $item difference port transition
  puts [format "Corner %s: worst %s difference %+.2f ps at %s %s" $corner $arc [expr { $difference * 1e12 }] \
          $port $transition]
}

if { [llength $unmatched] > 0 } {
  fail "$corner: [llength $unmatched] of [llength $expected] arcs not timed on both sides, for example [lindex $unmatched 0]"
}
if { [llength $over] > 0 } {
  lassign [lindex [lsort -real -decreasing -index 0 $over] 0] largest key
  fail "$corner: [llength $over] of [llength $expected] arcs differ beyond the bar, the most by [ps $largest] ps at $key"
}
puts "TIMING VIEW PASS: $corner, [llength $expected] arcs of [llength $inputs] inputs and [llength $outputs] outputs within the bar"
