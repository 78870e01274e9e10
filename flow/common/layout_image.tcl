# Picture of a placed or routed DEF: cells coloured by unit, or the signal wiring

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Highlight groups: even lanes, odd lanes, table, projection, column sums, result register.
# A lane counts its column history, header banks and input slice. Names are globs on the
# DEF's escaped names, so ?? stands for the escaped bracket.
set units {
  0 {g_lane??[0246]* u_column_history.g_lane??[0246]* u_event_header.g_lane??[0246]* u_stream_input.g_slice??[0246]*}
  1 {g_lane??[1357]* u_column_history.g_lane??[1357]* u_event_header.g_lane??[1357]* u_stream_input.g_slice??[1357]*}
  2 {u_config_store*}
  3 {u_projection*}
  4 {u_column_reduce*}
  5 {u_result_output*}
}
set view [expr {[info exists ::env(LAYOUT_VIEW)] ? $::env(LAYOUT_VIEW) : "units"}]

# save_image needs the viewer's display controls, which exist once the viewer has started.
gui::show {
  gui::fit
  if {$view eq "wires"} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  } else {
    gui::set_display_controls "*" visible false
    foreach {group patterns} $units {
      foreach pattern $patterns {
        select -type Inst -name $pattern -highlight $group
      }
    }
    gui::clear_selections
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::env(LAYOUT_IMAGE_WIDTH) $::env(LAYOUT_IMAGE)
} false
