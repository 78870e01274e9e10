# Functional constraints with one port register clocked 100 ps late, beyond the 50 ps bar
source constraints/asap7/func.sdc
set_clock_latency 100 [get_pins {u_stream_input.ready_q$_SDFF_PP0_/CLK}]
