# Netlist of a placed database for eqcheck
# The scan outputs go, since the chains drive them and the RTL ties them low. Cells without
# a signal pin (taps, fill) go too.

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }]
  if {[llength $signal_pins] == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_OUT)
