# Functional constraints with one port register clocked 0.8 ns late, beyond the 0.3 ns bar
source constraints/ihp/func.sdc
set_clock_latency 0.8 [get_pins {u_stream_input.ready_q$_SDFF_PP0_/CLK}]
