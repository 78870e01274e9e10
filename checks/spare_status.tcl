# Placement status of the spare cells in a layout database

read_db $::env(LAYOUT_DB)
set status [open $::env(STATUS_OUT) w]
set count 0
# A spare that an ECO renamed keeps its lock, so every locked cell is listed too.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] eq "LOCKED"} {
    puts $status "[$inst getName] [$inst getPlacementStatus]"
    incr count
  }
}
close $status
puts "Spare cells: $count"
