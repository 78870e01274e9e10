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

# Spare cells
# A cluster holds 2.508 um2 in 23 cells. 2% of release 1.1's placed cell area (3,963 um2 without
# fill and taps) is 79.3 um2, so 32 clusters (80.3 um2, 2.03%).
export SPARE_CLUSTERS = 32
# The library has no 2:1 mux: AO22 with the spare inverter forms one.
export SPARE_MIX = xor:XOR2x1_ASAP7_75t_R xnor:XNOR2x1_ASAP7_75t_R maj:MAJx2_ASAP7_75t_R \
  aoi21:AOI21x1_ASAP7_75t_R oai21:OAI21x1_ASAP7_75t_R nand2:NAND2x1_ASAP7_75t_R \
  nand2:NAND2x1_ASAP7_75t_R nor2:NOR2x1_ASAP7_75t_R nor2:NOR2x1_ASAP7_75t_R and2:AND2x2_ASAP7_75t_R \
  or2:OR2x2_ASAP7_75t_R mux:AO22x1_ASAP7_75t_R inv:INVx4_ASAP7_75t_R buf:BUFx4f_ASAP7_75t_R \
  reg:SDFHx1_ASAP7_75t_R icg:ICGx1_ASAP7_75t_R
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R H
export SPARE_TIE_HIGH_PINS =
export SPARE_TIE_FANOUT = 8
export SPARE_TIE_RESERVE = 8
# Gates open at most two cycles in an event, in the specification's table of clock gates
export SPARE_CLOCK_GATES = u_config_store.g_entry*.u_gate.u_cell u_config_store.u_mask_gate.u_cell \
  u_config_store.u_floor_gate.u_cell u_config_store.u_control_gate.u_cell u_event_header.* \
  u_column_history.g_lane*.u_first_gate.u_cell u_column_history.g_lane*.u_second_gate.u_cell \
  u_projection.u_tag_gate.u_cell u_result_output.* u_stream_input.u_config_gate.u_cell
export SPARE_MAX_DISTANCE_UM = 15
export SPARES_FILE = $(abspath $(WORK_HOME)/../spares/inserted.txt)

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and finish
include $(FLOW_SCRIPTS)/asap7/route.mk
