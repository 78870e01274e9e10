# Parasitics of the final layout, one SPEF for each extraction corner of the sign-off

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)

# The corners differ only by a factor on ground and coupling capacitance. The factor counts
# from the extracted values each time, not from the last one.
foreach {spef scale} $::env(SPEF_SCALES) {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef [file join $::env(SPEF_DIR) $spef]
  puts "SPEF: $spef, capacitance times $scale"
}
