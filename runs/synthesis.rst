Trial synthesis
===============

Both kits are synthesized at their functional clock (1,000 ps on ASAP7 at SS,
5.0 ns on IHP at the slow corner) from the RTL at commit a38516e, aiming at
0.8 of the period with high effort, every register kept under its RTL name.
The counts are from the synthesis cell report in ``build/LEVEL/synth/reports``
of ``make synth``, before scan flops, the clock tree and repair.

==============  ===========  ===========
Cells           met_asap7    met_ihp
==============  ===========  ===========
logic           7,319        15,151
inverters       4,004        1,788
buffers         16           839
registers       6,762        6,762
clock gates     180          180
ties            1            2
total           18,282       24,722
cell area       3,237 um2    505,511 um2
==============  ===========  ===========

The plan expected about 45,000 and 33,000 placed cells and about 5,400
registers. The RTL holds more registers (the window registers, a fourth lane
stage, the input flags and the two-step table read) but far less logic than
the estimate, so the planned size is corrected after this synthesis, to
24,400 cells on ASAP7 and 33,000 on IHP (specification, section Sizes and
margins). L stays 8 and nothing is padded. The outline was derived from the
cell areas above at 58% of the L-shaped core and is fixed from here on.
Registers are 37% of the ASAP7 cells and 27% of the IHP cells, and 61% of
the ASAP7 cell area.

After placement, scan, the clock tree, repair and routing (run 4 in the
layout runs) the counts are 22,132 cells on ASAP7 (874 buffers, 322 clock
buffers, 2,556 hold buffers) and 29,433 on IHP (2,422 buffers, 1,314 clock
buffers, 105 hold buffers). Most ASAP7 hold buffers sit on scan shift paths,
which the flow's constraints leave free on purpose.

The synthesis estimate meets the clock with 162 ps to spare on ASAP7 and
0.76 ns on IHP. Its latest paths end at the output ports (``tower_ready``,
``result_valid``), where the clock latency to the port register counts.

Release 1.1
-----------

The narrowed clock gating (specification, section Clocking and scan) was
synthesized with the same script and settings (``make synth`` on each
level), from the RTL of that change.

==============  ===========  ===========
Cells           met_asap7    met_ihp
==============  ===========  ===========
logic           7,184        15,283
inverters       3,967        1,875
buffers         97           743
registers       6,762        6,762
clock gates     187          187
ties            1            2
total           18,198       24,852
cell area       3,228 um2    506,808 um2
==============  ===========  ===========

Every register keeps its place. The registers behind each gate group are
those of the specification's table, 6,742 gated and 20 on the free clock,
on both kits. ASAP7 loses 84 cells and 9 um2. IHP gains 130 cells and
1,297 um2, of which 216 um2 are the seven new gates. The sign-off's size
check counts 18,100 and 24,107 cells, buffers and ties aside, against
18,265 and 23,881 before. The estimate meets the clock with 151 ps to spare
on ASAP7 and 0.75 ns on IHP, and the latest paths still end at
``result_valid``.
