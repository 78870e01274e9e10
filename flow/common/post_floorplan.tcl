# Pins, then the scan flops

source $::env(FLOW_SCRIPTS)/common/pins.tcl

if {[file exists $::env(FLOW_SCRIPTS)/common/scan_swap.tcl]} {
  source $::env(FLOW_SCRIPTS)/common/scan_swap.tcl
}
