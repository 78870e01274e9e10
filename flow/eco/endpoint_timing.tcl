# Worst setup and hold at the endpoints that an ECO lists, in one mode at every corner

source [file join [file dirname [info script]] .. common load_layout_timing.tcl]

# Each line of the list is a label and a pin pattern.
set channel [open $::env(ECO_ENDPOINTS)]
set groups {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  regexp {^\s*(\S+)\s+(\S+)} $line -> label pattern
  set pins [get_pins -hierarchical $pattern]
  if {![llength $pins]} {
    puts "ERROR: endpoint group $label matches no pin ($pattern)"
    exit 1
  }
  lappend groups $label $pins
}
close $channel

foreach {label pins} $groups {
  foreach corner $::env(CORNERS) {
    set setup {}
    set hold {}
    foreach pin $pins {
      foreach {kind delay} {setup max hold min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
        if {$path eq ""} {
          puts "ERROR: no $kind path to [get_full_name $pin] at corner $corner"
          exit 1
        }
        lappend $kind [get_property $path slack]
      }
    }
    puts [format "endpoint %s mode %s corner %s pins %d setup %.4f hold %.4f" $label $::env(MODE) $corner \
      [llength $pins] [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
  }
}
