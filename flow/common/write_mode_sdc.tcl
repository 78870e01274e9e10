# Mode constraints that read on their own, resolved on the final layout at every corner

set corners [dict keys $::env(CORNER_SPEFS)]
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LAYOUT_DB)
dict for {corner spef} $::env(CORNER_SPEFS) {
  read_spef -corner $corner $spef
}

# The mode as signed off
set ::clock_tree_built 1
source $::env(MODE_SDC)

# Files of the project that the constraints source are copied in where they are sourced. Any
# other file is the helper that measures the clock arrival: it is left out, and its answer on
# this layout takes its place. It also propagates the clocks, which the copy then does itself.
set project [file normalize $::env(PROJECT_ROOT)]
set helper_commands {at_mean_arrival mean_clock_arrival}

proc arrival_words {clock} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index >= 0} {
    set pin [get_full_name [lindex $words [expr {$index + 1}]]]
    lset words [expr {$index + 1}] "\[get_pins {$pin}\]"
  }
  return "\[list [join $words { }]\]"
}

proc resolved_text {file} {
  global project
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set text {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(.+?)\s*$} $line -> argument]} {
      set caller [info script]
      info script $file
      set sourced [file normalize [subst $argument]]
      info script $caller
      if {[string first $project/ $sourced] == 0} {
        lappend text "# from [string range $sourced [string length $project/] end]"
        lappend text {*}[resolved_text $sourced]
        lappend text "# end of [file tail $sourced]"
      } else {
        lappend text "set_propagated_clock \[all_clocks\]"
      }
      continue
    }
    while {[regexp {\[at_mean_arrival\s+(\S+?)\]} $line whole clock]} {
      set at [string first $whole $line]
      set line [string replace $line $at [expr {$at + [string length $whole] - 1}] [arrival_words $clock]]
    }
    lappend text $line
  }
  return $text
}

set text [resolved_text [file normalize $::env(MODE_SDC)]]
foreach command $helper_commands {
  if {[lsearch -regexp $text "^\[^#\]*\\m$command\\M"] >= 0} {
    error "$command is left in the resolved constraints of $::env(MODE_SDC)"
  }
}

set source_name [string range [file normalize $::env(MODE_SDC)] [string length $project/] end]
set out [open $::env(SDC_OUT) w]
puts $out "# Written by flow/common/write_mode_sdc.tcl from $source_name, with the files that it"
puts $out "# sources copied in. Port budgets count from the register clock pin nearest the mean clock"
puts $out "# arrival at every corner of the final layout ([join $corners {, }]), on propagated clocks."
puts $out [join $text "\n"]
close $out
puts "Constraints: $source_name written as [file tail $::env(SDC_OUT)]"
