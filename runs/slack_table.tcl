# Worst setup path to every endpoint at the slow corner and worst hold path at the fast one, of a
# routed layout in one mode, as tables that runs/path_classes.py reads: TABLE_DIR/timing/MODE/CORNER/sta.tsv

source [file join [file dirname [info script]] .. flow common load_layout_timing.tcl]

proc pin_name {pin} {
  if {[catch {get_full_name $pin} name]} {
    return [get_name $pin]
  }
  return $name
}

lassign $::env(CORNERS) slow fast
foreach {corner delay kind} [list $slow max setup $fast min hold] {
  set folder [file join $::env(TABLE_DIR) timing $::env(MODE) $corner]
  file mkdir $folder
  set table [open [file join $folder sta.tsv] w]
  set count 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    set end [pin_name [get_property $path endpoint]]
    set start [pin_name [get_property $path startpoint]]
    puts $table [format "slack\t%s\t%s\t0\t%.6f\t%s\t%s" $delay $kind [expr {$slack / 1000.0}] $end $start]
    incr count
  }
  close $table
  puts "Slack table: $::env(MODE) $corner $kind, $count endpoints, worst [format %.1f [worst_slack -$delay -corner $corner]] ps"
}
