# Layout settings for the ASAP7 product (1.0 GHz at SS)

export FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME = bruchsal_met
export DESIGN_NICKNAME = bruchsal_met
export PLATFORM = asap7

# Libraries
# Flops, clock gates and the clock tree are RVT; logic may take LVT. The slow corner times
# every step, the fast one joins for hold.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The typical corner only gives the hand-off its third Liberty view.
export TYPICAL_CORNER = TC
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES)

# The platform sets its own list after this file, so ours overrides it. Besides the platform's
# small cells: every flop without a plain scan twin and every LVT flop. Scan flops stay free,
# so that repair may size those of the RVT twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL* \
  DFFHQN*_ASAP7_75t_L SDFH*_ASAP7_75t_L

# Floorplan
# The box side, fixed at RTL freeze, gives the trial synthesis 58% of the L-shaped core
export FLOORPLAN_BOX_SIDE = 89.316
# Four rows between core and die on every edge, the notch's two included
export FLOORPLAN_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/common/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/common/post_floorplan.tcl
export PIN_HORIZONTAL_LAYER = M4
export PIN_VERTICAL_LAYER = M5
export IO_PLACER_H = $(PIN_HORIZONTAL_LAYER)
export IO_PLACER_V = $(PIN_VERTICAL_LAYER)

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/asap7/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/asap7/layer_rc.tcl

# Scan chains, as the stitch after global placement writes them
export SCAN_CHAINS_FILE = $(abspath $(WORK_HOME)/../scan/chains.txt)
# A scan link between the registers of two clock gates sees the skew between their branches,
# and on ASAP7 hold repair paid 1,477 buffers for such links in release 1.0, so the stitch
# keeps each gate's registers together.
export SCAN_GROUP_BY_GATE = 1
# Lengths of chains 0 to 15 as release 1.0's chain table gives them, which a new layout keeps
export SCAN_CHAIN_LENGTHS = 423 423 422 423 423 423 423 422 422 423 423 423 422 422 423 422

# Placement
export PLACE_DENSITY_LB_ADDON = 0.2
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/common/placement_guides.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/common/post_global_place.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and finish
include $(FLOW_SCRIPTS)/asap7/route.mk
