# After the clock tree: the status gate's, the read steps' and the read groups' clocks made
# later, then the product's repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc delay_gate {name buffers label} {
  upvar block block dbu dbu
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    utl::error FLW 880 "Late gate: no instance $name."
  }
  set clock_pin [get_pins $name/CLK]
  set gate_box [$gate getBBox]
  set location [list [expr {double([$gate_box xMin]) / $dbu}] [expr {double([$gate_box yMax]) / $dbu}]]
  for {set stage 0} {$stage < $buffers} {incr stage} {
    set buffer [insert_buffer -buffer_cell $::env(SEU_LATE_GATE_BUFFER) -load_pins $clock_pin \
      -location $location -buffer_name ${label}_clock_delay -net_name ${label}_clock_delay]
    set_dont_touch $buffer
  }
  puts "Late gate: $buffers buffers of $::env(SEU_LATE_GATE_BUFFER) in front of the clock pin of $name"
}

# Status gate
# The status registers load when step 2 of the read finds an uncorrectable word, so the status
# gate's enable comes from the step-2 decoder in the same cycle, and its gating check is taken
# at the gate's own clock pin, which the tree puts ahead of the registers by the gate's delay and
# its branch. A short chain of buffers in front of that pin moves the gate and its 24 registers
# later by the chain's delay. The paths out of them had over 1.7 ns to spare (they reach only
# the read-back word and the counters' own inputs), and hold repair below covers the paths into
# them.
delay_gate $::env(SEU_LATE_GATE) $::env(SEU_LATE_GATE_BUFFERS) status

# Read step 2
# The row flags' copies that start the worst paths into the step's register sit behind gates
# of their own, whose branches reached them about 0.3 ns after the step's register in runs U34
# and U35 (+0.078 and +0.088 ns at the slow corner after the repair). Buffers in front of the
# step's gate take the register later by their delay. The kept word, whose write-back reaches
# every table gate, has a gate of its own and keeps the tree's clock: behind one buffer with the
# register its paths fell to +0.140 ns in runs U36 and U37. On its own the step's gate drives 24
# registers and the tree gave it an earlier clock, so one buffer gained nothing in run U38.
delay_gate $::env(SEU_STEP2_GATE) $::env(SEU_STEP2_GATE_BUFFERS) step2

# Read step 1
# The step's gate clocks 270 registers over all nine blocks of the lattice, so the tree takes
# its clock pin about 1.2 ns ahead of them, and the stall reached its enable with +0.103 ns to
# spare at the slow corner in run U40. A buffer in front of it takes the gate and the step later;
# the paths out of the step had +0.416 ns.
delay_gate $::env(SEU_STEP1_GATE) $::env(SEU_STEP1_GATE_BUFFERS) step1

# Read groups
# The kept word's write-back reaches the first gate of every entry, whose gating check is taken at
# the gate's clock pin. That pin hangs behind its group's gate about 1 ns ahead of the kept word's
# registers, which sit behind a gate of their own, and the path fell to +0.012 ns at the slow
# corner in run U45. A buffer in front of each group's gate takes the entries' gates and values
# later by its delay (+0.203 ns on that path in run U46). The paths out of the values into the
# first read step had 2.8 ns to spare, and hold repair below covers the paths into them.
foreach gate [get_cells $::env(SEU_GROUP_GATES)] {
  set name [get_full_name $gate]
  regexp {g_table_group\[([0-9]+)\]} $name -> group
  delay_gate $name $::env(SEU_GROUP_GATE_BUFFERS) group$group
}

source $::env(FLOW_SCRIPTS)/common/post_cts.tcl
