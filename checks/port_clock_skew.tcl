# Clock arrival at the port registers at one corner, against the mean over every register

proc fail { message } {
  puts "PORT CLOCK SKEW FAIL: $message"
  exit 1
}

proc ns { time } {
  expr { [sta::time_ui_sta $time] * 1e9 }
}

# LAYOUT is a DEF, or an ODB that openroad wrote. SPEF is left empty before routing.
foreach name { LEF_FILES LIB_FILES LAYOUT TIMING_SDC SKEW_PERCENT SKEW_LIMIT_NS } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set spef ""
if { [info exists ::env(SPEF)] } {
  set spef $::env(SPEF)
}
foreach path [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(LAYOUT) $::env(TIMING_SDC) $spef] {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
}

# Layout and constraints
set reading {
  foreach path $::env(LIB_FILES) {
    read_liberty $path
  }
  if { [file extension $::env(LAYOUT)] eq ".odb" } {
    read_db $::env(LAYOUT)
  } else {
    foreach path $::env(LEF_FILES) {
      read_lef $path
    }
    read_def $::env(LAYOUT)
  }
  read_sdc $::env(TIMING_SDC)
  if { $spef ne "" } {
    read_spef $spef
    set_propagated_clock [all_clocks]
  }
}
if { [catch $reading message] } {
  fail "cannot read the inputs: $message"
}

# Clock latency at every register, as its timing checks see it
# A setup check captures with the early clock and a hold check with the late one. Each
# register counts with the midpoint of the two. The clock pin's own arrival would ignore
# the latencies of an ideal clock.
set ends [find_timing_paths -path_delay min_max -to [all_registers -edge_triggered -data_pins] \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set early [dict create]
set late [dict create]
foreach end $ends {
  set name [get_full_name [[$end pin] instance]]
  set latency [expr { [$end target_clk_delay] * 1e9 }]
  if { [$end min_max] eq "max" } {
    dict set early $name [expr { [dict exists $early $name] ? min($latency, [dict get $early $name]) : $latency }]
  } else {
    dict set late $name [expr { [dict exists $late $name] ? max($latency, [dict get $late $name]) : $latency }]
  }
}
set arrival [dict create]
set untimed 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [$pin instance]]
  if { ![dict exists $early $name] && ![dict exists $late $name] } {
    incr untimed
    continue
  }
  set first [expr { [dict exists $early $name] ? [dict get $early $name] : [dict get $late $name] }]
  set last [expr { [dict exists $late $name] ? [dict get $late $name] : [dict get $early $name] }]
  dict set arrival $name [list $first $last [expr { ($first + $last) / 2 }]]
}
if { [dict size $arrival] == 0 } {
  fail "no timed registers"
}
set mean [expr { [tcl::mathop::+ {*}[lmap item [dict values $arrival] { lindex $item 2 }]] / [dict size $arrival] }]
set first [tcl::mathfunc::min {*}[lmap item [dict values $arrival] { lindex $item 0 }]]
set last [tcl::mathfunc::max {*}[lmap item [dict values $arrival] { lindex $item 1 }]]

# Port registers
# The first registers behind the stream and stall inputs, and the last ones before the
# stream outputs. Clock gates fed by result_stall are no sinks of the tree and are left out.
set inputs [get_ports {tower_valid tower_start tower_config tower_data[*] result_stall}]
set outputs [get_ports {tower_ready result_valid result_readback result_data[*]}]
set port_registers [dict create]
set gates 0
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if { [$pin is_top_level_port] } {
    continue
  }
  set name [get_full_name [$pin instance]]
  if { [dict exists $arrival $name] } {
    dict set port_registers $name input
  } elseif { [get_property [$pin instance] is_clock_gate] } {
    incr gates
  } else {
    fail "[get_full_name $pin] is behind an input, but neither a timed register nor a clock gate"
  }
}
set input_count [dict size $port_registers]
set output_count 0
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if { [$pin is_top_level_port] } {
    continue
  }
  set name [get_full_name [$pin instance]]
  if { ![dict exists $arrival $name] } {
    fail "[get_full_name $pin] drives an output, but is no timed register"
  }
  dict set port_registers $name output
  incr output_count
}
if { $input_count == 0 || $output_count == 0 } {
  fail "no port registers found on the input or the output side"
}

# Arrival at the port registers
set bar [expr { max($::env(SKEW_PERCENT) / 100.0 * [ns [get_property [get_clocks clk] period]], $::env(SKEW_LIMIT_NS)) }]
set offsets {}
foreach name [dict keys $port_registers] {
  lappend offsets [list [expr { [lindex [dict get $arrival $name] 2] - $mean }] $name]
}
set offsets [lsort -real -index 0 $offsets]
set low [lindex $offsets 0 0]
set high [lindex $offsets end 0]
set over {}
foreach item $offsets {
  if { abs([lindex $item 0]) > $bar } {
    lappend over $item
  }
}

puts "Layout [file tail $::env(LAYOUT)], Liberty [file tail [lindex $::env(LIB_FILES) 0]] and [expr { [llength $::env(LIB_FILES)] - 1 }] more, parasitics [expr { $spef eq "" ? "none" : [file tail $spef] }]"
puts [format "Registers: %d timed (%d untimed), clock insertion delay %.4f to %.4f ns, mean %.4f ns" \
        [dict size $arrival] $untimed $first $last $mean]
puts [format "Port registers: %d behind inputs, %d before outputs (%d clock gates behind inputs left out)" \
        $input_count $output_count $gates]
puts [format "Port registers: arrival %.4f to %.4f ns, skew %.4f ns, %+.4f to %+.4f ns from the mean" \
        [expr { $mean + $low }] [expr { $mean + $high }] [expr { $high - $low }] $low $high]
puts [format "Bar: within %.4f ns of the mean (%s%% of the period or %s ns, whichever is larger)" \
        $bar $::env(SKEW_PERCENT) $::env(SKEW_LIMIT_NS)]

if { [llength $over] > 0 } {
  foreach item [lrange $over 0 9] {
    puts [format "  %s %+.4f ns from the mean" [lindex $item 1] [lindex $item 0]]
  }
  fail "[llength $over] of [dict size $port_registers] port registers clocked further than [format %.4f $bar] ns from the mean"
}
if { $spef eq "" } {
  fail "no parasitics given, so the clocks are ideal and the skew was not measured"
}
puts [format "PORT CLOCK SKEW PASS: port registers within %.4f ns of the mean" $bar]
