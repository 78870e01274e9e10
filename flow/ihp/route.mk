# Layout settings for the IHP SG13G2 product from the clock tree on

# Clock tree
# One tree from clk through the 180 clock gates. Liberty allows a fanout of 8 on every net,
# the clock's included, so clusters hold 8 sinks. The die is 1,109 um a side and the farthest
# register about 1,500 um of wire from the clock pin; the trunk is routed on Metal3 to
# Metal5 and estimated as Metal4. A skew of 150 ps keeps every port register within 100 ps
# (2% of the period) of the mean arrival. The slew aim of 0.2 ns holds at the slow corner,
# which leaves the typical one under its limit of 150 ps.
export CLOCK_WIRE_LAYER = Metal4
export CLOCK_ROUTING_LAYERS = Metal3-Metal5
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/common/pre_cts.tcl
export CTS_ARGS = -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -max_skew 0.15 -max_slew 0.2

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
# Repair after routing aims a little past zero, for the difference between the router's
# extraction and the sign-off one.
export ECO_SETUP_MARGIN = 0.02
export ECO_HOLD_MARGIN = 0.01
export ECO_ROUNDS = 2
