# Bruchsal-MET on IHP SG13G2, scan shift mode

# clk at 50 MHz
set clock_period 20.0

# scan
# scan_en is held at 1 because it stays high through a shift: every register takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Every port keeps its func share of the period, because the neighbours shift on the same clock.
source [file join [file dirname [info script]] flow.sdc]
