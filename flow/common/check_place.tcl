# Checks of the placed design: legal places, every supply pin on the grid, constraints that bind

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(TIMING_SDC)

set faults {}

# Placement, macros included
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}

# Supplies
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  lappend faults "supply: $open_pins supply pins on no net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend faults "supply: [$net getName] $message"
    }
  }
}

# Constraints: every endpoint timed, every register clocked, no loops
if {![check_setup -verbose]} {
  lappend faults "constraints: check_setup found gaps"
}

foreach fault $faults {
  puts "Check failed: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
puts "Checks passed: placement, supplies, constraints"
