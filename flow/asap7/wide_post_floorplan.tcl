# Pins, then the scan flops

source $::env(FLOW_SCRIPTS)/asap7/wide_pins.tcl
source $::env(FLOW_SCRIPTS)/common/scan_swap.tcl
