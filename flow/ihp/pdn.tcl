# IHP power grid: rails on Metal1, straps on Metal5, a TopMetal1 mesh carrying the pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1}

# No ring
# pdngen draws a ring around the core's bounding box and clips it at the die, which leaves
# the two notch edges of the L without one. The TopMetal1 straps are the supply pins and
# reach every rail anyway, so the grid has none.

# Rails
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Straps
# Each Metal5 strap lies between two rails, 9 rows from its partner, so it covers no rail of
# the other net and every TopMetal1 strap can drop its via stack to every rail it crosses.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -spacing 31.82 -offset 1.68
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6

# Vias
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
