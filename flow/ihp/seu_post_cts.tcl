# After the clock tree: the status gate's clock made later, then the product's repair

# Status gate
# The status registers load when step 2 of the read finds an uncorrectable word, so the status
# gate's enable comes from the step-2 decoder in the same cycle, and its gating check is taken
# at the gate's own clock pin, which the tree puts ahead of the registers by the gate's delay and
# its branch. A short chain of buffers in front of that pin moves the gate and its 24 registers
# later by the chain's delay. The paths out of them had over 1.7 ns to spare (they reach only
# the read-back word and the counters' own inputs), and hold repair below covers the paths into
# them.
set block [ord::get_db_block]
set gate [$block findInst $::env(SEU_LATE_GATE)]
if {$gate eq "NULL"} {
  utl::error FLW 880 "Status gate: no instance $::env(SEU_LATE_GATE)."
}
set clock_pin [get_pins $::env(SEU_LATE_GATE)/CLK]
set gate_box [$gate getBBox]
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {double([$gate_box xMin]) / $dbu}] [expr {double([$gate_box yMax]) / $dbu}]]
for {set stage 0} {$stage < $::env(SEU_LATE_GATE_BUFFERS)} {incr stage} {
  set buffer [insert_buffer -buffer_cell $::env(SEU_LATE_GATE_BUFFER) -load_pins $clock_pin \
    -location $location -buffer_name status_clock_delay -net_name status_clock_delay]
  set_dont_touch $buffer
}
puts "Status gate: $::env(SEU_LATE_GATE_BUFFERS) buffers of $::env(SEU_LATE_GATE_BUFFER) in front of its clock pin"

source $::env(FLOW_SCRIPTS)/common/post_cts.tcl
