Placement guidance
==================

The plan places the lanes along the notch in row order, the input control and
column sums at the inner corner, the table and projection in the south-west
quarter and the result register at the east end. The first placement runs
tried this as hard regions, which the legalizer keeps ungrouped cells out of.

On IHP (6,417 registers after scan at the time) the regions cost 2 ns at
detailed placement. Repair buffers added in the lane bands, and the port
buffers, belong to no region, so legalization pushed them out: 892 cells moved
more than 100 um, up to 590 um, wirelength grew 14%, and the worst slack fell
from -1.00 ns after repair to -2.11 ns after detailed placement (TNS -224 ns).
On the same database, deleting the regions before legalization gave -0.50 ns
and a largest move of 36 um. A run with no regions met 5 ns (+0.13 ns, largest
move 51 um).

On ASAP7 hard regions nearly doubled the wirelength (145k um against 79k um
unguided), and legalization moved buffers up to 70 um.

The fix keeps the regions only as a seed: they steer global placement, are
deleted after it, and an incremental global placement relaxes the cells
before repair and legalization. The arrangement of the plan survives, with a
largest move of 1.3 um. The same runs found the notch pins drawn outside the
die, which sent port buffers into the notch; the pin script now puts every
pin inside the die.

ASAP7, one netlist, placed with two seeds, slow corner before the clock tree:

=================  ===========  ==================
Guidance           Wirelength   Worst setup slack
=================  ===========  ==================
none               79k um       +5 to +21 ps
lanes only         80k um       +49 ps
all (kept)         83k um       +42 to +72 ps
=================  ===========  ==================

These were placement trials on the RTL before commit a38516e, in the flow
engineers' own build folders; they were not kept.
