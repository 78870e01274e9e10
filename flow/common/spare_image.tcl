# Picture of the spare-cell clusters over the placement of a DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Highlight groups: logic spares, the register and clock gate, tie cells
set groups [dict create 0 {} 1 {} 2 {}]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_c\d+_(\w+)_\d+$} $name -> function]} {
    switch -- $function {
      reg - icg { dict lappend groups 1 $name }
      tielo - tiehi { dict lappend groups 2 $name }
      default { dict lappend groups 0 $name }
    }
  }
}
set count [tcl::mathop::+ {*}[lmap {group names} $groups { llength $names }]]
if {$count == 0} {
  utl::error FLW 940 "Spare image: the layout has no spare cells."
}
puts "Spare image: $count spare cells"

# save_image needs the viewer's display controls, which exist once the viewer has started.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  dict for {group names} $groups {
    foreach name $names {
      select -type Inst -name $name -highlight $group
    }
  }
  gui::clear_selections
  save_image -width $::env(LAYOUT_IMAGE_WIDTH) $::env(LAYOUT_IMAGE)
} false
