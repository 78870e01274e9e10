# Layout settings for the ASAP7 product from the clock tree on

# Clock tree
# One tree from clk through the 180 clock gates, in RVT buffers. The die is 89 um a side, so
# the farthest register is about 130 um of wire from the clock pin. The trunk is routed on
# M4 to M7 and estimated as M5 (19 ohm/um, against the platform's 51 for every clock wire).
# A skew of 40 ps keeps every port register within 20 ps of the mean arrival. The slew aim
# of 60 ps holds at SS, which leaves the typical corner well under its limit of 60 ps.
export CLOCK_WIRE_LAYER = M5
export CLOCK_ROUTING_LAYERS = M4-M7
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/common/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R -no_inverters -max_skew 40 -max_slew 60

# Repair after the tree
# The flow's own repair would run before the port budgets follow the tree, so the hook
# reads the SDC again and repairs both corners itself.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/common/post_cts.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/common/pre_global_route.tcl

# ECO on the routed database
# Repair after routing aims a little past zero, for the difference between the router's
# extraction and the sign-off one.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 3
export ECO_ROUNDS = 2
