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

# Clock power
# A fresh layout of release 1.3's function reads 0.28 mW more than release 1.3's own database at
# 1.0 GHz, most of it in the clock buffers. A weight of 5 on each clock-gate net draws each
# gate's registers together, as on IHP, and sink clusters of up to 32 registers (24 before) take
# fewer leaf buffers (runs record Power of the ASAP7 speed grade).
export CLOCK_GATE_NET_WEIGHT = 5
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R -no_inverters -max_skew 40 -max_slew 60 -sink_clustering_size 32
