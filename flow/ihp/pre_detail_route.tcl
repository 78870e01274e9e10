# Fillers before detailed routing
filler_placement $::env(FILL_CELLS)
check_placement
