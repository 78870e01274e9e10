# Bruchsal-MET on ASAP7, functional constraints (ps, fF)

# clk
# A mode file that sources this one sets clock_period first; the flow takes the func clock.
if {![info exists clock_period]} {
    set clock_period 1000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# tower stream
set tower_inputs [get_ports {tower_valid tower_start tower_config tower_data[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $clock_period}] $tower_inputs
set_input_delay {*}$outside -min 0 $tower_inputs
set_output_delay {*}$outside -max [expr {0.45 * $clock_period}] [get_ports tower_ready]
set_output_delay {*}$outside -min 0 [get_ports tower_ready]

# result stream
set_input_delay {*}$outside -max [expr {0.50 * $clock_period}] [get_ports result_stall]
set_input_delay {*}$outside -min 0 [get_ports result_stall]
set result_outputs [get_ports {result_valid result_readback result_data[*]}]
set_output_delay {*}$outside -max [expr {0.55 * $clock_period}] $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# reset
# rst_n is registered once at its pin, so it gets the budget of a stream input.
set_input_delay {*}$outside -max [expr {0.40 * $clock_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
# scan_en has no case analysis here, so that repair sees the shift paths and buffers them for hold.
# It changes only between shift and capture, and takes a stream input's budget, which leaves room for its buffer tree.
# The chains run to the chip's test pins across the die, so scan_in and scan_out leave half the period outside.
set_input_delay {*}$outside -max [expr {0.40 * $clock_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max [expr {0.50 * $clock_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $clock_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
