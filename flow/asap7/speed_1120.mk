# Layout settings for the ASAP7 speed grade at 1.12 GHz: the ASAP7 product's routed database, closed
# again at the level's period by a timing ECO (specification, section Speed grade)

include $(dir $(DESIGN_CONFIG))config.mk

# Libraries
# The ECO swaps logic cells to LVT and, where no RVT cell is left on a path, to SLVT. Every
# threshold voltage's cells have the same size and pins, so each swap keeps the placement and
# the wires. Flops, clock gates and the clock tree keep the start's cells.
export ASAP7_USE_VT = RVT LVT SLVT

# Timing ECO
# Swaps are timed on the router's extraction, which read up to 3 ps from the sign-off's on
# ASAP7 (runs record ECO extraction), so they aim 3 ps past the setup goal of +30 ps and the hold
# goal of +7.55 ps.
export ECO_SETUP_TARGET = 33
export ECO_HOLD_TARGET = 10.6
