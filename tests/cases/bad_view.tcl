# Copy of a Liberty view with one timing group of one pin moved by a number of picoseconds
# Usage: tclsh bad_view.tcl IN.lib OUT.lib PIN TIMING_TYPE PICOSECONDS

proc fail { message } {
  puts stderr "bad_view: $message"
  exit 1
}

if { $argc != 5 } {
  fail "usage: bad_view.tcl IN.lib OUT.lib PIN TIMING_TYPE PICOSECONDS"
}
lassign $argv input output pin type shift

set file [open $input]
set text [read $file]
close $file

if { ![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit] } {
  fail "no time unit of 1ps or 1ns in $input"
}
set shift [expr { $unit eq "ns" ? $shift / 1000.0 : double($shift) }]

# Timing group of the pin
set pin_start [string first "pin(\"$pin\")" $text]
if { $pin_start < 0 } {
  fail "no pin $pin in $input"
}
set pin_end [string first "\n    pin(" $text [expr { $pin_start + 1 }]]
if { $pin_end < 0 } {
  set pin_end [string length $text]
}
set type_at [string first "timing_type : $type;" $text $pin_start]
if { $type_at < 0 || $type_at > $pin_end } {
  fail "pin $pin has no $type group"
}
set group_start [string last "timing()" $text $type_at]
set depth 0
for { set index [string first "\{" $text $group_start] } { $index < $pin_end } { incr index } {
  set character [string index $text $index]
  if { $character eq "\{" } {
    incr depth
  } elseif { $character eq "\}" && [incr depth -1] == 0 } {
    break
  }
}
set group [string range $text $group_start $index]

# Every table value of the group
set edited ""
set position 0
set tables 0
foreach range [regexp -all -inline -indices {values\([^)]*\)} $group] {
  lassign $range first last
  append edited [string range $group $position [expr { $first - 1 }]]
  set table [string range $group $first $last]
  set cursor 0
  foreach number [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]+)?(?:[eE]-?[0-9]+)?} $table] {
    lassign $number from to
    append edited [string range $table $cursor [expr { $from - 1 }]]
    append edited [format %.5g [expr { [string range $table $from $to] + $shift }]]
    set cursor [expr { $to + 1 }]
  }
  append edited [string range $table $cursor end]
  set position [expr { $last + 1 }]
  incr tables
}
append edited [string range $group $position end]
if { $tables == 0 } {
  fail "the $type group of $pin has no tables"
}

set file [open $output w]
puts -nonewline $file [string replace $text $group_start $index $edited]
close $file
puts "bad_view: $pin $type moved by $shift $unit in $tables tables"
