# Layout settings for the ASAP7 speed grade at 1.12 GHz: the product's, with the changes below

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan
# The outline, pins and grid are the product's, fixed by its own netlist, so the level has
# ceilings instead of the product's starting utilization (specification, section Speed grade).
export STARTING_UTILIZATION_MAX = 60.5
export PLACED_UTILIZATION_MAX = 76.0

# Spare cells
# 2% of the level's placed cell area (4,131 um2 without fill and taps, first layout) is 82.6 um2,
# so 33 clusters of 2.508 um2 (82.8 um2).
export SPARE_CLUSTERS = 33
