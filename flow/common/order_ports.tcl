# Netlist with its module's ports in the order of a reference netlist (the RTL's)
# Usage: tclsh order_ports.tcl REFERENCE.v NETLIST.v OUT.v

lassign $argv reference_file netlist_file out_file

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# Port names in the reference header
set reference [read_file $reference_file]
if {![regexp {module\s+(\S+?)\s*\(([^;]*)\);} $reference -> top port_text]} {
  error "no module header in $reference_file"
}
set order [regexp -all -inline {[A-Za-z_][A-Za-z0-9_$]*} $port_text]

set netlist [read_file $netlist_file]
if {![regexp -indices "module\\s+$top\\s*\\(\[^;\]*\\);" $netlist header]} {
  error "no module $top in $netlist_file"
}
lassign $header header_start header_end
set body [string range $netlist [expr {$header_end + 1}] end]
set old_ports [regexp -all -inline {[A-Za-z_][A-Za-z0-9_$]*} \
  [lindex [regexp -inline {\(([^;]*)\);} [string range $netlist $header_start $header_end]] 1]]
if {[lsort $old_ports] ne [lsort $order]} {
  error "the ports of $netlist_file differ from those of $reference_file"
}

# Port declarations follow the header, one a line; they take the same order.
set lines [split $body "\n"]
set declarations {}
set rest_start 0
foreach line $lines {
  if {[regexp {^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;} $line -> direction range name]} {
    dict set declarations $name $line
    incr rest_start
  } elseif {[string trim $line] eq "" && [dict size $declarations] == 0} {
    incr rest_start
  } else {
    break
  }
}

set out [open $out_file w]
puts -nonewline $out [string range $netlist 0 [expr {$header_start - 1}]]
puts $out "module $top ([join $order {, }]);"
foreach name $order {
  puts $out [dict get $declarations $name]
}
puts -nonewline $out [join [lrange $lines $rest_start end] "\n"]
close $out
