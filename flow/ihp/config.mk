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

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree, routing and finish
include $(FLOW_SCRIPTS)/ihp/route.mk
