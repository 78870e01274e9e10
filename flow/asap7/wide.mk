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
