==============================
Bruchsal-MET integration notes
==============================

Bruchsal-MET is delivered as a flat, logic-only hard macro for each kit, on
one clock and without SRAMs. Its outline is an L, the bounding box with the
north-east quarter cut out, and the link receiver that feeds it sits in that
notch in both products. The result goes to the merger across the die. The
ports and their behaviour are defined in the Bruchsal-MET interface, and the
floorplan in the Bruchsal-MET specification, section Floorplan.

Size and outline
================

The figures come from the trial synthesis and the floorplan of the RTL at
commit a38516e, and the layout runs (see Layout runs) start from this
outline. The outline holds the synthesized cells at 58% of the L-shaped
core, and the box is the L's bounding box.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - ASAP7
     - IHP SG13G2
   * - Cells after synthesis
     - 18,282
     - 24,722
   * - Registers
     - 6,762
     - 6,762
   * - Clock gates
     - 180
     - 180
   * - Cell area
     - 3,237 um²
     - 505,595 um²
   * - Bounding box
     - 89.316 x 89.316 um
     - 1,107.84 x 1,107.84 um
   * - Die area (L)
     - 5,983.0 um²
     - 920,482 um²
   * - Core area (L)
     - 5,587.8 um²
     - 872,189 um²
   * - Placed utilization of the core
     - about 69%
     - about 72%

The placed utilization includes the scan registers, the buffers and the tap
cells. How the outline follows from the cell area is shown in the
specification, section Sizes and margins.

Neighbours
==========

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Neighbour
     - Ports
     - What it must provide
   * - Link receiver, in the notch
     - ``tower_*``
     - Drive the stream by 40% of the period and take ``tower_ready`` with
       45% of the period left. The 240 data pins run in bit order along the
       notch's two inner edges, from its north end to the east edge, and the
       flags and ``tower_ready`` sit at the inner corner.
   * - Merger, across the die
     - ``result_*``
     - Take the result word with 55% of the period for the route and drive
       ``result_stall`` from a register, arriving by 50% of the period.

The merger has no skid buffer, so the block freezes in the same cycle as the
stall. Inside the block the stall runs through a buffer tree to the enables
of 80 of its 180 clock gates, every one that feeds a pipeline register, with
no register on the way. The block's share of the period for that net is
about 350 ps on ASAP7 and about 2,000 ps on IHP. The 50% input budget is
therefore binding on the chip, and the route from the merger's stall
register to the pin must be met at the slow corner.

Ports and budgets
=================

Budgets are shares of the ``func`` period (1.0 ns on ASAP7, 5.0 ns on IHP)
taken outside the block. In ``shift`` every port keeps its share of the
slower period. Minimum delays are zero, and every port is specified with
the kit's two-times buffer as driver and a load of 4 fF (ASAP7) or 15 fF
(IHP).

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Ports
     - ``func`` budget
     - Edge
   * - ``tower_valid``, ``tower_start``, ``tower_config``, ``tower_data``
     - input 40%
     - Notch edges
   * - ``tower_ready``
     - output 45%
     - Inner corner of the notch
   * - ``result_valid``, ``result_readback``, ``result_data``
     - output 55%
     - East edge below the notch
   * - ``result_stall``
     - input 50%
     - East edge below the notch
   * - ``clk``, ``rst_n``
     - clock, input 40%
     - South edge
   * - ``scan_en``
     - input 40%
     - South and west edges
   * - ``scan_in``, ``scan_out``
     - input and output 50%
     - South and west edges

The pin order of the module is that of the interface's port table.

Clocks and modes
================

``clk`` is the only clock, derived from the 40 MHz machine clock at 25 times
(ASAP7) or 5 times (IHP). Every port is timed against it, so the link
receiver and the merger must run on the same clock, or on its phase at the
block's boundary.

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

In ``func`` ``scan_en`` is held low. In ``shift`` it is held high, which
opens every clock gate.

Reset
=====

``rst_n`` is active low, synchronous to ``clk``, and must be low for at least
two cycles. It is registered once at its pin, so the chip's reset needs only
to meet the pin budget. Both streams are idle during reset and in the first
cycle after it. Results not yet taken are lost, and an event broken by the
reset gives no result. The φ table, the row mask and the floor have no reset
and keep their contents. They are undefined after power-up and must be
written over the tower stream before the first event.

Scan
====

Every register is a scan register, in 16 chains from ``scan_in[i]`` to
``scan_out[i]``, stitched by location after placement. A chain holds about
423 registers, so one load takes about 4.2 us on ASAP7 and 8.5 us on IHP.
``scan_en`` drives the test enable of all clock gates and the scan select of
every register, through a buffer tree inside the block. The chain lengths
and order are part of the netlist delivered.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - ASAP7
     - IHP SG13G2
   * - Supply pins
     - M8 and M9 mesh
     - TopMetal1 mesh
   * - Signal routing in the block
     - M1 to M7
     - Metal1 to Metal5
   * - Free for the chip over the block
     - none
     - TopMetal2

The block holds its static IR drop to 3% on each rail, measured from its own
supply pins. The chip's grid drop adds to that figure and needs its own
share of the chip's budget.

Hand-off views
==============

Each kit's hand-off holds the following views, built by the repository's
Makefile from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The routed layout with the L outline.
   * - LEF
     - Abstract with the L outline, pins, blockages and supply pins.
   * - Netlist
     - Verilog after scan stitching, with the module's port order.
   * - Liberty
     - One timing model for each corner in the table of Clocks and modes.
   * - SPEF
     - Extracted parasitics of the routed block for each corner.
   * - SDC
     - The block's constraints for ``func`` and ``shift``.

The README's table of targets against measured results states whether
each kit is signed off.
