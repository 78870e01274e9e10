# Layout settings for the upset-protected IHP derivative met_ihp_seu: the product's, with the
# table in bit slices and the voted copies held apart

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan
# The side is derived as the product's was, from the cell area of the netlist at RTL freeze at
# 58% of the snapped L-shaped core (runs/seu_outline.py prints the derivation): 612,993 um2 of
# footprints give 1,213.830 um, rounded down to 1,213.44 um and widened by three steps of two
# sites to 1,216.32 um, with a core of 1,058,675 um2 (57.90%).
export FLOORPLAN_BOX_SIDE = 1216.32

# Separation
# One strike may upset neighbouring registers and latches together, so the two bits of one table
# word, the two gates of one entry, and the copies of one voted bit and their gates stand at least
# this far apart, centre to centre.
export SEU_SEPARATION_UM = 20
# The copies are pushed apart to the separation and this margin, which the snap to free sites
# may take back in part.
export SEU_SEPARATION_MARGIN_UM = 3

# Table slices
# Each slice cell is 44 sites (21.12 um) wide and 12 rows (45.36 um) tall: the 8 member bits and
# the read step bit in one column, and three free rows above them for the gates, the bit of the
# word that read step 2 keeps for the write-back, and the pick.
# Both are above the separation. Free rows that run the width of a block take the pick's cells;
# the 9.6 um gaps of narrower cells with the free room beside each register had no room for a
# register, which detailed placement then moved up to 357 um away. A read group's 30 cells form a
# block of 6 x 5 cells (126.7 x 226.8 um). The nine blocks stand on slots (column, line) from
# the south-west corner of the core: five along the south edge, under the lane bands of the
# south-east arm, three up the west edge, west of the inner corner's region and of the lane bands
# of the north-west arm, and one in the angle between them.
export SEU_TABLE = u_config_store
export SEU_READ_STEP = u_config_store.group_entry
export SEU_READ_STEP_WIDTH = 30
# The kept word goes into the block of group 6, in the angle of the L, which is nearest to the
# middle of the nine blocks that its write-back reaches.
export SEU_READ_WORD = u_config_store.read_word
export SEU_READ_WORD_GROUP = 6
export SEU_SLICE_SITES = 44
export SEU_SLICE_ROWS = 12
export SEU_BLOCK_COLUMNS = 6
export SEU_TABLE_BLOCKS = 0 0  1 0  2 0  3 0  4 0  0 1  1 1  0 2  0 3

# Read step 2
# The read requests, member index and write-back request, the row flags (their copies and
# gates), the step's register and its gate take a region east of the kept word's block, twice
# their area at the mean density, so that a read's index and the decoder stand at the middle of
# the lattice.
export SEU_STEP2_CELLS = u_config_store.u_read_requests u_config_store.u_read_member u_config_store.u_writeback \
  u_config_store.entry u_config_store.u_entry_gate u_column_reduce.u_row_flags
export SEU_STEP2_ROOM = 2

# Global routing
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/ihp/seu_global_route.tcl

# Placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/ihp/seu_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/ihp/seu_post_global_place.tcl

# Scan
# 7,808 registers, every copy among them, in 16 chains of 488
export SCAN_CHAIN_LENGTHS = 488 488 488 488 488 488 488 488 488 488 488 488 488 488 488 488

# Spare cells
# The specification's rule on this netlist: about 2% of the final layout's cell area, fill, taps
# and spares aside, with every logic cell within 150 um of a cluster. Run U25 placed 797,427 um2
# of such cells. 53 clusters of 301.19 um2 are the fewest that reach 2% (15,963 um2), but in run
# U26 they left the scan output buffer 150.13 um from the nearest one, and after the changes of
# the second job 55 left a cell of the input unit 152.1 um away (run U39), so the level keeps 56
# (16,867 um2, about 2.07% of the 815,000 um2 that runs U32 to U38 placed).
export SPARE_CLUSTERS = 56
# The repair after the tree pushed three cells of the input unit under the notch 2.9 um past
# the bound (run U46), so the centres aim 5 um inside it.
export SPARE_PLAN_MARGIN_UM = 5
# Gates open at most two cycles in an event, under their names in this netlist: the second gate
# of each table entry, the copies of the mask, floor, read requests and configuration word
export SPARE_CLOCK_GATES = u_config_store.g_entry*.u_second_gate.u_cell u_config_store.g_mask_replica*.u_gate.u_cell \
  u_config_store.g_floor_replica*.u_gate.u_cell u_config_store.u_read_requests.g_replica*.g_gated.u_gate.u_cell \
  u_event_header.* u_column_history.g_lane*.u_first_gate.u_cell u_column_history.g_lane*.u_second_gate.u_cell \
  u_projection.u_tag_gate.u_cell u_result_output.* u_stream_input.u_config_word.g_replica*.g_gated.u_gate.u_cell

# Status gate
# Its registers are held together in placement, and its clock is taken later than the tree
# gives it (flow/ihp/seu_post_cts.tcl). The uncorrectable flag and address are port registers,
# since the stall reaches them through the read enable, so they must stay within 0.3 ns of the
# mean clock arrival. Each buffer adds about 0.1 ns at the slow corner, and with two they stood
# 0.145 ns after the mean.
export SEU_LATE_GATE = u_config_store.u_status_gate.u_cell
export SEU_LATE_GATE_NET_WEIGHT = 30
export SEU_LATE_GATE_BUFFER = sg13g2_buf_2
export SEU_LATE_GATE_BUFFERS = 2
# The read step's gate takes two such buffers (flow/ihp/seu_post_cts.tcl).
export SEU_STEP2_GATE = u_config_store.u_entry_gate.u_cell
export SEU_STEP2_GATE_BUFFERS = 2
# The first read step's gate takes one.
export SEU_STEP1_GATE = u_config_store.u_group_gate.u_cell
export SEU_STEP1_GATE_BUFFERS = 1
# Each read group's gate takes one, for the kept word's write-back into the entries.
export SEU_GROUP_GATES = u_config_store.g_table_group*.u_gate.u_cell
export SEU_GROUP_GATE_BUFFERS = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/ihp/seu_post_cts.tcl
