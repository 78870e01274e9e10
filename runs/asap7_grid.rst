Routing run 3: ASAP7 grid through M7
====================================

Run 2 routed ASAP7 clean and met timing, but the sign-off drc check failed two
rules that stock blocks do not break, both in the power grid:

.. code-block:: text

   fail rule/M6.W.2: 129 of 'Max. vertical width of M6 : 640nm' at (33.97, 9.23) in bruchsal_met, ...
   fail rule/V7.M7.EN.1: 30 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The markers stood on a 5.4 um grid where M5 straps cross M8 lines. The grid
joined M5 to M8 with one via stack, because M6 and M8 both run across and never
meet. Each stack left an M6 pad as tall as the 1.6 um M8 line, well over the
0.64 um that M6 allows, and an M7 pad only as wide as the 0.12 um M5 strap,
too narrow to enclose the V7 cuts.

Fix
---

``flow/asap7/pdn.tcl`` now has M7 straps (0.544 um, a VDD and VSS pair every
10.8 um) that cross the M6 straps and the M8 lines. Each via joins two
adjacent layers only: M5 to M6, M6 to M7 (cut pitch 0.078 um), M7 to M8, and M8
to M9 (cut pitch 0.114 um). The straps take about a tenth of the M7 tracks, which
carry little signal wire on this block. The signals stay on M1 to M7 and M8
and M9 carry only the grid.

===================================  ==============  ==============
Figure                               Run 2           Run 3
===================================  ==============  ==============
drc rules beyond the stock blocks'   2 (159 marks)   0
global route overflow                0               0
router violations                    0               0
clock latency (tree, slow)           230 to 253 ps   278 to 299 ps
setup, slow (flow report)            +46.7 ps        +52.0 ps
hold, fast (flow report)             +6.7 ps         +8.6 ps
setup, slow (sign-off)               +52.0 ps        +60.9 ps
hold, fast (sign-off)                +6.3 ps         +7.8 ps
clock slew, typical (sign-off)       41 ps           42 ps
port skew (sign-off)                 7.0 ps          11.2 ps
cells (no fill, tap)                 21,906          21,857
cell area                            4,082 um2       4,074 um2
signal wire                          97.6 mm         97.8 mm
===================================  ==============  ==============

The grid change moved the placement a little, since the floorplan was made
again, and the tree came out 45 ps longer. Nothing else changed. The sign-off
slack, electrical, clocks, placement, routing, grid, antenna, drc and lvs checks
pass on run 3, each failing only on its row in signoff/pending. The drc check
ran on 36 of the die's 81 windows of 10 um. The static drop (ir) and power
checks were not run, because the testbench has no workload yet.
