# Bruchsal-MET on ASAP7, functional mode

# scan
# scan_en is held at 0 because the chip keeps it low in operation: every register takes its functional input
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] flow.sdc]
