# Pictures of the upset-protected derivative's placement: the table slices and the three copies
# of the voted registers (LAYOUT_VIEW=units), or a close view of one table block and the copies
# beside it (LAYOUT_VIEW=separation)
#   QT_QPA_PLATFORM=offscreen LEF_FILES=... LAYOUT_DEF=... LAYOUT_IMAGE=... openroad -exit runs/seu_images.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Names are globs on the DEF's escaped names, so ?? stands for the escaped bracket.
set view $::env(LAYOUT_VIEW)
if {$view eq "separation"} {
  # one word of the table (entry 48, in the block of read group 6) against the rest, the word
  # that read step 2 keeps, in the same block, and the copies
  set groups {
    0 {u_config_store.g_entry??[0-9]*.value* u_config_store.group_entry*}
    1 {u_config_store.g_entry??48??.value* u_config_store.g_entry??48??.u_*_gate.u_cell}
    2 {*.g_*replica??0??.*}
    3 {*.g_*replica??1??.*}
    4 {*.g_*replica??2??.*}
    5 {u_config_store.read_word*}
  }
} else {
  set groups {
    0 {u_config_store.g_entry* u_config_store.group_entry* u_config_store.read_word*}
    1 {*.g_*replica??0??.*}
    2 {*.g_*replica??1??.*}
    3 {*.g_*replica??2??.*}
    4 {g_lane* u_column_history.g_lane* u_event_header.g_lane* u_stream_input.g_slice*}
    5 {u_projection*}
    6 {u_column_reduce*}
    7 {u_result_output*}
  }
}

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $group
    }
  }
  gui::clear_selections
  gui::fit
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$view eq "separation"} {
    save_image -area $::env(LAYOUT_WINDOW) -width $::env(LAYOUT_IMAGE_WIDTH) $::env(LAYOUT_IMAGE)
  } else {
    save_image -width $::env(LAYOUT_IMAGE_WIDTH) $::env(LAYOUT_IMAGE)
  }
} false
