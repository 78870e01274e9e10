# Layout settings for the IHP SG13G2 product from the clock tree on

# Clock tree
# One tree from clk through the 180 clock gates, and one behind each gate. Liberty allows a
# fanout of 8 on every net, the clock's included, so clusters hold 8 sinks. The die is 1,109 um
# a side and the farthest register about 1,500 um of wire from the clock pin; the trunk is
# routed on Metal3 to Metal5 and estimated as Metal4.
# Every tree takes the root cell, those behind the gates too, so the root is a 4x buffer
# rather than a 16x one, which spends four times the energy on each edge. Leaves may be 2x
# buffers, which hold the slew at the registers under the aim of 0.2 ns at the slow corner
# with half the energy of a 4x one; the typical corner then stays under its limit of 150 ps.
# A bound of 250 ps keeps the tree balanced. At 300 ps, the specification's bar for port
# registers, the builder skews the tree on purpose where it expects to save cells, which it
# did in run 6 (1,240 buffers) but not on the narrowed RTL (1,757 against 1,339 balanced,
# and 1.4 mW more).
export CLOCK_WIRE_LAYER = Metal4
export CLOCK_ROUTING_LAYERS = Metal3-Metal5
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/common/pre_cts.tcl
export CTS_ARGS = -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_4 \
  -sink_clustering_size 8 -max_skew 0.25 -max_slew 0.2

# Repair after the tree
# The flow's own repair would run before the port budgets follow the tree, so the hook
# reads the SDC again and repairs both corners itself.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/common/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/common/pre_global_route.tcl

# Fill
# Decap cells break Metal1 spacing (M1.b) next to some cells, so only fillers are placed,
# and they go in before detailed routing, which then routes around them.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/ihp/pre_detail_route.tcl

# ECO on the routed database
# The repair is timed on the sign-off's own extraction, and the two timers read it within 1 ps of
# each other. Setup aims at the sign-off's goal of +0.150 ns and 10 ps past it, for the nets that
# the last round routes again after its repair.
export ECO_SETUP_MARGIN = 0.16
export ECO_HOLD_MARGIN = 0.01
export ECO_ROUNDS = 2
