# Picture of a metal-only ECO: the spares it wired in and the nets it routed again

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Logic spares whose output drives a load
set used {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c\d+_(\w+)_\d+$} [$inst getName] -> function] || $function in {tielo tiehi}} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      lappend used [$inst getName]
    }
  }
}

# Nets with new pins, from the ECO stage's list
set nets {}
set channel [open $::env(ECO_REROUTED)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set name [lindex [regexp -all -inline {\S+} $line] 0]
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    lappend nets $net
  }
}
close $channel
if {![llength $used] || ![llength $nets]} {
  utl::error FLW 941 "ECO image: no used spare or no rerouted net found."
}
puts "ECO image: [llength $used] spares used, [llength $nets] nets routed again"

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach net $nets {
    select -type Net -name [string map {[ \\[ ] \\]} [$net getName]] -highlight 4
  }
  gui::clear_selections
  foreach name $used {
    select -type Inst -name $name -highlight 0
  }
  gui::clear_selections
  save_image -width $::env(LAYOUT_IMAGE_WIDTH) $::env(LAYOUT_IMAGE)
} false
