# Picture of the clock nets of a routed DEF, the tree up to the clock gates highlighted apart
# from the trees behind them

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Nets from the clock pin through the tree builder's buffers (clkbuf_*) up to the gates
set block [ord::get_db_block]
set root_nets {}
set pending [list [[$block findBTerm $::env(CLOCK_PORT)] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend root_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clkbuf* [$inst getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set gated_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getName] ni $root_nets} {
    lappend gated_nets [$net getName]
  }
}
puts "Clock image: [llength $root_nets] nets up to the gates, [llength $gated_nets] behind them"

# save_image needs the viewer's display controls, which exist once the viewer has started.
gui::show {
  gui::fit
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $gated_nets {
    select -type Net -name $name -highlight 6
  }
  foreach name $root_nets {
    select -type Net -name $name -highlight 1
  }
  gui::clear_selections
  save_image -width $::env(LAYOUT_IMAGE_WIDTH) $::env(LAYOUT_IMAGE)
} false
