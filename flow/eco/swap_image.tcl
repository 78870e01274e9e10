# Picture of a timing ECO: the cells whose threshold voltage it changed, LVT and SLVT apart

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Changed cells, from the ECO stage's list
set to_lvt {}
set to_slvt {}
set channel [open $::env(ECO_CHANGES)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign [regexp -all -inline {\S+} $line] name old new
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 942 "Swap image: $name of the change list is not in the layout."
  }
  if {[string match *_SL $new]} {
    lappend to_slvt $name
  } else {
    lappend to_lvt $name
  }
}
close $channel
if {![llength $to_lvt] && ![llength $to_slvt]} {
  utl::error FLW 943 "Swap image: the change list is empty."
}
puts "Swap image: [llength $to_lvt] cells to LVT, [llength $to_slvt] to SLVT"

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $to_lvt {
    select -type Inst -name $name -highlight 2
  }
  gui::clear_selections
  foreach name $to_slvt {
    select -type Inst -name $name -highlight 0
  }
  gui::clear_selections
  save_image -width $::env(LAYOUT_IMAGE_WIDTH) $::env(LAYOUT_IMAGE)
} false
