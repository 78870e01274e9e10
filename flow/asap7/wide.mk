# Layout settings for the ASAP7 derivative met_asap7_wide: the product's, in the outline of a wider
# link receiver (specification, section Derivative for a wider link receiver)

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan
# The box keeps the product's height, so the instance keeps its slot's row pitch. The notch at the
# north-east corner reaches from a third of the width, rounded down to a site so that the
# receiver's 67.248 um fit, to the east edge, and from half the height to the north edge.
export FLOORPLAN_BOX_SIDE =
export FLOORPLAN_BOX_WIDTH = 100.872
export FLOORPLAN_BOX_HEIGHT = 89.316
export FLOORPLAN_NOTCH_X = 33.588
export FLOORPLAN_NOTCH_Y = 44.658
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/asap7/wide_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/asap7/wide_post_floorplan.tcl

# Tower rows entering on the notch's west edge, in whole lanes of three rows; the other rows
# enter on its south edge. The edges are 44.7 and 67.3 um long, so 9 and 15 rows.
export NOTCH_WEST_ROWS = 9

# Placement
# The registers of one clock gate spread over their unit, so the tree behind the gate spans it
# all. A weight of 5 on each gate's output net draws them together: with the same root
# (runs W5 and W10) it took the clock wire from 12.3 to 7.5 mm and the trees behind the gates
# from 307 to 283 buffers.
export CLOCK_GATE_NET_WEIGHT = 5

# Clock root
# In the product's layouts the tree builder's own root drove the 187 gates through 22 nets of up
# to 14 gates, and through 50 nets of one to seven with one spare cluster more. The hook places
# the root itself: the gates in groups of 14 by location, a driver for each group and a trunk
# from the clock port, and the tree builder builds only behind the gates. A trunk fanout of 6
# keeps the trunk to two levels above the drivers. Behind every gate of 62 registers and more the
# tree builder built two levels or more, and behind all but one of the others a single buffer or
# none, so gates of more than 60 registers take their clock one trunk level earlier. The one was
# the input slot gate, whose registers spread 58 um along the lanes, while the tree builder's
# single-level trees spanned 20 um at most. A gate whose registers spread over more than 30 um
# therefore takes its clock one trunk level earlier too.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/asap7/wide_clock_root.tcl
export CLOCK_ROOT_GROUP_SIZE = 14
export CLOCK_ROOT_TRUNK_FANOUT = 6
export CLOCK_ROOT_LARGE_GATE = 60
export CLOCK_ROOT_WIDE_GATE = 30

# ECO on the routed database
# Routing took an input path from the 10 ps that the tree's repair left to 5 ps, which the
# product's margin of 3 ps let stand. The ECO aims 3 ps past the level's hold goal of 7.55 ps,
# since the router's extraction reads up to 3 ps from the sign-off's on ASAP7.
export ECO_HOLD_MARGIN = 10.6
