# Timing and abstract views of the final layout at one corner, in a session of its own

# With several corners loaded, the fast view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(LAYOUT_DB)
read_spef -corner $corner $::env(VIEW_SPEF)

# Functional constraints without the port drivers
# A driving cell on the clock port would be counted into every arc of the model, so the
# flow SDC is read from a copy without set_driving_cell. scan_en is held low, as in func.
set sdc [open $::env(FLOW_SDC_FILE)]
set text [read $sdc]
close $sdc
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set copy [file join $::env(VIEW_DIR) views_$::env(VIEW_NAME).sdc]
set sdc [open $copy w]
puts -nonewline $sdc $text
close $sdc

set ::clock_tree_built 1
set_case_analysis 0 [get_ports scan_en]
source $copy
file delete $copy

# Settings of the timer that writes the model
if {[info exists ::env(VIEW_TIMER_SETTINGS)]} {
  source $::env(VIEW_TIMER_SETTINGS)
}

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_NAME) \
  [file join $::env(VIEW_DIR) $::env(DESIGN_NAME)_$::env(VIEW_NAME).lib]

# Shapes grown together rather than whole layers blocked. The abstract still blocks the notch,
# which lef_outline.tcl then clears.
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef $::env(ABSTRACT_LEF)
}
