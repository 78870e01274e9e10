==============================
Bruchsal-MET integration notes
==============================

Bruchsal-MET is delivered as a flat, logic-only hard macro for each kit, with
one clock, one synchronous reset and no SRAMs. Its outline is an L, the
bounding box with the north-east quarter cut out, and the link receiver that
feeds it sits in that notch in both products. The result goes to the merger
across the die. What the ports do, cycle by cycle, is defined in the
Bruchsal-MET interface, and the floorplan in the Bruchsal-MET specification,
section Floorplan.

The figures here are those of release 1.2, which is layout run 8 with the
spare cells in the base layers, and come from its whole sign-off (run
records Layout runs and Layout run 8, spare cells) unless a figure names
another run. Where an earlier release (1.0, layout run 5; 1.1, layout run 7)
differs at the block's boundary, its figures are given too.
The budgets come from the constraints of each kit, ``func`` and ``shift``.
The ASAP7 speed grade at 1.12 GHz has its figures in a section of its own
(section Speed grade 1.12 GHz).

Products
========

ASAP7 collider trigger
----------------------

The chip carries nine instances. Each takes one of nine successive 40 MHz
crossings in turn, so crossing n goes to instance n mod 9, and every
instance receives one event each 225 ns, which is 225 cycles of its 1.0 GHz
clock. An event takes 224 cycles without stalls, so each instance has one
cycle to spare per event.

For example, instance 0 takes H0 of crossing 0 in cycle 0 and is ready for
H0 of crossing 9 in cycle 224, one cycle before that crossing's data is
due. The spare cycle is also all that the merger may take by stalling. On
average an instance can be stalled for at most one cycle per event, or it
falls behind, and ``tower_ready`` then holds the link receiver off. Each
result is offered 235 cycles (235 ns) after its H0 is taken, net of stalls,
against a limit of 240.

A chip built with the speed grade ``met_asap7_1120`` at 1.12 GHz carries
eight instances instead (section Speed grade 1.12 GHz). Crossing n goes to
instance n mod 8, and every instance receives one event each 200 ns, which
is exactly the 224 cycles of an event, so no cycle is spare. The merger
must not stall an instance during a run, and the link receiver must leave
no gap, so ``tower_valid`` is high in every cycle of a run in which
``tower_ready`` is high. Each stalled or idle cycle costs the instance its
next crossing, whether it comes from a stall, a configuration word or a
reset. For example, instance 0 takes H0 of crossing 0 in cycle 0 and must
take H0 of crossing 8 in cycle 224, when that crossing's data is due. One
stalled cycle in between pushes that H0 to cycle 225, and the instance
never catches up. Configuration words and resets therefore go between
runs. Each result is offered 235 cycles (209.8 ns) after its H0 is taken.

IHP fixed-target trigger
------------------------

The chip carries one instance. At the highest readout rate of 850 kHz an
event arrives every 1.18 us, which is 235 cycles of the 200 MHz clock. The
block needs 224, so it keeps 11 cycles per event for stalls, and it would
keep up with events up to 893 kHz. Each result is offered 235 cycles
(1.18 us) after its H0 is taken, net of stalls.

Configuration
-------------

The 72 table entries, the row mask and the floor have no reset. They are
undefined after power-up and must be written over the tower stream before
the first event, and a reset leaves them as they are. Each write is done
within 8 unstalled cycles once earlier results have left, so loading all 74
registers takes under 600 cycles (0.6 us on ASAP7, 3.0 us on IHP).

Outline and neighbours
======================

The outline is fixed at RTL freeze, and no later netlist change or ECO moves
it or the notch (specification, section Sizes and margins).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - ASAP7
     - IHP SG13G2
   * - Bounding box
     - 89.316 x 89.316 um
     - 1,107.84 x 1,107.84 um
   * - Area of the bounding box
     - 7,977.35 um²
     - 1,227,309 um²
   * - Area of the L
     - 5,983.0 um²
     - 920,482 um²
   * - Notch for the link receiver, from the box centre to its north-east
       corner
     - 44.658 x 44.658 um
     - 553.92 x 553.92 um
   * - Placed cells, without fill and taps
     - 20,531
     - 29,651

The pins are placed in the order of the table below, each centred on a
routing track. Pins on the notch's edges stand back from the notch by
two track pitches, inside the block (0.096 um on ASAP7, 0.84 um on Metal3
and 0.96 um on Metal2 on IHP).

.. list-table::
   :header-rows: 1
   :widths: 28 30 21 21

   * - Edge
     - Pins
     - ASAP7
     - IHP SG13G2
   * - Notch, west edge, from its north end down to the inner corner
     - ``tower_data[0]`` to ``[119]``, then ``tower_valid`` and
       ``tower_start``
     - M4, 0.34 um apart
     - Metal3, 4.6 um apart
   * - Notch, south edge, from the inner corner east
     - ``tower_config``, ``tower_ready``, then ``tower_data[120]`` to
       ``[239]``
     - M5, 0.35 um apart
     - Metal2, 4.6 um apart
   * - East edge below the notch, from the notch down
     - ``result_stall``, ``result_valid``, ``result_readback``, then
       ``result_data[0]`` to ``[79]``
     - M4, 0.51 um apart
     - Metal3, 6.7 um apart
   * - South edge, under the L's centroid
     - ``scan_en``, ``clk``, ``rst_n``
     - M5
     - Metal2
   * - West edge and south edge
     - ``scan_in[0]`` to ``[15]`` on the west, ``scan_out[0]`` to ``[15]``
       on the south
     - M4, M5
     - Metal3, Metal2

Link receiver
-------------

The link receiver is placed in the notch and drives the tower stream into
the notch's two inner edges. Row r's towers (bits 10r to 10r+9) enter beside the lane that
computes them, so the receiver should put its output registers along the
same edges in the same bit order. For example, on ASAP7 ``tower_data[0]``
is near the notch's north-west corner at y = 88.14 um, ``tower_data[119]``
is at y = 46.81 um next to the inner corner, and ``tower_data[239]`` is at
x = 88.19 um next to the east edge.

Merger
------

The merger sits across the die and takes the result stream from the east
edge below the notch. It drives ``result_stall`` from a register and has no
skid buffer, so the block freezes in the same cycle as the stall. Inside
the block the stall runs through a buffer tree, with no register, to the
enables of 87 of its 187 clock gates, which takes the block's half of the
period. The route from the merger's stall register across the die to the
pin must therefore fit in the other half at the slow corner.

Clock
=====

``clk`` is the only clock, and every register takes its rising edge. It is
derived from the 40 MHz machine clock, at 25 times on ASAP7 (1.0 GHz), 28
times on the ASAP7 speed grade (1.12 GHz) and 5 times on IHP (200 MHz). The
link receiver and the merger must run on the same clock, or on its phase at
the block's boundary.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - ASAP7
     - IHP SG13G2
   * - ``func``
     - 1.0 GHz
     - 200 MHz
   * - ``shift``
     - 100 MHz
     - 50 MHz
   * - Uncertainty, setup and hold
     - 30 ps, 10 ps
     - 150 ps, 50 ps
   * - Slow corner (setup)
     - SS, 0.63 V, 100 C
     - slow, 1.08 V, 125 C
   * - Typical corner
     - TT, 0.70 V, 25 C
     - typical, 1.20 V, 25 C
   * - Fast corner (hold)
     - FF, 0.77 V, 0 C
     - fast, 1.32 V, -40 C
   * - Mean clock arrival at the registers, slow, typical and fast
     - 223 ps, 155 ps, 117 ps
     - 1.39 ns, 0.87 ns, 0.58 ns

The port budgets count from the clock edge as it reaches the block's
registers, not from the ``clk`` pin. The chip's tree should therefore reach
the registers of the link receiver and the merger later than the block's
``clk`` pin by the mean arrival in the table, and any difference counts
against the budgets. The Liberty views carry the tree's shortest and
longest path from ``clk`` to the registers, so the chip's timer accounts for
it. The registers on port paths lie within 12 ps (ASAP7) and 71 ps (IHP) of
the mean at the slow corner.

Releases 1.1 and 1.2 change this part of the block's timing interface. In
release 1.1 the scan chains, clock tree and clock gates differ from release
1.0's, and in release 1.2 the spare registers and clock gates join the tree
behind the low-duty gates and the whole layout is placed again, so the mean
arrival moved each time. A chip whose tree was balanced to an earlier
release must be balanced again to the new arrival, or take the difference
out of the port budgets. The figures are the sign-off's, of layout run 5
for release 1.0, layout run 7 for release 1.1 and layout run 8 for release
1.2.

.. list-table::
   :header-rows: 1
   :widths: 25 12 12 13 12 12 14

   * - Mean arrival
     - ASAP7, 1.0
     - ASAP7, 1.1
     - ASAP7, 1.2
     - IHP, 1.0
     - IHP, 1.1
     - IHP, 1.2
   * - Slow corner
     - 237 ps
     - 227 ps
     - 223 ps
     - 1.319 ns
     - 1.499 ns
     - 1.387 ns
   * - Typical corner
     - 163 ps
     - 156 ps
     - 155 ps
     - 0.847 ns
     - 0.939 ns
     - 0.873 ns
   * - Fast corner
     - 122 ps
     - 117 ps
     - 117 ps
     - 0.577 ns
     - 0.622 ns
     - 0.583 ns
   * - Port registers from the mean, slow
     - 8 ps
     - 11 ps
     - 12 ps
     - 98 ps
     - 59 ps
     - 71 ps

The port paths of both modes were timed again against the new arrival by
the sign-offs of layout runs 7 and 8, with the budgets of the next section.
A metal-only ECO keeps the tree but may move a spare register onto a leaf
net, and its own sign-off times the port paths again.

Port budgets
============

Each budget is the share of the period that the chip's side of an interface
may use. An input share is the latest arrival at the pin after the clock
edge, and an output share is the time from the pin to the capturing
register outside. Minimum delays are zero, so an input may change at the
clock edge, and an output never changes before it. Every port is specified
with the kit's two-times buffer as driver (``BUFx2_ASAP7_75t_R``,
``sg13g2_buf_2``) and a load of 4 fF on ASAP7 or 15 fF on IHP.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Share outside
     - ASAP7, ``func``
     - IHP, ``func``
   * - ``tower_valid``, ``tower_start``, ``tower_config``, ``tower_data``
     - input 40%
     - arrive by 400 ps
     - arrive by 2.0 ns
   * - ``tower_ready``
     - output 45%
     - 450 ps outside
     - 2.25 ns outside
   * - ``result_stall``
     - input 50%
     - arrive by 500 ps
     - arrive by 2.5 ns
   * - ``result_valid``, ``result_readback``, ``result_data``
     - output 55%
     - 550 ps outside
     - 2.75 ns outside
   * - ``rst_n``, ``scan_en``
     - input 40%
     - arrive by 400 ps
     - arrive by 2.0 ns
   * - ``scan_in``
     - input 50%
     - arrive by 500 ps
     - arrive by 2.5 ns
   * - ``scan_out``
     - output 50%
     - 500 ps outside
     - 2.5 ns outside

For example, the ASAP7 link receiver has 400 ps from the clock edge at its
register for its clock-to-output delay and the wire to ``tower_data``, and
450 ps from ``tower_ready`` at the pin to the register that it enables. In
``shift`` every port keeps its share of the slower period (10 ns on ASAP7,
20 ns on IHP).

Reset
=====

``rst_n`` is active low and synchronous to ``clk``. It must be low for at
least two cycles. The block registers it once at its pin, so the chip's
reset needs only to meet the 40% input budget, and it can be asserted in
any cycle, also under a held stall. No sequence is needed. With ``rst_n``
low in cycles a to b:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - What the chip sees
   * - a
     - A transfer in this cycle completes. A result word taken here has
       been delivered. A tower word taken here is dropped.
   * - a+1 to b+1
     - ``tower_ready`` and ``result_valid`` are low.
   * - b+2
     - Both streams are still idle, and ``result_data`` and
       ``result_readback`` are zero.
   * - b+3 on
     - The block is between events, and ``tower_ready`` is high until a
       word is taken.

For example, with ``rst_n`` low in cycles 10 and 11, a word taken in cycle
10 is dropped, both streams are idle from cycle 11 to 13, and the first
word can be taken in cycle 14. A result not taken by cycle a is lost, and
an event broken by the reset gives no result. The block drops the rest of
its words by itself and starts again at the next H0 or configuration word.

Scan
====

Every register is a scan register, and the 16 chains run from
``scan_in[i]`` to ``scan_out[i]``. They are stitched after placement, by clock gate and
location on ASAP7 and by location on IHP, so their lengths and contents are fixed by the delivered
netlist and listed in the hand-off's chain file.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - ASAP7
     - IHP SG13G2
   * - Chains of 423 registers
     - 0, 1, 3 to 6, 9 to 11, 14
     - 0 to 2, 5, 6, 9, 11 to 14
   * - Chains of 422 registers
     - 2, 7, 8, 12, 13, 15
     - 3, 4, 7, 8, 10, 15
   * - Registers that invert the shifted bit
     - every one
     - none
   * - Shift clock, one load
     - 100 MHz, 4.23 us
     - 50 MHz, 8.46 us

On ASAP7 every scan register shifts through its inverting output, so a chain
of 423 registers returns its pattern inverted and a chain of 422 does not.

``scan_en`` high selects the scan input of every register and opens every
clock gate, whatever ``result_stall`` does. It must be low in functional
operation. In shift it stays high at every edge, and for capture it is low
at the capture edge. The sign-off holds ``scan_en`` at 1 in ``shift`` and
at 0 in ``func``, so it does not time a change of ``scan_en``. The flow's
own constraints leave ``scan_en`` free and time it as an input that arrives
by 40% of the ``func`` period, and the flow's final report meets that
together with every other path (worst setup +94.1 ps on ASAP7 and +0.43 ns
on IHP, layout run 8, on the flow's own parasitics). By that report, a
change of ``scan_en`` up to 400 ps (ASAP7) or 2.0 ns (IHP) after a clock
edge at the block's registers reaches every register and clock gate before
the next edge, even at the functional clock. At the shift clock the chip has
far more room.

The project's own scan check shifts 416 bits through each chain of the
final netlist, with ``result_stall`` held high. No test patterns have been
generated for the block.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - ASAP7
     - IHP SG13G2
   * - Supply pins
     - ``VDD`` and ``VSS``, 8 vertical straps each on M9 and 8
       horizontal on M8, 1.6 um wide, every 10.8 um for each net
     - ``VDD`` 14 and ``VSS`` 15 vertical straps on TopMetal1, 2.2 um
       wide, every 75.6 um for each net
   * - Signal routing in the block
     - M1 to M7
     - Metal1 to Metal5
   * - Free for the chip over the block
     - none
     - TopMetal2
   * - Power of the workload run, typical corner
     - 5.07 mW (7.2 mA); 5.06 mW in release 1.1, 5.68 mW in release 1.0
     - 29.3 mW (24 mA); 28.9 mW in release 1.1, 33.8 mW in release 1.0

The straps stop short of the notch. The workload's power leaves out glitch
power, because it comes from a simulation without cell delays. The nine
ASAP7 instances together draw about 46 mW.

Static IR drop
--------------

The specification allows 3% of the supply on each rail, from the chip's
supply to the cells. The block's own drop, fed at its supply pins at the
typical corner with the workload's power, is small, and the chip's grid may
use the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - ASAP7, 0.70 V
     - IHP SG13G2, 1.20 V
   * - Budget, 3% of the supply
     - 21.0 mV
     - 36.0 mV
   * - Block's drop, ``VDD``
     - 2.1 mV (0.30%)
     - 1.2 mV (0.10%)
   * - Block's drop, ``VSS``
     - 2.0 mV (0.28%)
     - 1.1 mV (0.09%)
   * - Left to the chip's grid, worst rail
     - 18.9 mV (2.70%)
     - 34.8 mV (2.90%)

TopMetal2
---------

The IHP block draws no shape on TopMetal2, so the chip can route over the
whole L on that layer, for example with power straps that drop onto the
block's TopMetal1 pins. The kit's TM2.bR rule (5 um between TopMetal2 lines
where one is wider than 5 um and they run side by side for over 50 um)
applies only among the chip's own lines there.

Hand-off set
============

``make handoff LEVEL=met_asap7`` (or ``met_ihp``) builds each kit's set in
``build/LEVEL/handoff/`` from the final layout.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - File
     - Contents
     - Corner and mode
   * - ``bruchsal_met.gds``
     - The routed block with the L outline.
     -
   * - ``bruchsal_met.lef``
     - Abstract with the L outline, as an OVERLAP polygon beside the SIZE
       of the box, with pins, blockages and supply pins.
     -
   * - ``bruchsal_met.v``
     - Netlist after scan stitching, in the RTL's port order.
     -
   * - ``bruchsal_met_slow.lib``
     - Timing model, written in a session of its own.
     - slow, ``func``
   * - ``bruchsal_met_typical.lib``
     - Timing model, written in a session of its own.
     - typical, ``func``
   * - ``bruchsal_met_fast.lib``
     - Timing model, written in a session of its own.
     - fast, ``func``
   * - ``bruchsal_met.spef`` (ASAP7)
     - Parasitics of the routed block, from the kit's one set of
       extraction rules.
     - every corner
   * - ``bruchsal_met_rcmax.spef`` (IHP)
     - Parasitics, capacitance scaled by 1.12.
     - slow
   * - ``bruchsal_met_rcnom.spef`` (IHP)
     - Parasitics, unscaled.
     - typical
   * - ``bruchsal_met_rcmin.spef`` (IHP)
     - Parasitics, capacitance scaled by 0.88.
     - fast
   * - ``bruchsal_met_func.sdc``
     - Constraints with ``scan_en`` held at 0.
     - ``func``
   * - ``bruchsal_met_shift.sdc``
     - Constraints with ``scan_en`` held at 1.
     - ``shift``
   * - ``bruchsal_met_pins.tcl``
     - Pin order from the final DEF (edge, layer, position and order along
       the edge), in a form that can be read back.
     -
   * - ``bruchsal_met_scan_chains.txt``
     - Each chain's ``scan_in``, ``scan_out``, length and inverting
       registers.
     -
   * - ``bruchsal_met_spares.txt``
     - Every spare cell with its function, master, cluster, unit, place
       and state (free, used or retired).
     -

Each Liberty view is written from the SPEF of its own corner, from
constraints without the port driving cells, so that the chip's own drivers
count once. The IHP parasitics are extracted with the kit's pattern rules,
which are nominal, and the maximum and minimum files scale their
capacitance by the same factors as the sign-off's slow and fast corners.
The SPEF files are extracted again from the final DEF with those rules, so
they agree with the sign-off's own extraction.

The LEF's OVERLAP polygon is honoured only where the chip's technology LEF
defines a layer of type OVERLAP. IHP's does. ASAP7's technology LEF in the
flow's platform has that layer commented out, so a chip on ASAP7 must use a
technology LEF with the layer, or its placer sees the plain rectangle of
SIZE and keeps the link receiver out of the notch. Outside the notch the
obstructions are unchanged.

The two SDC files read on their own in a chip's timer: the files that the
mode constraints source are copied in, and the port budgets count from a
named register clock pin, the one nearest the mean clock arrival over the
three corners. ``bruchsal_met_pins.tcl`` holds one ``place_pin`` command a
pin, with its edge and its place along that edge in a comment, and was read
back onto the final layout with every pin returning to its shape.

ECOs
====

The base layers of both products carry spare cells, in clusters of 16
logic cells and 7 (ASAP7) or 8 (IHP) tie cells spread over the core
(specification, section Spare cells and ECOs). A fault found after the base
layers are made is mended with metal and via masks alone. The block owner
writes the change as a patch, the ECO stage applies it to the released
routed database, and the result is signed off as a variant of its own. The
chip then takes the variant's GDS, netlist, SPEF and views in place of the
release's, and its LEF, pins and timing interface stay as they were unless
the variant's record says otherwise.

A patch lists netlist edits, one a line:

.. code-block:: text

   take reg near g_lane[6].u_window_lane.product[17]$_DFF_P_ as product_register
   move product_register/CLK to net of g_lane[6].u_window_lane.product[17]$_DFF_P_/CLK
   retire g_lane[6].u_window_lane.product[17]$_DFF_P_
   rename instance product_register g_lane[6].u_window_lane.product[17]$_DFF_P_

``take`` reserves a spare, by name or as the nearest free one of a function.
``move`` takes pins from their nets onto another net, the net of another
pin, a new net, or the nearest free tie pin (``tielo``, ``tiehi``).
``retire`` takes a cell out of the logic: its outputs leave their nets, its
inputs but the clock go onto tie pins, and it is renamed
``spare_retired_N``. ``rename`` renames an instance or a net. A spare that
takes over a register takes the register's name and output net, so that
the equivalence checks pair the registers by name, and its clock and scan
pins take the old register's nets, so that its chain keeps its length and
order. The format and its rules are in Metal-only ECOs, section Patch.

``make eco LEVEL=met_asap7 ECO=NAME`` reads ``eco/NAME/patch.txt`` and
writes the variant in ``build/LEVEL/eco/NAME``. It keeps every cell, tap and
filler where it is, stops on any edit that would add, move or resize a cell,
routes again only the nets whose pins changed, and then extracts and times
the variant in both modes at both corners. It traces the scan chains in the
variant's netlist and stops unless they equal the release's chain table in
members, order and inversions, once the renames apply. It also writes the
spare table of the variant and lists the layers whose shapes changed, which
are the masks that the ECO costs.

The variant's sign-off configuration (``signoff/LEVEL_NAME.toml``) has the
level's limits and a ``[frozen]`` table that starts from the released DEF
and keeps the base layers (every cell, filler and tap in its place), the
ports, pins, pin order and outline. The clock tree stays in the kept items
unless a spare register joins it. Equivalence is proved against the
unchanged RTL for a repair that keeps the function, or against the
resynthesised RTL of a functional change, whose patch then also lies in
the ECO's folder.

An ECO may change any metal and via layer that carries signals: M1 to M7
and V0 to V6 on ASAP7, Metal1 to Metal5 and Via1 to Via4 on IHP. The supply
layers (M8 and M9, TopMetal1) and the pins keep their shapes, and the
front-end layers do not change. A small ECO routes its nets again whole, so
it usually changes every signal layer from the lowest up to the highest
that its nets reach.

Both products are delivered as release 1.2's layouts, and every delivered
level classifies a tower by its block sum alone (specification, section
Saturated towers). No variant that changes the function is delivered. The
metal-only variants whose patches stand in ``eco/saturated_hard`` are not
built, and commit 4ddf2a0 is the last at which they build and sign off.

The README's table of targets against measured results states whether
each kit is signed off.

Speed grade 1.12 GHz
====================

``met_asap7_1120`` is the ASAP7 product at 1.12 GHz (28 x 40 MHz), for a chip
of eight instances (section Products). It has the product's function and is
the product's layout (layout run 8), closed again at 892.8 ps by a timing ECO
that changes the threshold voltage of logic cells in place and nothing else
(specification, section Speed grade). The outline, pins, pin order, layers,
power grid, placement, clock tree and scan chains therefore equal those of
``met_asap7``, so the block drops into the same slot on the chip, the chip's
test program takes the product's chain file for either grade, and the tables
of sections Outline and neighbours and Power hold for it apart from the
figures below.

Masks
-----

Against ``met_asap7``, only the threshold-voltage implants differ: the LVT
layer (98/0) has 162 shapes more and 10 fewer, and the SLVT layer (97/0) 10
shapes more (``make masks``, run T2). Every base layer, metal and via is
equal, so a chip that carries both grades shares the block's set but for
the speed grade's two implant masks.

Spares
------

The level's spares are the product's 32 clusters, all free, and the timing
ECO uses none. A later fix on either grade therefore draws on the same
spares.

Clock arrival
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - ``met_asap7_1120``
     - ``met_asap7``
   * - ``func``
     - 1.12 GHz, 892.8 ps in the constraints
     - 1.0 GHz
   * - ``shift``
     - 100 MHz
     - 100 MHz
   * - Uncertainty, setup and hold
     - 30 ps, 10 ps
     - 30 ps, 10 ps
   * - Mean clock arrival at the registers, slow corner
     - 223 ps
     - 223 ps
   * - Mean clock arrival at the registers, typical corner
     - 155 ps
     - 155 ps
   * - Mean clock arrival at the registers, fast corner
     - 117 ps
     - 117 ps
   * - Port registers from the mean, slow corner (limit)
     - 12 ps (44.6 ps)
     - 12 ps (50 ps)

The port budgets count from the mean arrival, as on the product. The limit
on the port registers is 5% of the period or 30 ps, whichever is larger.
The tree is the product's, so a chip tree balanced to ``met_asap7`` serves
the speed grade as it is.

Port budgets at 892.8 ps
------------------------

Every port keeps the product's share of the period, so every budget
shrinks with it. Drivers and loads are the product's.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Share outside
     - ``met_asap7_1120``, ``func``
     - ``met_asap7``, ``func``
   * - ``tower_valid``, ``tower_start``, ``tower_config``, ``tower_data``
     - input 40%
     - arrive by 357.1 ps
     - arrive by 400 ps
   * - ``tower_ready``
     - output 45%
     - 401.8 ps outside
     - 450 ps outside
   * - ``result_stall``
     - input 50%
     - arrive by 446.4 ps
     - arrive by 500 ps
   * - ``result_valid``, ``result_readback``, ``result_data``
     - output 55%
     - 491.0 ps outside
     - 550 ps outside
   * - ``rst_n``, ``scan_en``
     - input 40%
     - arrive by 357.1 ps
     - arrive by 400 ps
   * - ``scan_in``
     - input 50%
     - arrive by 446.4 ps
     - arrive by 500 ps
   * - ``scan_out``
     - output 50%
     - 446.4 ps outside
     - 500 ps outside

For example, the link receiver has 357.1 ps from the clock edge at its
register for its clock-to-output delay and the wire to ``tower_data``, and
401.8 ps from ``tower_ready`` at the pin to the register that it enables.
The route from the merger's stall register across the die must deliver
``result_stall`` within 446.4 ps at the slow corner. In ``shift`` every
port keeps its share of 10 ns, as on ``met_asap7``.

Power of eight instances
------------------------

The goal for one instance is 5.76 mW on the workload run at the typical
corner, with the testbench's clock at the constraints' period, so that eight
instances stay within the 46.08 mW that the chip allows for nine instances
at 1.0 GHz. One instance draws 5.687 mW (run T2), so eight draw 45.50 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 16 24

   * -
     - One instance
     - Instances
     - All instances
   * - ``met_asap7`` at 1.0 GHz, measured
     - 5.070 mW
     - 9
     - 45.63 mW
   * - Chip's budget at 1.0 GHz
     - 5.12 mW
     - 9
     - 46.08 mW
   * - ``met_asap7_1120``, goal
     - 5.76 mW
     - 8
     - 46.08 mW
   * - ``met_asap7_1120``, measured (T2)
     - 5.687 mW
     - 8
     - 45.50 mW

The block's own static drop is 0.33% on its worse rail (T2), and the chip's
grid may use what that leaves of the 21.0 mV (3% of 0.70 V).

Hand-off files
--------------

The level's hand-off set is built in ``build/met_asap7_1120/handoff/``, with
the same file names as the product's (section Hand-off set). The LEF's pins
and outline, the pin order and the chain table equal those of ``met_asap7``
(``make compare-slot``). The LEF's obstructions differ only on the
threshold-voltage layers of the technology LEF (RVTN, RVTP, LVTN, LVTP, SLVTN
and SLVTP), where the swapped cells lie, and are equal on every metal. The
netlist names the swapped cells' LVT and SLVT masters, and the Liberty views,
the SPEF and both SDC files are the level's. The SDC files count the port
budgets from a register clock pin of the level, and ``bruchsal_met_func.sdc``
carries the period of 892.8 ps.

Derivative for a wider link receiver
====================================

``met_asap7_wide`` is the ASAP7 product's RTL and netlist at 1.0 GHz in
another outline, for a chip whose link receiver takes two thirds of the
block's box in width and half in height (specification, section Derivative for
a wider link receiver). It is a layout of its own, with its own base layers,
chain table and spares. Its ports, names, constraints, clock, modes and port
budgets are the product's, so sections Port budgets, Reset, Scan and Link
receiver hold for it as they stand, and the chip's test program takes its own
chain file.

Outline
-------

The bounding box is 100.872 um wide and 89.316 um high, the product's
height, so the instance keeps its slot's row pitch. The notch for the
receiver is the box's north-east corner from x = 33.588 um and
y = 44.658 um, 67.284 x 44.658 um, which leaves the receiver's 67.248 um.
The LEF draws the L as an OVERLAP obstruction beside the box, as on the
product, so a placer that reads only rectangles keeps the receiver in the
notch.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins (centre of the pin shape, um)
   * - Notch's west edge, x = 33.450, M4
     - ``tower_data[0]`` at y = 88.092 down to ``[89]`` at 46.908 (rows 0 to
       8), then ``tower_valid`` (46.140) and ``tower_start`` (45.180)
   * - Notch's south edge, y = 44.520, M5
     - ``tower_config`` (x = 34.092), ``tower_ready`` (35.100), then
       ``tower_data[90]`` at 35.820 to ``[239]`` at 99.660 (rows 9 to 23)
   * - East edge below the notch, x = 100.830, M4
     - ``result_stall`` (y = 43.404), ``result_valid`` (42.876),
       ``result_readback`` (42.396), ``result_data[0]`` at 41.868 down to
       ``[79]`` at 1.260
   * - South edge, y = 0.042, M5
     - ``scan_out[0]`` at x = 3.276 to ``[7]`` at 35.724, ``scan_en``
       (41.052), ``clk`` (42.012), ``rst_n`` (43.020), ``scan_out[8]`` at
       49.404 to ``[15]`` at 96.492
   * - West edge, x = 0.042, M4
     - ``scan_in[0]`` at y = 3.708 to ``[15]`` at 85.596

The tower rows split 9 to 15 between the notch's edges, against the
product's 12 to 12, so the receiver's wiring to the block differs from the
product's slot. ``build/met_asap7_wide/handoff/bruchsal_met_pins.tcl``
gives every pin's place.

Clock arrival
-------------

The sign-off's clock check gives the mean arrival at the registers and the
port registers' distance from it at each corner. The layout of record, run
W17, replaces release 1.7's W16, and a chip tree balanced to W16 must move
by the difference of the means, 2.3 ps earlier at the slow corner, 1.1 ps
at the typical and 0.3 ps at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * -
     - ``met_asap7_wide``, W17
     - ``met_asap7_wide``, W16
     - ``met_asap7``
   * - Mean arrival, slow corner
     - 236.5 ps
     - 238.8 ps
     - 223 ps
   * - Mean arrival, typical corner
     - 163.1 ps
     - 164.2 ps
     - 155 ps
   * - Mean arrival, fast corner
     - 122.4 ps
     - 122.7 ps
     - 117 ps
   * - Port registers from the mean, slow corner (limit 50 ps)
     - 13.6 ps
     - 17.9 ps
     - 12.0 ps
   * - Port registers from the mean, typical corner
     - 9.8 ps
     - 12.4 ps
     - 9.1 ps
   * - Port registers from the mean, fast corner
     - 8.3 ps
     - 9.5 ps
     - 7.2 ps

The port budgets count from the mean arrival, as on the product. The
derivative's tree has a root that the project plans (specification, section
Derivative for a wider link receiver, Clock tree), so its insertion delay is
14 ps longer than the product's at the slow corner, and a chip tree must
balance it on its own.

Power of nine instances
-----------------------

The workload run at the typical corner, with the testbench's clock at
1.0 GHz, draws 5.054 mW (run W17). Nine instances draw 45.49 mW, within the
chip's 46.08 mW, and 0.14 mW under nine of the product at its measured
5.070 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 16 24

   * -
     - One instance
     - Instances
     - All instances
   * - ``met_asap7``, measured
     - 5.070 mW
     - 9
     - 45.63 mW
   * - ``met_asap7_wide``, W17, measured
     - 5.054 mW
     - 9
     - 45.49 mW
   * - Goal
     - 5.12 mW
     - 9
     - 46.08 mW

The block's own static drop on its worse rail is 2.22 mV (0.32% of
0.70 V, W17), and the chip's grid may use the rest of the 21.0 mV.

Spares
------

The derivative has 32 spare clusters of its own (736 cells), placed by the
product's rule, and none is used in the handed-off layout. Their places and
pins stand in ``bruchsal_met_spares.txt`` of its hand-off set. The
rehearsal variant ``met_asap7_wide_rehearsal`` rebuilt the input buffer of
``tower_data[239]`` and the hold buffer behind it from two spares of
clusters c07 and c00, metal and vias only, and passed its sign-off (run R4,
``eco/wide_rehearsal``). It is not handed off.

Hand-off files
--------------

The level's hand-off set is built in ``build/met_asap7_wide/handoff/`` by
``make handoff LEVEL=met_asap7_wide``, with the product's file names (section
Hand-off set): GDS, LEF with its L as an OVERLAP obstruction, netlist,
Liberty at the slow, typical and fast corners, SPEF, SDC for ``func`` and
``shift``, pin order, chain table and spare table. ``make check-views``,
``check-lef`` and ``check-spares`` pass on it.

Derivative with upset protection
================================

``met_ihp_seu`` is the IHP product for the radiation-tolerant trigger
processor, hardened against single-event upsets. It has the product's
function, with the configuration table under a SECDED code and the
control and framing state in three copies with a vote (specification,
section Derivative with upset protection on IHP). It is a layout of its own
on IHP SG13G2 at 200 MHz, with its own outline, base layers, chain table and
spares. Its ports, names, constraints, clock, modes and port budgets are the
product's, and it takes 224 cycles an event and offers each result 235
cycles after its H0, as the product does (U49's sign-off bench). Sections
Port budgets, Reset, Scan, Link receiver and Configuration therefore hold
for it as they stand, apart from the chain lengths, and the chip's test
program takes the derivative's own chain file.

The figures of this section come from run U49, the derivative's layout of
record, and from the hand-off set that ``make handoff`` built from it, unless
a figure names another run. U49 is not signed off. Its whole sign-off gives
SIGNOFF OPEN, and the power goal is the only item open (section Power below,
and runs record Saturated towers classified by the block sum).

Outline and pins
----------------

The box side is derived from the derivative's netlist as the product's was
(specification, section Derivative with upset protection on IHP, Outline),
so the box is 108.48 um wider and higher than the product's. The L, the
notch and the LEF's OVERLAP polygon follow the product's rules.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * -
     - ``met_ihp_seu``
   * - Bounding box
     - 1,216.32 x 1,216.32 um
   * - Area of the bounding box
     - 1,479,434 um²
   * - Area of the L
     - 1,109,576 um²
   * - Notch for the link receiver, from the box centre to its north-east
       corner
     - 608.16 x 608.16 um
   * - Placed cells without fill, 1,344 spares included (U49)
     - 42,844

The pins keep the product's edges, layers and order, and the pins on the
notch's edges stand back from it as on the product (0.84 um on Metal3,
0.96 um on Metal2). Their places differ from the product's, so the
receiver's and the merger's wiring must follow the derivative's own pin
file. The 362 signal pins were written to ``bruchsal_met_pins.tcl`` and read
back in place (U49).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge (U49)
     - Pins (centre of the pin shape, um)
   * - Notch's west edge, x = 606.96, Metal3
     - ``tower_data[0]`` at y = 1,212.96 down to ``[119]`` at 612.78, then
       ``tower_valid`` (609.84) and ``tower_start`` (608.58)
   * - Notch's south edge, y = 606.84, Metal2
     - ``tower_config`` (x = 608.64), ``tower_ready`` (609.60), then
       ``tower_data[120]`` at 612.48 to ``[239]`` at 1,212.48
   * - East edge below the notch, x = 1,215.96, Metal3
     - ``result_stall`` (y = 603.54), ``result_valid`` (596.40),
       ``result_readback`` (588.84), ``result_data[0]`` at 581.70 down to
       ``[79]`` at 4.62
   * - South edge, y = 0.36, Metal2
     - ``scan_out[0]`` at x = 32.16 to ``[7]`` at 471.36, ``scan_en``
       (505.92), ``clk`` (506.88), ``rst_n`` (507.84), ``scan_out[8]`` at
       554.88 to ``[15]`` at 1,171.20
   * - West edge, x = 0.36, Metal3
     - ``scan_in[0]`` at y = 39.06 to ``[15]`` at 1,177.26

The tower pins lie 5.04 um apart on average on both notch edges, and the
result pins 7.30 um. The supply pins are 16 vertical straps of ``VDD`` and
16 of ``VSS`` on TopMetal1, 2.2 um wide and every 75.6 um for each net
(U49). U49 draws nothing on TopMetal2, so section TopMetal2 holds.

Clock and port timing
---------------------

The derivative's tree spans the larger box and drives more clock gates, so
it reaches the registers later than the product's. A chip tree balanced to
``met_ihp`` must take the registers of the link receiver and the merger
later by the difference of the means, 0.800 ns at the slow corner, or take
it out of the port budgets. The port budgets count from the mean arrival,
as on the product, and the sign-off's clock check gives the mean and the
port registers' distance from it. The derivative has 960 port registers,
the copies of its protected port registers among them, against the
product's 431 (U49, run 8).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - ``met_ihp_seu``, U49
     - ``met_ihp``, run 8
   * - Mean arrival, slow corner
     - 2.187 ns
     - 1.387 ns
   * - Mean arrival, typical corner
     - 1.374 ns
     - 0.873 ns
   * - Mean arrival, fast corner
     - 0.911 ns
     - 0.583 ns
   * - Port registers from the mean, slow corner (limit 0.3 ns)
     - 0.181 ns
     - 0.071 ns
   * - Port registers from the mean, typical corner
     - 0.106 ns
     - 0.047 ns
   * - Port registers from the mean, fast corner
     - 0.064 ns
     - 0.035 ns

At every corner the farthest port register is a register of the first read
step (``u_config_store.group_entry[124]``), 0.181 ns after the mean at the
slow corner. The hand-off's SDC files count the budgets from the register
clock pin nearest the mean over the three corners
(``u_column_history.g_lane[3].energy_centre_q[6]$_DFF_P_/CLK`` in U49).

The Liberty views give the port arcs against the block's ``clk`` pin, with
the tree inside. The table gives the worst arc of each group of ports in the
views built from U49. ``make check-views`` timed all 1,308 arcs of each view
against the flat layout and found every one within its bar, 2% of the
layout's value or 20 ps, whichever is larger. The largest differences were
on setup arcs of the tower inputs: +6.73 ps at the slow corner, +6.86 ps at
the typical corner and +7.23 ps at the fast corner (U49).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc at the ``clk`` pin (U49)
     - Slow
     - Typical
     - Fast
   * - ``tower_*`` inputs, setup
     - 0.356 ns
     - 0.191 ns
     - 0.066 ns
   * - ``tower_*`` inputs, hold
     - 1.777 ns
     - 1.117 ns
     - 0.746 ns
   * - ``result_stall``, setup
     - -0.193 ns
     - -0.110 ns
     - -0.063 ns
   * - ``result_stall``, hold
     - 1.241 ns
     - 0.767 ns
     - 0.511 ns
   * - ``tower_ready``, clock to output, latest and earliest
     - 3.969, 3.062 ns
     - 2.449, 1.914 ns
     - 1.583, 1.264 ns
   * - ``result_valid``, ``result_readback``, ``result_data``, clock to
       output, latest and earliest
     - 3.759, 2.538 ns
     - 2.331, 1.593 ns
     - 1.518, 1.060 ns

The hold arcs are long because the block's tree delays its own edge, and
for the same reason the setup arcs of ``result_stall`` are negative, since
the stall's path inside the block is shorter than the tree. For example, at
the slow corner a receiver register whose clock arrives at the mean, 2.187 ns
after the edge at the block's ``clk`` pin, changes its output well after the
1.777 ns that the tower inputs must hold.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 31 27 19 23

   * -
     - ``met_ihp_seu``, U49
     - Limit
     - ``met_ihp``, run 8
   * - Power of the workload run, typical corner
     - 35.526 mW (29.6 mA), over the budget
     - 34.0 mW
     - 29.275 mW
   * - Static drop, ``VDD``
     - 1.20 mV (0.100%)
     - 36.0 mV (3% of 1.20 V)
     - 1.2 mV (0.10%)
   * - Static drop, ``VSS``
     - 0.93 mV (0.077%)
     - 36.0 mV
     - 1.1 mV (0.09%)
   * - Left to the chip's grid, worst rail
     - 34.80 mV (2.90%)
     -
     - 34.8 mV (2.90%)

The derivative does not meet its power budget. U49 draws 35.526 mW on the
workload run, 1.526 mW over the 34.0 mW budget, and this is the one goal
that keeps its sign-off at SIGNOFF OPEN. The power breakdown of U49 puts
2.38 mW in the clock root tree, 1.59 mW in copies 1 and 2 of the class B
registers and 0.47 mW in the gates of those copies with their clock buffers.
Most of what stays above the product is in the copies of the class B groups
whose gates open in 80 to 90% of cycles (runs record Derivative with upset
protection, section Changes after the freeze). The specification compares
the items with the plan for the first full pass, run U27, and for U44
(section Derivative with upset protection on IHP, Power budget).

Upset status and injection
--------------------------

Address 74 holds the status of the protection and address 75 takes
injection requests, both over the configuration words of the tower stream.
The Bruchsal-MET interface, section Upset status and injection, gives their
bit formats and the order of events. A read of 74 returns two counts and
the uncorrectable flag with the address of the first word that set it. A
write to 74 clears the status, whatever its data, and so does a reset. The
counts start at zero when the reset ends and stop at 255, so a count of 255
means 255 or more. A write to 75 is an injection request only when its data
bits 23 to 16 hold the key ``0xA7``, and any other write to 75 is ignored.
On every other level, addresses 74 and 75 are unused.

Upset model
-----------

The protection answers one flipped bit of a register or of a clock gate's
enable latch, at any cycle of ``func`` (specification, section Derivative
with upset protection on IHP, Upset model). An upset of the table, the mask,
the floor or the control and framing state, or of the latches of their
gates, changes no result, read-back word or timing at the ports. The status
counts the upsets of their stored bits, a table word when it is read and a
copy in the cycle in which it differs. An upset of event data, such as a
lane stage or the result word, can change at most the two result or
read-back words whose data the register holds at that time, and the status
does not count it. An upset of the status or injection registers changes
only the status, or puts one corrected error into the next table write.

Outside the model are transients in the logic, upsets of the clock and
reset trees, and upsets during scan shift. A strike that upsets cells
farther apart than the separation below is outside it too.

Separation
----------

One strike can upset neighbouring registers together, so the layout keeps
the registers and latches that one strike must not upset together at least
20 um apart, centre to centre. ``make check-separation`` measured the
closest pair of each kind on U49's final DEF.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Pair
     - Limit
     - Closest, U49
   * - Two copies of one voted bit
     - 20 um
     - 20.51 um
   * - Gates of two copies of one group
     - 20 um
     - 20.59 um
   * - Gate of one copy and a bit of another copy
     - 20 um
     - 20.55 um
   * - The two gates of one table word
     - 20 um
     - 21.12 um
   * - Two bits of one table word, in the table
     - 20 um
     - 21.12 um
   * - Two bits of one word in the first read step, or in the word kept for
       the write-back
     - 20 um
     - 20.88 um

The project's strike check on U49 (``make check-upsets-layout``) flipped
every register within 10 um of a random cell in one cycle. Its 300 strikes
made 1,058 flips (417 of class A, 46 of class B, 4 of the status and 591 of
class C), and none failed, so no port word changed beyond the two words that
a struck register of event data may change. The sample of 406 single class A
and B upsets on U49's final netlist (``make check-upsets-netlist``) failed
none, and the upset bench on the RTL (``make check-upsets``) struck 3,048 of
the 3,048 protected bits and latches without a failure (runs record
Saturated towers classified by the block sum).

Operation
---------

The chip drives the derivative as the product, with these additions:

1. Load the table, the mask and the floor before the first event, as on the
   product (section Configuration), and then clear the status with a write
   to address 74, so that its counts start with the loaded configuration.
2. Send every configuration word between events, the status reads and
   clears among them, because inside an event every word is taken as H1 or
   a column word (Bruchsal-MET interface, section Framing). Each waits until
   the results of earlier events have left, so it costs the cycles of a
   configuration write.
3. Read the status and clear it at an interval that the system chooses,
   short enough that neither count reaches 255, and after every change of
   the table, the mask or the floor, so that the counts belong to one
   configuration. Send the clear right after the read, because counts that
   fall between the two are lost with the clear.
4. When the uncorrectable flag is set, write the table entry at the
   reported address again and clear the status. Until then every event
   projects that entry's stored data. The status keeps only the first such
   address, so read it again after the next event.
5. Write address 75 with the key only to test the protection. A request of
   kind 2 puts its errors into the next write of a table entry, whichever it
   is, so a test must write its own test entry next and then restore that
   entry. A reset drops a request that is still waiting.

Events read every table word once, so a running block repairs a single
error within one event. While no events arrive, a read of addresses 0 to 71
does the same, since a read-back also corrects and writes back the word.

Hand-off files
--------------

The level's hand-off set is built in ``build/met_ihp_seu/handoff/`` by
``make handoff LEVEL=met_ihp_seu``, with the product's file names (section
Hand-off set): GDS, LEF with its L as an OVERLAP obstruction, netlist,
Liberty at the slow, typical and fast corners, SPEF for each extraction
corner, SDC for ``func`` and ``shift``, pin order, chain table and spare
table. ``make check-views`` and ``check-lef`` pass on the set built from
U49, and ``check-spares`` passes on U49's final DEF.

The netlist holds the three copies of every protected register as cells of
their own, and the separation depends on them, so a chip flow must take the
block as it is and never merge or retime its registers.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Scan (U49)
     - ``met_ihp_seu``
   * - Chains of 488 registers, 7,808 in all
     - 0 to 15
   * - Registers that invert the shifted bit
     - none
   * - Shift clock, one load
     - 50 MHz, 9.76 us

The 56 spare clusters of 24 cells (1,344 spares) are all free in U49, and
``bruchsal_met_spares.txt`` gives their places and pins. Every logic cell
lies within 147.41 um of a full cluster (U49).
