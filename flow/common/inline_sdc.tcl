# Copy of an SDC with the project's files that it sources written in where they are sourced,
# for tools that copy the file or read only in its folder: tclsh inline_sdc.tcl SDC ROOT OUT

lassign $argv sdc root out
set root [file normalize $root]

proc inlined {file} {
  global root
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set text {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(\[file join \[file dirname \[info script\]\].*\])\s*$} $line -> argument]} {
      set sourced [file normalize [subst [string map [list {[info script]} [list $file]] $argument]]]
      if {[string first $root/ $sourced] != 0 || ![file exists $sourced]} {
        error "$file sources $sourced, which is no file of the project"
      }
      lappend text "# from [string range $sourced [string length $root/] end]"
      lappend text {*}[inlined $sourced]
      lappend text "# end of [file tail $sourced]"
      continue
    }
    lappend text $line
  }
  return $text
}

set text [inlined [file normalize $sdc]]
set channel [open $out w]
puts $channel "# Written by make from [string range [file normalize $sdc] [string length $root/] end], with the files that it sources from the project inlined"
puts $channel [join $text "\n"]
close $channel
