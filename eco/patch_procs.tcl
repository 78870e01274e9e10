# Procedures of the layout patch generators (eco/*/write_patch.tcl)

proc plain {name} {
  string map {\\ {}} $name
}

proc stop {text} {
  puts "ERROR: $text"
  exit 1
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The generator sets dbu from the block before it measures.
proc distance_um {a b} {
  global dbu
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}
}
