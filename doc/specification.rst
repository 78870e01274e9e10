==========================
Bruchsal-MET specification
==========================

Bruchsal-MET is the missing-energy unit of a Level-1 calorimeter trigger. It
takes one event at a time, a ring of 72 φ columns by 24 η rows of tower ET,
and computes the missing transverse energy by the jets-without-jets method. A
tower whose 3x3 neighbourhood reaches a seed threshold counts as part of a jet
and is weighted with its row's hard weight, and every other tower with its
row's soft weight. The weighted ET of each column is projected onto x and y,
and the negative of the summed vector is the missing energy. The block also
returns the plain ET of the hard and of the soft towers.

One RTL is hardened twice, as a flat logic-only macro without SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - Collider global trigger
     - Fixed-target trigger processor
   * - Kit
     - ASAP7
     - IHP SG13G2
   * - Clock
     - 1.0 GHz (25 x 40 MHz)
     - 200 MHz (5 x 40 MHz)
   * - Instances on the chip
     - 9, each taking one of nine successive crossings
     - 1
   * - Event rate needed
     - one per 225 ns (225 cycles)
     - up to 850 kHz (235 cycles)
   * - Planned placed cells
     - 45,000
     - 33,000

An event takes 224 cycles, so both products keep at least one spare cycle
for each event. On IHP, 224 cycles at 200 MHz allow 893 kHz.

The ports, word formats, registers, schedule, reset and contention rules are
in the Bruchsal-MET interface. This document describes how the block meets
them.

Levels and names
================

The block is one level in each product and has no partitions. It places and
routes flat in minutes, and both block-wide nets (the stall and the event
boundary) would cross any partition edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Top module
     - ``bruchsal_met``
   * - Sign-off levels
     - ``met_asap7``, ``met_ihp``
   * - Clock
     - ``clk``, on port ``clk``, in every mode
   * - Modes
     - ``func`` (1.0 GHz, 200 MHz) and ``shift`` (100 MHz, 50 MHz)
   * - Reset
     - ``rst_n``, active low, synchronous to ``clk``
   * - Lanes
     - L = 8, each taking P = 3 η rows of a column, one a cycle

Event schedule
==============

A column takes P = 24/L cycles, and lane i works on rows iP to iP+P-1, one
row a cycle. An event is two header words and 74 column slots, 72 from the
stream and 2 replayed, so it takes 2 + 74P cycles. P must be whole, so L can
only be 8 or 12 in the accepted range. L = 12 gives 150 cycles and misses the
throughput target of exactly 224, so L is 8.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Slot
     - What enters
     - Cycle at the pins
   * - header
     - H0, H1
     - 0, 1
   * - 0 to 71
     - column 0 to 71
     - 2 + 3c
   * - 72, 73
     - columns 0 and 1, replayed from registers
     - 218, 221
   * - next event
     - H0
     - 224

A block sum needs the columns on both sides of its centre, so in slot c the
lanes take centre column c-1 with its neighbours c-2 and c. The lanes run in
slots 2 to 73, and the centre columns are 1 to 71 and then 0. Column 0 needs
column 71, which is why columns 0 and 1 are kept and replayed at the end.
Every column is a centre exactly once.

The input register and the vertical sums lie between the pins and the lanes
(k = 2 registers). The last row of slot 73 therefore reaches the lanes in
cycle 223 + k = 225. The stream input takes one column a slot and is idle in
the other two cycles of the slot and during the replay.

Arithmetic
==========

Units and steps
---------------

Tower ET is in 0.5 GeV steps. Weights have 7 fraction bits, so a weighted
tower is in 2^-8 GeV. The table has 10 fraction bits, so a projected column is
in 2^-18 GeV, and rounding by 2^16 brings it to 0.25 GeV.

1. A tower ET e is zero if its row is masked or it is below the floor.
2. The block sum B of a tower is the sum of the 3x3 towers around it, with
   rows outside 0 to 23 taken as zero and φ taken modulo 72.
3. The threshold T is the header's 16-bit value, limited to 16,383. A tower
   is hard when B >= T.
4. The weighted tower p = e x w, where w is the row's hard weight for a hard
   tower and its soft weight otherwise. The product is exact.
5. For each column, W is the sum of p, H the sum of e over hard towers and S
   the sum of e over soft towers.
6. X = W x cos and Y = W x sin, with the column's table entry. Each is rounded
   to 0.25 GeV, to nearest with ties away from zero, and added to its
   accumulator.
7. ``met_x`` and ``met_y`` are the negated accumulators, and ``hard_et`` and
   ``soft_et`` the sums of H and S. All four saturate at 18 bits, signed for
   x and y and unsigned for the sums.

Widths
------

Every width follows from the largest value. No step can overflow before the
final saturation.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Value
     - Largest magnitude
     - Width
   * - Tower ET e
     - 1,023
     - 10 bits unsigned
   * - Vertical 3-sum
     - 3 x 1,023 = 3,069
     - 12 bits unsigned
   * - Block sum B
     - 9 x 1,023 = 9,207 < 2^14
     - 14 bits unsigned
   * - Threshold copy T
     - 16,383
     - 14 bits unsigned
   * - Weighted tower p
     - 1,023 x 255 = 260,865 < 2^18
     - 18 bits unsigned
   * - Column sum W
     - 24 x 260,865 = 6,260,760 < 2^23
     - 23 bits unsigned
   * - Column sums H, S
     - 24 x 1,023 = 24,552 < 2^15
     - 15 bits unsigned
   * - Product X, Y
     - 6,260,760 x 2,048 = 12,822,036,480 < 2^34
     - 35 bits signed
   * - Rounded product
     - 195,649
     - 19 bits signed
   * - Accumulators x, y
     - 72 x 195,649 = 14,086,728 < 2^24
     - 25 bits signed
   * - Accumulators of H, S
     - 72 x 24,552 = 1,767,744 < 2^21
     - 21 bits unsigned

The cosine and sine are signed 12-bit values (-2,048 to 2,047), so the
largest product magnitude uses -2,048. An entry of 1,024 is 1.0 and fits
with room to spare. The negated accumulator also fits in 25 bits, because
-2^24 can't occur.

Threshold
---------

No block sum exceeds 9,207, so every threshold from 9,208 up means that no
tower is hard. The lanes keep 14-bit copies of the threshold. Cutting the
16-bit header field to its low 14 bits would turn 16,384 into 0 and make
every tower hard, so the field is limited to 16,383 as it enters the next
bank. The 14-bit comparison is then exact.

Rounding and saturation
-----------------------

For a product v the rounded value is (v + 2^15) >> 16 when v >= 0, and
-((-v + 2^15) >> 16) when v < 0. In hardware this is
(v + 2^15 - s) >> 16 with an arithmetic shift, where s is the sign bit of v.
For example, with W = 32 and a cosine of 1,024, X = 32,768 is exactly half a
step and rounds to 1, and with a cosine of -1,024 it rounds to -1. A plain
arithmetic shift after adding 2^15 would give 0 for the negative tie.

The x and y results saturate to -131,072 and 131,071, and the sums to
262,143. A physical event stays far below these limits (131,071 steps are
32.8 TeV in x or y), so saturation only guards against corrupt input.

Pipeline
========

The units, in data-flow order, are each one module in a file of their own.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``stream_input``
     - The input register, the word kinds, the slot and phase counters, the
       ``tower_ready`` register, and holding a configuration word until it may
       execute.
   * - ``column_history``
     - Row mask and floor, the vertical 3-sums of each new column, the
       vertical sums of the two previous columns, the centre column's ET, and
       the stored columns 0 and 1 for the replay.
   * - ``event_header``
     - A next bank and an active bank of weights and threshold in each lane,
       and the threshold limit.
   * - ``window_lane`` (8 copies)
     - Block sum, classification, weight selection and product of one row a
       cycle.
   * - ``column_reduce``
     - Sums over the 8 lanes and the 3 phases into W, H and S of a column.
   * - ``projection``
     - Table read, multiply, rounding, accumulators, negation and saturation.
   * - ``config_store``
     - The 72-entry table, the mask, the floor and the read-back.
   * - ``result_output``
     - The result register, read-back words and the valid/stall handshake.
   * - ``freeze_control``
     - The reset register, the stall's buffer tree and the enables of the
       clock gates.
   * - ``clock_gate``
     - Wrapper of the kit's integrated clock gate with test enable, one file
       per kit.

Column history and lanes
------------------------

``column_history`` applies the mask and the floor to each new column, then
forms the vertical sum of every row (a row and its two neighbours). A block
sum is the sum of the vertical sums of the same row in three neighbouring
columns. The history keeps the vertical sums of the two previous columns and
the centre column's ET. The masked ETs of columns 0 and 1 (480 bits) are kept
as well and pass the same vertical adders again in slots 72 and 73.

Each lane takes, in each cycle of a slot, one of its three rows. It adds the
three vertical sums, compares the block sum with its threshold copy, selects
the weight and forms the product. Vertical sums at the lane boundaries use
rows of the neighbouring lanes, which ties each lane's placement to its
neighbours and to the history of its rows.

Event boundary
--------------

The header words of event n+1 arrive in cycles 224 and 225 of event n, while
event n is still in the lanes until cycle 225 and in the projection after
that. They go to the next bank. The active bank in each lane loads from the
next bank when the first block sum of event n+1 reaches the lane (slot 2, in
cycle 10 of the new event), marked by a start bit that travels with the data.
The event tag travels with the start bit to ``result_output``, because event
n's result is formed after event n+1's header has arrived. The start bit and
the threshold copies of all eight lanes form the second block-wide net.

Register stages
---------------

The stages from the lane input to the result register are planned as
follows. The budget for them is derived in Latency, below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Stage
     - Unit
     - Register contents
   * - 1
     - ``window_lane``
     - Block sum of the row, centre ET, start bit
   * - 2
     - ``window_lane``
     - Hard flag, selected weight, ET
   * - 3
     - ``window_lane``
     - Product p, hard and soft ET
   * - 4
     - ``column_reduce``
     - Eight lane values reduced to two
   * - 5
     - ``column_reduce``
     - Sum of the lanes for this phase
   * - 6
     - ``column_reduce``
     - W, H and S of the column, over the three phases
   * - 7
     - ``projection``
     - Partial products of W x cos and W x sin
   * - 8
     - ``projection``
     - 35-bit products
   * - 9
     - ``projection``
     - Rounded products
   * - 10
     - ``projection``
     - Accumulators x, y, H and S
   * - 11
     - ``projection``
     - Negated and saturated results with the tag
   * - 12
     - ``result_output``
     - Result register

The projection gets a new W only every third cycle, so one multiplier can
serve both the cosine and the sine. The table entry of the next centre
column is known a slot ahead, so the 72-way table read is not on the latency
path.

Configuration
-------------

A configuration word waits in the input register, with ``tower_ready`` low,
until every earlier result has been taken. The pipeline is then empty, so the
table never changes under a running projection, and results and read-back
words leave in the order of their requests. The table and the settings are
registers without reset. Their clock gates open on the write strobe alone.

Stall and ready
===============

The merger behind the block drives ``result_stall`` from a register and has
no skid buffer. A word is taken in a cycle with ``result_valid`` high and
``result_stall`` low. When ``result_stall`` is high in cycle t, no pipeline
register changes at the end of t, and the word is offered again in t+1.

``result_stall`` goes through a buffer tree, with no register, to the enable
of every clock gate that feeds a pipeline register. Each gated group has an
enable of its own, ANDed with the inverted stall. This is the first
block-wide net.

Three registers stay outside the freeze:

* The input register. ``tower_ready`` comes from a register and can't see the
  stall of the same cycle, because an input delay of 50% and an output delay
  of 45% leave 50 ps on ASAP7. A word taken in a stalled cycle waits in the
  input register.
* The ``tower_ready`` register. Its next value is low whenever the stall is
  high, so ``tower_ready`` is low in every cycle after a stalled one.
* The reset register, so that a reset acts under a held stall.

Timing budget of the stall net
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * -
     - ASAP7
     - IHP
   * - Period
     - 1,000 ps
     - 5,000 ps
   * - Outside the block (50%)
     - 500 ps
     - 2,500 ps
   * - Setup uncertainty
     - 30 ps
     - 150 ps
   * - Left before the gates
     - 470 ps
     - 2,350 ps
   * - Left for buffers and wire, after the gate's setup and the lead of its
       clock pin over the registers it feeds
     - about 350 ps
     - about 2,000 ps
   * - Longest route, from the east edge to the far end of the NW band
     - up to 200 um
     - up to 2 mm

About 72 gates take the stall (all except the 74 of the table and the
settings). With a fanout of at most 8, the tree has three levels. If the leaf
gates can't close, one gate at the root of the pipeline's branch of the
clock tree takes the stall instead, and its clock latency is then counted
against the same budget.

Latency
=======

An event's result must be taken within 240 cycles of its H0, without stalls.
Column 71 is at the pins in cycle 215, and the last block sum (centre column
0, from the replay of slot 73) reaches the lanes in cycle 225. If the n-th
register from the lane input holds its share of that sum in cycle 225 + n,
the result register, as register N, offers the word in cycle 225 + N. The
limit allows N = 15. We allow at most 14, which keeps one cycle in reserve,
and aim at the 12 of the stage plan above, so the result is taken in cycle
237 when there is no stall. The testbench measures the latency, net of
stalled cycles, on every event.

Reset
=====

``rst_n`` is registered once at its pin, and the reset register is outside
the freeze. Reset forces open the clock gates of every register that has a
reset value, so a reset acts the same under a held stall. The gates of the
table and the settings open only on their write strobe, which reset forces
off, so a reset leaves the calibration as it was. ``tower_ready`` and
``result_valid`` are each the AND of their register and the inverted reset
register, which makes both streams idle from the first cycle after
``rst_n`` is sampled low. The rules seen at the ports, and the minimum length
of two cycles with its reason, are in the Bruchsal-MET interface, section
Reset.

Clocking and scan
=================

One clock drives every register. About 150 integrated clock gates from the
kit (``ICGx1_ASAP7_75t_R``, ``sg13g2_slgcp_1``) sit behind the ``clock_gate``
wrapper, and ``scan_en`` drives the test enable of every one.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Gates
     - Enable
   * - Table entries, mask, floor
     - 74
     - write strobe
   * - Next and active header banks
     - 16
     - H0, H1, start bit
   * - Lane stages
     - 24
     - slot valid
   * - Column history
     - 12
     - new column, replay
   * - Column reduce, projection, result
     - 16
     - stage valid
   * - Stream input and counters
     - 4
     - word taken
   * - Total
     - about 146
     -

Every register is a scan register, in 16 chains stitched by location after
global placement. With about 5,400 registers a chain holds about 338, so one
load takes 3.4 us at 100 MHz on ASAP7 and 6.8 us at 50 MHz on IHP. ASAP7's
scan registers have no asynchronous reset while IHP's all have one, so the
RTL uses a synchronous reset only.

The sign-off modes hold ``scan_en`` at 1 in ``shift`` and at 0 in ``func``.
The flow's own constraints leave it free, so that repair sees the shift
paths. Those paths need hold buffers at the fast corner, and on ASAP7 the
timer passes no clock edge through a gate whose test enable is held at 1,
which would hide them. The hold buffers count in the cell estimate.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ASAP7
     - IHP SG13G2
   * - Rails
     - M1 and M2
     - Metal1
   * - Straps
     - M5 and M6
     - Metal5
   * - Mesh and supply pins
     - M8 and M9
     - TopMetal1
   * - Signal layers
     - M1 to M7
     - Metal1 to Metal5
   * - Left to the chip
     - none
     - TopMetal2

The static drop limit is 3% on each rail, for example 19 mV at ASAP7's slow
corner (0.63 V) and 32 mV at IHP's (1.08 V). This is the block's share, and
the chip's own grid drop adds to it. Because TopMetal2 stays empty, the
block draws nothing that its wide-metal spacing rule could catch.

ASAP7 maps registers and the clock tree to RVT and logic to RVT and LVT, and
admits SLVT only where repair needs it, up to 25% of cells.

Floorplan
=========

The die is the bounding box, of side a, with its north-east quarter cut out
for the link receiver, and is drawn as a polygon. The notch's two inner
edges face the tower stream, and the east edge below the notch faces the
merger.

::

         0        a/4      a/2      3a/4     a
   a     +--------+--------+
         |        |  NW    |     notch
         |        | band   |  (link receiver)
         |        |        |
   a/2   +--------+--------+-----------------+
         |        | inner  |     SE band     |
         |        | corner |                 |
   a/4   |        +--------+--------+--------+
         |   SW quarter    |        | result |
         |                 |        | output |
   0     +-----------------+--------+--------+

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Region
     - Extent (approximate)
     - Contents
   * - NW band
     - x 0.25a to 0.5a, y 0.5a to a
     - Rows 0 to 11: lanes 0 to 3, their history, header banks and input
       register bits 0 to 119
   * - SE band
     - x 0.5a to a, y 0.25a to 0.5a
     - Rows 12 to 23: lanes 4 to 7, their history, header banks and input
       register bits 120 to 239
   * - Inner corner
     - x 0.25a to 0.5a, y 0.25a to 0.5a
     - ``stream_input`` control, ``freeze_control``, ``column_reduce``
   * - SW quarter
     - x 0 to 0.5a, y 0 to 0.5a, without the inner corner
     - ``config_store``, ``projection``
   * - SE quarter, east end
     - x 0.75a to a, y 0 to 0.25a
     - ``result_output`` and the root of the stall's buffer tree

The floorplan script derives the extents from the outline, and placement
fills the rest of the core freely.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Pins
     - Edge
   * - ``tower_data[0]`` to ``[119]``
     - Notch's west edge, from its north end down to the inner corner, in
       bit order
   * - ``tower_data[120]`` to ``[239]``
     - Notch's south edge, from the inner corner to the east edge, in bit
       order
   * - ``tower_valid``, ``tower_start``, ``tower_config``, ``tower_ready``
     - At the inner corner
   * - ``result_*``, ``result_stall``
     - East edge below the notch
   * - ``clk``, ``rst_n``
     - South edge, under the L's centroid at x = 5a/12
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - South and west edges

Row r's towers thus enter beside lane r/3. A header weight of row r sits in
bits 8r to 8r+7, which enter where the towers of row 0.8r do, so every weight
arrives within a fifth of the edge of its row. The pins are placed by a
script that finds them by name.

Sizes and margins
=================

The figures below are plan values. Trial synthesis replaces them, and the
outline is fixed at RTL freeze from the 58% starting utilization, measured on
the L's core.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - ASAP7
     - IHP SG13G2
   * - Placed cells
     - 45,000
     - 33,000
   * - Cell area
     - about 5,700 um²
     - about 680,000 um²
   * - Core at 58%
     - about 9,800 um²
     - about 1.17 mm²
   * - Bounding box side a (core is 3/4 of a²)
     - about 115 um
     - about 1,250 um
   * - Notch edges for 244 stream pins
     - 115 um, 0.47 um a pin
     - 1,250 um, 5.1 um a pin
   * - East edge below the notch for 83 result pins
     - 57 um, 0.69 um a pin
     - 625 um, 7.5 um a pin

About 5,400 registers are expected. Of these, 1,728 hold the table (72
entries of 24 bits), and about 900 the header banks (a next bank of 24 x 16
weight bits, the threshold and the tag, and in each of the 8 lanes an active
copy of its 3 rows' weights and a 14-bit threshold). If trial synthesis
counts far from the planned cells, hold buffers for the shift paths
included, the planned size is corrected. L stays 8, and the design is
neither padded nor cut.

Reference model
===============

``model/met_model.py`` is the executable form of the arithmetic and of the
framing rules. It computes the result word of an event from its header and
column words, holds the table and settings, and turns a stream of tower
words into the expected result and read-back words. It uses integers only.
The testbench compares every word on the result stream with it. Its own
checks are hand-worked cases in ``model/test_met_model.py``.
