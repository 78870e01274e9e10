# Scan chain table of the hand-off, from the chain file that the stitch writes
# Usage: tclsh scan_chain_table.tcl CHAINS.txt DESIGN OUT.txt

lassign $argv chains_file design out_file

# Chains and their registers
# A chain's length and count of inverting registers must agree with its register lines.
set chains [dict create]
set lengths [dict create]
set inverting [dict create]
set channel [open $chains_file]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    chain {
      lassign $fields - chain scan_in scan_out length inversions
      dict set chains $chain [list $scan_in $scan_out $length $inversions]
    }
    flop {
      set chain [lindex $fields 1]
      dict incr lengths $chain
      dict incr inverting $chain [lindex $fields end]
    }
  }
}
close $channel
if {[dict size $chains] == 0} {
  error "no chains in $chains_file"
}
dict for {chain fields} $chains {
  lassign $fields scan_in scan_out length inversions
  set counted [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
  set counted_inverting [expr {[dict exists $inverting $chain] ? [dict get $inverting $chain] : 0}]
  if {$counted != $length || $counted_inverting != $inversions} {
    error "chain $chain is given $length registers, $inversions inverting, but lists $counted, $counted_inverting inverting"
  }
}

# Table
set registers [tcl::mathop::+ {*}[dict values $lengths]]
set out [open $out_file w]
puts $out "# Scan chains of $design, from the stitch after placement, written by flow/common/scan_chain_table.tcl"
puts $out "# [dict size $chains] chains, $registers registers. Shift with scan_en high. A bit from scan_in appears at"
puts $out "# scan_out after as many clocks as the chain is long, inverted where the chain has an odd number"
puts $out "# of inverting registers."
puts $out [format "# %-4s %-13s %-13s %7s %10s" chain scan_in scan_out length inverting]
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] scan_in scan_out length inversions
  puts $out [format "%-6s %-13s %-13s %7d %10d" $chain $scan_in $scan_out $length $inversions]
}
close $out
puts "Scan chains: [dict size $chains] chains, $registers registers"
