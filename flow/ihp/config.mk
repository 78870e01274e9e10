# Layout settings for the IHP SG13G2 product (200 MHz at slow)

export FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME = bruchsal_met
export DESIGN_NICKNAME = bruchsal_met
export PLATFORM = ihp-sg13g2

# Libraries
# The slow corner times every step, the fast one joins for hold.
export CORNERS = slow fast

# The typical corner only gives the hand-off its third Liberty view.
export TYPICAL_CORNER = typ

# Floorplan
# Synthesis leaves few buffers, and timing-driven placement removes them all before it starts,
# so they go at the floorplan already, in place of a setup repair on an unplaced netlist.
export REMOVE_ABC_BUFFERS = 1
# The box side, fixed at RTL freeze, gives the trial synthesis 58% of the L-shaped core
export FLOORPLAN_BOX_SIDE = 1107.84
# The core keeps 10 um to every die edge, the notch's two included, for the pins and the
# wires that leave them. The grid has no ring, so it needs no more.
export FLOORPLAN_MARGIN = 10
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/common/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/common/post_floorplan.tcl
export PIN_HORIZONTAL_LAYER = Metal3
export PIN_VERTICAL_LAYER = Metal2
export IO_PLACER_H = $(PIN_HORIZONTAL_LAYER)
export IO_PLACER_V = $(PIN_VERTICAL_LAYER)
export MAKE_TRACKS = $(FLOW_SCRIPTS)/ihp/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/ihp/global_route.tcl

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/ihp/pdn.tcl

# Placement
# The scan flops are 30% larger than the plain ones, and each flop's unused reset pin has a
# tie cell of its own until repair merges them, so global placement sees 74% of the core filled.
# A target just above that spreads the cells evenly.
export PLACE_DENSITY = 0.75
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/common/placement_guides.tcl
# A weight on each clock gate's net keeps the gate's registers together, so that its tree spans
# a small group. At 5 the median span of a gate's registers fell from 346 to 143 um after
# placement, and the other nets took 8% more wire.
export CLOCK_GATE_NET_WEIGHT = 5
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/common/post_global_place.tcl
export SCAN_CHAINS_FILE = $(abspath $(WORK_HOME)/../scan/chains.txt)
# IHP's scan registers hold their scan input across the skew between gate branches (no scan
# link needed a hold buffer in release 1.0), so the chains follow location alone, which takes
# less wire.
export SCAN_GROUP_BY_GATE = 0
# Lengths of chains 0 to 15 as release 1.0's chain table gives them, which a new layout keeps
export SCAN_CHAIN_LENGTHS = 423 423 423 422 422 423 423 422 422 423 422 423 423 423 423 422

# Spare cells
# A cluster holds 301.19 um2 in 24 cells. 2% of release 1.1's placed cell area (643,081 um2
# without fill) is 12,862 um2, so 43 clusters (12,951 um2, 2.01%).
export SPARE_CLUSTERS = 43
export SPARE_MIX = xor:sg13g2_xor2_1 xnor:sg13g2_xnor2_1 aoi22:sg13g2_a22oi_1 aoi21:sg13g2_a21oi_1 \
  oai21:sg13g2_o21ai_1 nand2:sg13g2_nand2_1 nand2:sg13g2_nand2_1 nor2:sg13g2_nor2_1 nor2:sg13g2_nor2_1 \
  and2:sg13g2_and2_1 or2:sg13g2_or2_1 mux:sg13g2_mux2_1 inv:sg13g2_inv_4 buf:sg13g2_buf_4 \
  reg:sg13g2_sdfrbpq_1 icg:sg13g2_slgcp_1
export SPARE_TIE_LOW = sg13g2_tielo L_LO
export SPARE_TIE_HIGH = sg13g2_tiehi L_HI
# The spare register's reset is held inactive, as every pipeline register's is.
export SPARE_TIE_HIGH_PINS = sg13g2_sdfrbpq_1/RESET_B
export SPARE_TIE_FANOUT = 8
export SPARE_TIE_RESERVE = 8
# Gates open at most two cycles in an event, in the specification's table of clock gates
export SPARE_CLOCK_GATES = u_config_store.g_entry*.u_gate.u_cell u_config_store.u_mask_gate.u_cell \
  u_config_store.u_floor_gate.u_cell u_config_store.u_control_gate.u_cell u_event_header.* \
  u_column_history.g_lane*.u_first_gate.u_cell u_column_history.g_lane*.u_second_gate.u_cell \
  u_projection.u_tag_gate.u_cell u_result_output.* u_stream_input.u_config_gate.u_cell
export SPARE_MAX_DISTANCE_UM = 150
export SPARES_FILE = $(abspath $(WORK_HOME)/../spares/inserted.txt)

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree, routing and finish
include $(FLOW_SCRIPTS)/ihp/route.mk
