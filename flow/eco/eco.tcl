# ECO on the routed database

# Libraries of every corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

read_db $::env(ROUTED_DB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Routed wires, read for each corner
# Where the flow names a SPEF for each corner, the hand-off's extraction runs on a DEF of the
# layout, so the repair sees the sign-off's parasitics. The router's own extraction prices IHP's
# vias at the platform's estimate of 2 ohms, against the kit's 20, and has no corner factor.
proc read_routed_parasitics {} {
  if {$::env(ECO_CORNER_SPEFS) eq ""} {
    set spef $::env(RESULTS_DIR)/5_4_routed.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    return
  }

  set ::env(LAYOUT_DEF) $::env(RESULTS_DIR)/5_4_routed.def
  set ::env(SPEF_DIR) $::env(RESULTS_DIR)
  foreach spef $::env(ECO_CORNER_SPEFS) {
    file delete [file join $::env(SPEF_DIR) $spef]
  }
  write_def $::env(LAYOUT_DEF)
  exec {*}$::env(ECO_EXTRACTION) >& $::env(LOG_DIR)/5_4_eco_extract.log
  foreach corner $::env(CORNERS) spef $::env(ECO_CORNER_SPEFS) {
    read_spef -corner $corner [file join $::env(SPEF_DIR) $spef]
  }
}
read_routed_parasitics

# Flow constraints with the built tree
# scan_en is free in them, so hold is judged on the shift paths too.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s: corner %s setup %.3f (TNS %.3f) hold %.3f (TNS %.3f)" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Cell places and net pins, to find the nets that a repair touched
proc layout_snapshot {} {
  set places {}
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return [list $places $pins]
}

proc touched_nets {before} {
  lassign $before old_places old_pins
  lassign [layout_snapshot] new_places new_pins
  set touched {}
  dict for {name pins} $new_pins {
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set block [ord::get_db_block]
  dict for {name place} $new_places {
    if {[dict exists $old_places $name] && [dict get $old_places $name] eq $place} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  return [lmap name [dict keys $touched] { $block findNet $name }]
}

report_corners before

# Repair rounds
# Fillers leave the rows so that new and resized cells find room. The nets whose pins
# changed or moved lose their wires and are routed again; the others keep theirs. The rows
# are filled before the router runs, as in the main flow.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {[worst_slack -max] >= $setup_margin && [worst_slack -min] >= $hold_margin} break

  remove_fillers
  set before [layout_snapshot]
  global_route -start_incremental
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  check_placement

  set touched [touched_nets $before]
  puts "ECO round $round: [llength $touched] nets to route again"
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt -verbose 0
  global_connect

  read_routed_parasitics
  source $::env(FLOW_SDC_FILE)
  report_corners "after round $round"
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5
report_design_area

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
