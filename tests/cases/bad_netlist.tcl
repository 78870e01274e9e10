# Broken copies of a netlist for the failure demonstrations of the scan and four-state checks

proc fail { message } {
  puts stderr "bad_netlist: $message"
  exit 1
}

# Statement of each named instance, by its name without escapes
proc find_instances { statements names } {
  set found [dict create]
  set index 0
  foreach statement $statements {
    if { [regexp {^\s*(\S+)\s+\\?(\S+)\s*\(} $statement -> cell name] && $name in $names } {
      dict set found $name [list $index $cell]
    }
    incr index
  }
  foreach name $names {
    if { ![dict exists $found $name] } {
      fail "no instance $name"
    }
  }
  return $found
}

proc pin_net { statement pin } {
  if { ![regexp "\\.$pin\\((\[^()\]*)\\)" $statement -> net] } {
    fail "no pin $pin in: [string range $statement 0 120]"
  }
  return $net
}

proc set_pin_net { statement pin net } {
  regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($net\)" statement
  return $statement
}

lassign $argv operation input output
if { $operation ni {swap hold} || $output eq "" } {
  fail "usage: swap IN OUT PIN A B | hold IN OUT INSTANCE"
}
set file [open $input]
set statements [split [read $file] ";"]
close $file

# swap: two instances exchange the nets on one pin, such as two scan inputs.
# hold: a register's D input is tied to its own output, so no reset ever reaches it.
switch -- $operation {
  swap {
    lassign [lrange $argv 3 end] pin first second
    set found [find_instances $statements [list $first $second]]
    set first_index [lindex [dict get $found $first] 0]
    set second_index [lindex [dict get $found $second] 0]
    set first_net [pin_net [lindex $statements $first_index] $pin]
    set second_net [pin_net [lindex $statements $second_index] $pin]
    lset statements $first_index [set_pin_net [lindex $statements $first_index] $pin $second_net]
    lset statements $second_index [set_pin_net [lindex $statements $second_index] $pin $first_net]
    puts "$first.$pin now on $second_net, $second.$pin now on $first_net"
  }
  hold {
    set register [lindex $argv 3]
    set found [find_instances $statements [list $register]]
    set index [lindex [dict get $found $register] 0]
    set statement [lindex $statements $index]
    if { [regexp {\.QN\(} $statement] } {
      set output_net [pin_net $statement QN]
    } else {
      set output_net [pin_net $statement Q]
    }
    lset statements $index [set_pin_net $statement D $output_net]
    puts "$register.D now on its own output $output_net"
  }
}

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
