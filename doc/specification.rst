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

One RTL is hardened for two products, each as a flat logic-only macro
without SRAMs.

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
   * - Cells after trial synthesis
     - 18,282
     - 24,722
   * - Planned size (``cells`` in the specification's limits)
     - 24,400
     - 33,000

An event takes 224 cycles, so both products keep at least one spare cycle
for each event at these clocks. On IHP, 224 cycles at 200 MHz allow 893 kHz.
The ASAP7 product also has a speed grade at 1.12 GHz (28 x 40 MHz) for a
chip of eight instances, where an event keeps no spare cycle (see Speed
grade).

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
     - ``met_asap7``, ``met_ihp``, and ``met_asap7_1120`` for the ASAP7
       speed grade
   * - Clock
     - ``clk``, on port ``clk``, in every mode
   * - Modes
     - ``func`` (1.0 GHz, 200 MHz, and 1.12 GHz on ``met_asap7_1120``) and
       ``shift`` (100 MHz, 50 MHz)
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

The cycles in which the words are taken from the stream are given in the
interface, section Schedule.

A block sum needs the columns on both sides of its centre, so in slot c the
lanes take centre column c-1 with its neighbours c-2 and c. The lanes run in
slots 2 to 73, and the centre columns are 1 to 71 and then 0. Column 0 needs
column 71, which is why columns 0 and 1 are kept and replayed at the end.
Every column is a centre exactly once.

Inside the block a sequencer runs two header steps and then 74 slots of three
phases each, so it repeats every 224 cycles. The table below counts from
cycle 0, in which H0 is taken, with the source always valid and no stall.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Sequencer step
     - Cycle
     - Work
   * - header 0, header 1
     - 1, 2
     - H0 and H1 leave the input register for the next header bank.
   * - slot c, phase 0 (c = 0 to 71)
     - 3 + 3c
     - Column c, taken in cycle 2 + 3c, is in the input register and passes
       through the vertical adders into the window registers.
   * - slots 72 and 73, phase 0
     - 219, 222
     - Columns 0 and 1 pass the vertical adders again from the kept
       registers.
   * - slot c, phase p (c = 2 to 73)
     - 3 + 3c + p
     - Row control for row p of centre column c-1. The lanes compute that
       row in the next cycle, 4 + 3c + p.
   * - header 0 of the next event
     - 225
     - H0 of the next event, taken in cycle 224.

The last block sums (phase 2 of slot 73, centre column 0) are therefore
computed in cycle 225. The stream input takes one column a slot and is idle
in the other two cycles of the slot and during the replay.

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
   is hard when B >= T and soft otherwise.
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
bank. The 14-bit comparison is then exact. The lanes compare by the sign of
B - T, which needs 15 bits.

Saturated towers
----------------

A tower whose ET field is 1023 is saturated, because the link receiver clips
it there. It is classified like any other tower, by its block sum alone, as
the lanes see it after the row mask and the tower floor. Its block sum holds
the tower itself and is at least 1,023, so at thresholds up to 1,023 it is
always hard, and from 9,208 up it is soft like every other tower. Between
those its neighbours decide. For example, a tower of 1023 with no other
tower above zero around it has a block sum of 1,023 and is soft at a
threshold of 1,024, so its ET counts in ``soft_et`` and it takes its row's
soft weight. The directed run ``saturated_tower`` sends that event (see
Test plan).

Rounding and saturation
-----------------------

For a product v the rounded value is (v + 2^15) >> 16 when v >= 0, and
-((-v + 2^15) >> 16) when v < 0. For example, with W = 32 and a cosine of
1,024, X = 32,768 is exactly half a step and rounds to 1, and with a cosine
of -1,024 it rounds to -1. A plain arithmetic shift after adding 2^15 would
give 0 for the negative tie.

In hardware the rounded value is v >> 16 (arithmetic shift) plus a carry.
The carry is bit 15 of v, except for a negative v whose bits 14 to 0 are all
zero, which is the negative tie. W is never negative, so the sign of v is
that of the table value, and a zero W rounds to zero either way. The carry
is found from the low 16 bits in the stage after the multiply and enters the
accumulator as its carry-in, so rounding needs no adder of its own.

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
     - The input register with a cut flag a row (masked or below the floor),
       a copy of the configuration word, the framing state, the sequencer
       and the ``tower_ready`` register.
   * - ``column_history``
     - The vertical 3-sums of each new column, the window registers, the
       kept columns 0 and 1 for the replay, and the row control of the lanes.
   * - ``event_header``
     - A next bank of weights, threshold and tag, an active bank of weights
       and threshold in each lane, and the threshold limit.
   * - ``window_lane`` (8 copies)
     - Classification, weight selection and product of one row a cycle, in
       four stages.
   * - ``column_reduce``
     - The row control beside the lanes, and the sums over the 8 lanes and
       the 3 phases into W, H and S of a column.
   * - ``projection``
     - Multiply, rounding carry, accumulators, the event's tag, negation and
       saturation.
   * - ``config_store``
     - The 72-entry table, the mask, the floor, the two-step table read and
       the read-back.
   * - ``result_output``
     - The result register, read-back words and the valid/stall handshake.
   * - ``freeze_control``
     - The two reset registers, and the inverted stall that the stalled
       groups take into their enables.
   * - ``clock_gate``
     - Wrapper of the kit's integrated clock gate with test enable, one file
       per kit.

Column history and lanes
------------------------

The mask and the floor are applied as a word is taken. The input register
keeps one cut flag a row beside the word, which keeps the floor's comparators
out of the next stage. ``column_history`` zeroes the cut towers of each new
column, or selects a kept column in slots 72 and 73, and forms the vertical
sum of every row (a row and its two neighbours). A block sum is the sum of
the vertical sums of the same row in three neighbouring columns. The window
registers hold the vertical sums of three columns and the ETs of the newest
two, so the centre column's ET is at hand. The cut ETs of columns 0 and 1
(480 bits) are kept as well and pass the same vertical adders again in slots
72 and 73.

Each lane takes, in each cycle of a slot, one of its three rows. It adds the
three vertical sums and the negated threshold in one adder and keeps only
the sign, so the block sum itself is never formed. The later stages select
the weight and form the product. Vertical sums at the lane boundaries use
rows of the neighbouring lanes, which ties each lane's placement to its
neighbours and to the history of its rows.

Event boundary
--------------

The header words of event n+1 are taken in cycles 224 and 225 of event n,
while event n is still in the lanes until cycle 225 and in the projection
after that. Each header word moves to the next bank in the cycle after it is
taken, whatever the stall, because H0 and H1 arrive back to back and the
input register would otherwise have to hold both. The gates of the next bank
open on its load strobes alone and are forced off in reset, like those of
the table.

The active bank in each lane loads from the next bank at the end of slot 2's
phase 0 (cycle 9 of the new event), so the event's first row, computed in
cycle 10, sees its own weights and threshold. A first-column bit travels
with the row control. When it reaches the accumulators (cycle 20), the
projection copies the tag from the next bank into a register of its own,
which stays with the event to the result register. The next bank holds the
event's header until the next H0 is taken, in cycle 224 at the earliest, so
event n's result carries event n's tag. The bank load strobe and the
threshold copies of all eight lanes form the second block-wide net.

Register stages
---------------

The stages from the lane input to the result register are listed below,
each with the cycle in which it holds the last row of an event and the logic
in front of it. The budget for them is derived in Latency, below.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 54

   * - Stage
     - Registers
     - Cycle
     - Logic in front
   * - 1
     - Window registers: vertical sums, towers, lane control
     - 225
     - Drop the cut towers, select a replayed column, 3-row sums
   * - 2
     - Lane stage 1
     - 226
     - Row select, block sum minus threshold, keep the sign
   * - 3
     - Lane stage 2
     - 227
     - Hard or soft weight
   * - 4
     - Lane stage 3
     - 228
     - Two 10 x 4 products, one for each nibble of the weight
   * - 5
     - Lane stage 4
     - 229
     - 18-bit product, split of the ET into hard and soft
   * - 6
     - Partial sums
     - 230
     - Two sums of four lanes
   * - 7
     - Column W, H and S
     - 231
     - Three-input add, restarted on phase 0. The column's table entry,
       read over two steps, arrives here too.
   * - 8
     - Slices
     - 232
     - W times 4 table bits, three slices for each axis
   * - 9
     - Kept bits and rounding carry
     - 233
     - Slice sum, carry from the low 16 bits
   * - 10
     - Event accumulators
     - 234
     - Add with the rounding carry as carry-in
   * - 11
     - Result register
     - 235
     - Negate, saturate, add the tag

Stage 1 is in ``column_history``, stages 2 to 5 in ``window_lane``, 6 and 7
in ``column_reduce``, 8 to 10 in ``projection`` and 11 in
``result_output``. The table read starts from the row control two stages
ahead of the column sums. The first step picks one entry of eight in each of
nine groups, and the second picks the group, so the 72-way read is not on
the path of the column sums.

Configuration
-------------

A configuration word waits in the input register, with ``tower_ready`` low,
until every earlier result has been taken. The pipeline is then empty, so the
table never changes under a running projection, and results and read-back
words leave in the order of their requests. A copy of the word's low 33 bits
is kept in a register of its own, which spares the input register the load
of the 74 table and setting registers.

The table and the settings are registers without reset. Their clock gates
open on the write strobe alone, which doesn't see the stall, so a write can
execute in a stalled cycle. Nothing depends on that, because a write only
executes when no result is owed. A read passes the two table read steps
while the pipeline is empty, and keeps the input register closed until its
read-back word is offered, so no later word overtakes it.

Stall and ready
===============

The merger behind the block drives ``result_stall`` from a register and has
no skid buffer. A word is taken in a cycle with ``result_valid`` high and
``result_stall`` low. When ``result_stall`` is high in cycle t, no pipeline
register changes at the end of t, and the word is offered again in t+1.

``result_stall`` goes through a buffer tree, with no register, to the enable
of every clock gate that feeds a pipeline register. Each gated group has an
enable of its own, ANDed with the inverted stall. Reset is ORed in after the
stall, so it opens its gates under a held stall. This is the first
block-wide net.

The input side and the reset stay outside the freeze:

* The input register. ``tower_ready`` comes from a register and can't see the
  stall of the same cycle, because an input delay of 50% and an output delay
  of 45% leave 50 ps on ASAP7. A word taken in a stalled cycle waits in the
  input register.
* The ``tower_ready`` register. Its next value is low whenever the stall is
  high, so ``tower_ready`` is low in every cycle after a stalled one.
* The input side's state: the framing state, the column count, the header
  tokens, the input flags and the ``column_stalled`` flag.
* The copy of the configuration word, whose gate opens when a configuration
  word is taken.
* The next header bank, whose gates open on the header load strobes alone
  (see Event boundary).
* The two reset registers, so that a reset acts under a held stall.

A column taken in a stalled cycle while the sequencer waits for it is hidden
from the sequencer by ``column_stalled`` until the next unstalled cycle. The
stalled cycle therefore costs exactly one cycle, as it does for the rest of
the pipeline.

Timing budget of the stall net
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * -
     - ASAP7
     - ASAP7, 1.12 GHz
     - IHP
   * - Period
     - 1,000 ps
     - 892.8 ps
     - 5,000 ps
   * - Outside the block (50%)
     - 500 ps
     - 446.4 ps
     - 2,500 ps
   * - Setup uncertainty
     - 30 ps
     - 30 ps
     - 150 ps
   * - Left before the gates
     - 470 ps
     - 416.4 ps
     - 2,350 ps
   * - Left for buffers and wire, after the gate's setup and the earlier
       arrival of its clock pin than of the registers it feeds
     - about 350 ps
     - about 300 ps
     - about 2,000 ps
   * - Longest route, from the east edge to the far end of the NW band
       (about 1.6a)
     - about 143 um
     - about 143 um
     - about 1.8 mm

The stall reaches the enables of 87 of the 187 clock gates, all except the
74 of the table and the settings, the 17 of the next header bank and the 9
of the input register and the configuration copy. It also reaches a few
registers of the input side, ``tower_ready``'s among them. With a fanout of
at most 8, the tree has three levels. The other terms of these enables come
from registers, so the stall, which arrives last, only has to pass the final
gate in front of each clock gate.

Latency
=======

An event's result must be taken within 240 cycles of its H0, without stalls.
Column 71 is at the pins in cycle 215, and the last block sum (centre column
0, from the replay of slot 73) is computed from the window registers in
cycle 225. With the window registers as stage 1, stage n holds its share of
that sum in cycle 224 + n, and a result register at stage N offers the word
in cycle 224 + N. We allow at most 14 stages and aim at 12, which keeps at
least two cycles in reserve. The block has 11, so the result word is offered
235 cycles after H0 is taken and, without a stall, taken in that cycle. The
testbench measures the latency, net of stalled cycles, on every event.

Reset
=====

``rst_n`` is registered once at its pin, by two registers in parallel, both
outside the freeze. One drives the resets of the block and forces its clock
gates open. The other drives only the AND on ``tower_ready`` and
``result_valid``, which keeps those two outputs off the reset's large
fan-out. Reset forces open the clock gates of every register that has a
reset value, so a reset acts the same under a held stall. These are the nine
gates whose enable ends in "or reset" in the table of Clocking and scan. The
18 state registers of the input side have no clock gate. The column fields of the
row control (first, last and index) have no reset value, like the data
registers. The valid bit of each row, which has one, decides whether they
mean anything, and each copy loads them again with the first row that
reaches it after the reset. The gates of the table, the settings and the
next header bank open only on their load strobes, which reset forces off,
so a reset leaves the calibration as it was. ``tower_ready`` and
``result_valid`` are each the AND of their register and the inverted second
reset register, which makes both streams idle from the first cycle after
``rst_n`` is sampled low. The rules seen at the ports, and the minimum length
of two cycles with its reason, are in the Bruchsal-MET interface, section
Reset.

Clocking and scan
=================

One clock drives every register. 187 integrated clock gates from the kit
(``ICGx1_ASAP7_75t_R``, ``sg13g2_slgcp_1``) sit behind the ``clock_gate``
wrapper, and ``scan_en`` drives the test enable of every one. A gate opens
only in the cycles in which its registers can take a new value. The 18
registers of the input side's state, ``tower_ready``'s among them, and the
two reset registers have no gate, because they stay outside the freeze (see
Stall and ready).

The last column counts the cycles in which a gate is open in one event of
224 cycles, with events back to back and no stall. Register counts are those
of synthesis, which drops the bits that nothing reads: the middle phase bit
of the five row control copies beside the lanes, and the low three index
bits of the copy at the partial sums.

.. list-table::
   :header-rows: 1
   :widths: 27 8 10 43 12

   * - Group
     - Gates
     - Registers
     - Enable
     - Open in an event
   * - Table entries, mask, floor
     - 74
     - 1,762
     - Write strobe of the entry or setting
     - 0
   * - Next header bank
     - 17
     - 406
     - H0 load strobe (threshold, tag, hard weights), H1 load strobe (soft
       weights)
     - 1
   * - Input register slices, configuration copy
     - 9
     - 297
     - Word taken, configuration word taken
     - 74, 0
   * - Active header banks
     - 8
     - 496
     - Bank load, and not stalled
     - 1
   * - Window registers, kept columns
     - 24
     - 1,824
     - Column load (the sequencer advances in phase 0), in slot 0 or 1 for
       the kept columns
     - 74, 1
   * - Lane stages
     - 32
     - 984
     - Row valid in the stage in front, and not stalled
     - 216
   * - Partial sums, column sums
     - 2
     - 141
     - Row valid in the stage in front, and not stalled
     - 216
   * - Multiply, rounding and accumulator stages, event tag
     - 4
     - 372
     - Column complete in the stage in front, and not stalled, for the tag
       only on the event's first column
     - 72, 1
   * - Table read steps
     - 2
     - 240
     - First row of a column in the stage in front, or a configuration read
       step, and not stalled
     - 72
   * - Header steps and phase of the sequencer
     - 1
     - 4
     - Sequencer step, or reset
     - 224
   * - Slot and column source
     - 1
     - 31
     - Sequencer step out of phase 2, or reset
     - 74
   * - Row valid and phase, column and projection flags
     - 3
     - 31
     - Not stalled, or reset
     - 224
   * - Column fields of the row control
     - 6
     - 51
     - Column load in the history, elsewhere first row of a column in the
       stage in front, and not stalled
     - 74, 72
   * - Words owed, read-back due
     - 1
     - 3
     - Word owed or offered, or read-back due, and not stalled, or reset
     - 2
   * - Table read requests
     - 1
     - 18
     - Read in step 0, 1 or 2, and not stalled, or reset
     - 0
   * - Result word
     - 1
     - 81
     - Result or read-back word loaded, and not stalled, or reset
     - 1
   * - Result valid
     - 1
     - 1
     - Word loaded or offered, and not stalled, or reset
     - 2
   * - Total
     - 187
     - 6,742
     -
     -

The narrowing follows the workload power of release 1.0 by gate group (run
record Power and hold buffers of release 1.0), which showed, for example,
the 216 registers of the table read's first step clocked in 80% of cycles
for one new entry a column. The RTL frozen at commit a38516e has 180 gates.
There, the slot and the column source share the sequencer's gate, each row
control copy is one register on its unit's common gate, and the table read
steps open on every valid row. The read requests, the words owed and the
result valid bit open in every unstalled cycle. The result word already
loads only with its word. The groups that now load less often are the
following. In each, a register whose gate stays shut would only have taken
the value it already holds, or a value that nothing reads.

* Table read steps. The column index is the same in the three rows of a
  column, and the table never changes while a projection runs, so the first
  step would take the same picks in phases 1 and 2 as in phase 0. The
  second step loads one cycle later from the first, and its entry stays
  until the multiply takes it with the column's last row. A configuration
  read opens both steps as before, while the pipeline is empty.
* Slot and column source. The slot and the three copies of the column
  source change only in the step out of phase 2, so they have a gate of
  their own that opens on that step. The header steps and the phase change
  in every step and keep the sequencer's gate.
* Column fields of the row control. First, last and index are the same in
  the three rows of a slot. Each copy loads them with the first row of a
  column in the stage in front (in the history, with the column load) and
  holds them for the other two rows. The valid bit and the phase change from
  row to row and stay on the common gates.
* Words owed and read-back due. The count of words owed changes only when a
  word becomes owed or one is offered. A read makes its read-back word owed
  in the same step that sets the read-back flag, so the gate is open then,
  and the flag is cleared in the next unstalled cycle.
* Table read requests. The valid bits of the two read steps are low except
  while a read passes, and an address is read only with its valid bit.
* Result valid. The bit changes only when a word is loaded and while one is
  offered.

Every enable in the table, except those of the first three groups, holds the
inverted stall, either directly or through the sequencer's step or the
configuration read, which both need an unstalled cycle. No pipeline register
therefore changes in a stalled cycle, and the result word and its valid bit
offer the same word again in the next cycle. The rules of section Reset
hold as well, because the nine gates that hold every gated register with a
reset value open in reset, and reset forces the strobe-only gates off.

The other groups stay as they are, because their registers take a new value
in nearly every cycle in which the gate is open. The first three groups open
only on their own strobes and take the word each time. The lane stages and
the partial and column sums take a new row in each of 216 cycles, the window
registers a new column in each slot, and the projection stages a new column.
The banks, the kept columns and the tag load once an event. The row valid
and phase bits and the projection's valid flags change in most cycles. The
first and last flags of the column and of the projection (6 registers)
change only a few times an event, but they share a gate with valid flags
that move every third cycle, and a gate of their own would save too little.

Every register is a scan register, in 16 chains stitched after global
placement. Only the spare registers stay off the chains (see Spare cells
and ECOs). A scan link between the registers of two clock gates sees the
skew between their branches of the tree, which hold repair pays for with
buffers on ASAP7, so there the stitch keeps the registers of each gate
together. The groups of the gates are put in order along a curve through
the die, each chain takes a run of whole groups near its ports, and inside a
chain the groups follow one another along its path. Only a group that lies
where one chain ends and the next begins is split between them. IHP's scan
registers hold their scan input across that skew, so its chains follow
location alone, which takes less wire. With 6,762 registers ten chains hold
423 and six hold 422, so one load takes 4.2 us at 100 MHz on ASAP7 and 8.5 us at 50 MHz on
IHP. ASAP7's scan registers have no asynchronous reset while IHP's all have
one, so the RTL uses a synchronous reset only.

The sign-off modes hold ``scan_en`` at 1 in ``shift`` and at 0 in ``func``.
The flow's own constraints leave it free, so that repair sees the shift
paths. Those paths need hold buffers at the fast corner, and on ASAP7 the
timer passes no clock edge through a gate whose test enable is held at 1,
which would hide them. The sign-off timing of ``shift`` does clock the
registers behind the gates, and every scan input is a timed endpoint there.
A register without a clock, or a scan input without a check, would fail the
sign-off's constrained check in that mode. In layout run 4 the worst hold
path of ASAP7 at the fast corner, in both modes, runs from a soft-weight
register of lane 1's active header bank to the scan input of one of that
lane's window registers (``u_column_history.g_lane[1].energy_newer_q[7]``),
with 7.6 ps to spare. The hold buffers are placed in the room that the
starting utilization of 58% leaves.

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
     - M5, M6 and M7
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

On ASAP7, M6 and M8 both run across the die, so pairs of M7 straps every
10.8 um carry the mesh down to M6 and every via joins two adjacent layers. A
direct stack from M5 to M8 leaves M6 pads wider than that layer allows.
Signals still use M7 between the straps.

The static drop limit is 3% on each rail. The sign-off measures the block's
own drop, fed at its supply pins, at the typical corner with the power of
the workload run, where 3% is 21 mV of ASAP7's 0.70 V and 36 mV of IHP's
1.20 V. In layout run 4 the worst rail drops 0.31% (2.2 mV) on ASAP7 and
0.09% (1.1 mV) on IHP. The chip's grid drop adds to this, so the chip may
use the rest of the 3% (Bruchsal-MET integration notes, section Power).
Because TopMetal2 stays empty, the block draws nothing that its wide-metal
spacing rule could catch.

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

The figures here come from the trial synthesis and the floorplan of the RTL
at commit a38516e, at which the RTL is frozen, and from layout run 4 where a
row says so. An RTL change from here on needs a reason from a report, a
review finding or a failing test.

Planned size
------------

Trial synthesis gave 18,282 cells on ASAP7 and 24,722 on IHP, far fewer
than the requirements' estimates of 45,000 and 33,000 placed cells, because
the design holds much less logic than the estimates assumed. L stays 8, and
the design is neither padded nor cut. The specification's planned size (the
``cells`` of its limits) is therefore 24,400 cells on ASAP7 and 33,000 on
IHP. That is a third above the trial synthesis, and above the 22,132 and
29,433 cells that layout run 4 places with its scan registers, clock tree
and repair buffers. The sign-off's size check holds the synthesized netlist,
buffers and ties aside, to 1.5 times the planned size: at most 36,600 cells
on ASAP7 and 49,500 on IHP, against 18,265 and 23,881 in trial synthesis.

The narrowed clock gating of release 1.1 adds seven gates with their enables
and no register. Synthesized with the same settings (run record Trial
synthesis, section Release 1.1), the RTL gives 18,198 cells on ASAP7 and
24,852 on IHP, or 18,100 and 24,107 by the sign-off's count. The planned
size and the outline stay as they are.

Outline
-------

The outline is fixed at RTL freeze. The side a of the bounding box is a
flow setting, ``FLOORPLAN_BOX_SIDE`` (89.316 um on ASAP7, 1,107.84 um on
IHP), and the floorplan builds the L from it in every run. A later netlist
change or an ECO therefore cannot move the outline, or the notch that the
link receiver needs. The floorplan script reports the utilization of the
L-shaped core that the netlist gives, and stops with an error when the cell
area exceeds the core area. ``checks/floorplan.py`` holds the placed layout
to this outline and still checks the starting utilization against 58%,
within one point. The speed grade is built on the ASAP7 product's layout and
keeps its outline and placement (see Speed grade).

The specification's goal on the die area also holds the outline. Its figure
is the area of the L's bounding box, a², which must lie between 7,977 and
7,978 um² on ASAP7 (89.316² = 7,977.35) and between 1,227,000 and
1,227,600 um² on IHP (1,107.84² = 1,227,309). The sign-off of layout run 4
reports exactly these two areas.

Derivation of the side
----------------------

The side was derived once, from the cell area A of the trial synthesis at
58% of the L-shaped core. The core keeps a margin m to every die edge, the
notch's two edges included, for the pins and the wires that leave them:
four rows (1.08 um) on ASAP7 and 10 um on IHP. Before snapping, the core of
a box of side a is (a - 2m)² less the notch's (a/2)², and it must reach
A / 0.58::

    (a - 2m)² - a²/4 = A / 0.58
    a = (4m + sqrt(4m² + 3A / 0.58)) / 1.5

That side is rounded down to a step of two sites, and then widened by one
step at a time until the core, with its corners snapped to sites and rows,
reaches A / 0.58.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - ASAP7
     - IHP SG13G2
   * - Cell area A, as the floorplan sums it
     - 3,237.4 um²
     - 505,595 um²
   * - Core needed, A / 0.58
     - 5,581.7 um²
     - 871,716 um²
   * - Side from the formula
     - 89.160 um
     - 1,104.84 um
   * - Site width and row height
     - 0.054 um, 0.27 um
     - 0.48 um, 3.78 um
   * - Rounded down to two sites
     - 89.100 um
     - 1,104.00 um
   * - Steps of two sites to reach the core
     - 2
     - 4
   * - Box side a
     - 89.316 um
     - 1,107.84 um
   * - L-shaped core, snapped
     - 5,587.8 um²
     - 872,189 um²
   * - Starting utilization
     - 57.94%
     - 57.97%

The floorplan sums the cells' footprints from the LEF. On IHP that gives
84 um² more than the 505,511 um² of the synthesis report, because the
Liberty area of ``sg13g2_a22oi_1`` (2,220 instances) is 0.04 um² below its
footprint.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - ASAP7
     - IHP SG13G2
   * - Cells after trial synthesis
     - 18,282
     - 24,722
   * - Cells after synthesis with the gating of release 1.1
     - 18,198
     - 24,852
   * - Planned size
     - 24,400
     - 33,000
   * - Registers
     - 6,762
     - 6,762
   * - Clock gates
     - 187 (``ICGx1_ASAP7_75t_R``), 180 at commit a38516e
     - 187 (``sg13g2_slgcp_1``), 180 at commit a38516e
   * - Cell area after trial synthesis
     - 3,237 um²
     - 505,511 um²
   * - Cell area after synthesis with the gating of release 1.1
     - 3,228 um²
     - 506,808 um²
   * - Box side a
     - 89.316 um
     - 1,107.84 um
   * - Bounding box, a²
     - 7,977.35 um²
     - 1,227,309 um²
   * - Die, the L (3/4 of a²)
     - 5,983.0 um²
     - 920,482 um²
   * - Notch, the north-east quarter
     - 44.658 um square
     - 553.92 um square
   * - L-shaped core
     - 5,587.8 um² (57.94%)
     - 872,189 um² (57.97%)
   * - Utilization of the core after detailed placement, with scan
       registers, buffers and taps (layout run 4)
     - 69%
     - 72%
   * - Final layout, cells without fill and taps (layout run 4)
     - 22,132 cells, 4,094 um² (73% of the core)
     - 29,433 cells, 651,986 um² (75% of the core)
   * - Notch edges for 244 stream pins
     - 89.3 um, 0.37 um a pin
     - 1,107.8 um, 4.5 um a pin
   * - East edge below the notch for 83 result pins
     - 44.7 um, 0.54 um a pin
     - 553.9 um, 6.7 um a pin

Of the 6,762 registers, 1,728 hold the table (72 entries of 24 bits) and 34
the mask and the floor. The header banks hold 902: a next bank of 24 x 16
weight bits, a 14-bit threshold and the tag, and in each of the 8 lanes an
active copy of its 3 rows' weights and a 14-bit threshold.

Reference model
===============

``model/met_model.py`` is the executable form of the arithmetic and of the
framing rules. It computes the result word of an event from its header and
column words, holds the table and settings, and turns a stream of tower
words into the expected result and read-back words. It uses integers only.
The testbench compares every word on the result stream with it. Its own
checks are hand-worked cases in ``model/test_met_model.py``.

Test plan
=========

The self-checking testbench (``tb/met_tb.sv``) has twelve main runs, each
played from a script that ``tests/gen_cases.py`` writes with the reference
model. In every run the testbench compares each result and read-back word with
the model, checks ``tower_ready`` against the schedule after every word taken,
checks that a word offered under a stall is offered again unchanged, and fails
an event sent without gaps whose latency, net of stalls, exceeds 240 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it sends
   * - ``directed``
     - The interface's example, the η edges, the φ wrap and the replayed
       columns, single towers, uniform rings, mask and floor, saturation,
       full-scale accumulators and rounding ties.
   * - ``threshold``
     - Thresholds of 0, 9,207, 9,208, 16,383 to 16,385, 65,535 and random
       values.
   * - ``random``
     - 20 events with random towers, weights, thresholds, tables and
       settings, and random flags on the words inside events.
   * - ``random_stalls``
     - 30 events with the stall high on a fifth of cycles.
   * - ``random_gaps``
     - Idle cycles, words changed or withdrawn before they are taken,
       dropped words, and writes and reads between events, with the stall
       high on 15% of cycles.
   * - ``workload``
     - 26 back-to-back events with the stall high on a tenth of cycles. It
       measures the cycles per event and gives the activity for power.
   * - ``stalls``
     - Stall bursts, a stall in every other cycle, a stall as each result
       appears, stalls in the cycles that take tower words, and read-back
       words under stalls.
   * - ``stall_patterns``
     - Stall patterns over the header words and column 0, over the end of
       an event, and from a configuration write into the next event.
   * - ``config``
     - Writes and reads of every address, unused addresses, reads right
       after writes, and flags on words between and inside events.
   * - ``reset``, ``reset_stall``, ``framing``
     - Resets, as listed below.

The sign-off command runs all twelve on the RTL, starting from the
simulator's initial values, and on the synthesized and the final netlist
from three random start states and from all ones. Each run begins with the
testbench's own reset of four cycles.

A thirteenth run, ``saturated_tower``, is one directed event with a
saturated tower below the threshold (see Saturated towers). Table entry 40
holds cosine 1,024 and sine 0, every other entry is zero, and so are the
mask and the floor. H0 gives row 5 a hard weight of 128, the threshold
1,024 and the tag 0x5A, and H1 gives row 5 a soft weight of 64. Every other
weight is zero, and every tower is zero but row 5 of column 40, which is
1023. The block sum of 1,023 is below the threshold, so the tower is soft.
W is 1,023 x 64 = 65,472, which the cosine of 1.0 turns into exactly 1,023
steps of 0.25 GeV. The result word, offered 235 cycles after H0, holds
``met_x`` = -1,023, ``met_y`` = 0, ``hard_et`` = 0, ``soft_et`` = 1,023 and
the tag 0x5A. The sign-offs of the speed grade, the wider derivative and
the derivative with upset protection run it as an extra bench, and ``make
check-saturated-tower LEVEL=NAME`` runs it through a level's own testbench
and RTL in the simulator.

Reset cases
-----------

The block has one clock and one reset, so every reset is a reset of the
whole block, and there is no transfer between clocks to reset in. Besides
the first reset of each run, the three reset runs hold 25 scripted resets:
11 in ``reset``, 5 in ``reset_stall`` and 9 in ``framing``. The cycles a and
b are the first and the last with ``rst_n`` low, as in the interface's
section Reset.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Where it is tested
   * - Reset in mid-traffic
     - ``reset``: a two-cycle reset after H0, H1 and 21 columns, with the
       source going on, then a read-back of the whole table and settings
       and another event. Also a reset in the replay of an event whose
       result has not left, and a six-cycle reset early in the next event.
       ``framing``: resets after H0, after H1, in each of the three cycles
       of a column slot, before the last column and in the replay, each
       followed by an event. ``reset_stall``: resets while the stall holds a
       result, while the next event arrives, while a read waits behind a
       result, while a read-back word is held, and with the stall held from
       mid-event through the reset. In each, the broken event gives no
       result, a result not yet taken is lost, and the next words match the
       model.
   * - No transfer while in reset
     - Every run checks that ``tower_ready`` and ``result_valid`` are low
       from a+1 to b+2 and that ``result_data`` and ``result_readback`` are
       zero in b+2. ``reset`` offers a configuration write from a+1 to b+2
       twice, once with a result held by the stall, and checks that it is
       not taken and that a read shows the old value. Four resets of
       ``reset`` start in the cycle that takes a word (a table write, a mask
       write, a floor write and an H0), which must be dropped.
   * - Access in the first cycle after the reset
     - b+3 is the first cycle that can take a word. In 21 of the 25 resets
       (9 in ``reset``, 3 in ``reset_stall``, 9 in ``framing``) the source
       has a word on the stream in b+3, and the testbench fails unless the
       first word taken after the reset is taken in exactly that cycle. The
       word is an H0, a configuration read, or a word of the broken event,
       which is dropped.
   * - Minimum length, two cycles
     - 18 of the 25 resets last two cycles (7 in ``reset``, 4 in
       ``reset_stall``, 7 in ``framing``), the others 3, 4, 5 or 6. The
       four-state run of the own checks (``tests/xcheck_tb.sv``) starts
       from power-up with every register and input unknown, applies two
       cycles, and checks that ``tower_ready`` and ``result_valid`` are low
       from a+1 to b+2 and known after, that ``result_readback`` is known
       from b+2, and that six configuration words are taken and three
       read-back words return without unknown bits. It runs on the RTL, the
       synthesized and the final netlist.
   * - Resets close together
     - ``reset``: a second reset starts in b+2 of a two-cycle reset, the
       first cycle after it, while both streams are still idle.
   * - Reset under a held stall
     - ``reset_stall``, whose last case holds the stall from mid-event
       through the reset and for 12 cycles after it, and the second
       testbench (Resets under a held stall, below).
   * - Start from a random state
     - The own check ``check-random-start`` runs ``reset``, ``reset_stall``
       and ``framing`` on the RTL from three random start states of every
       register of the block, with a first reset of the minimum two cycles,
       and the testbench compares every word with the model as usual. The
       sign-off's own netlist simulations also run every testbench run from
       three random start states and from all ones, after the testbench's
       default first reset of four cycles.

No reset case is left without a run. The simulator draws the random start
states of the own check for the RTL only, so the netlists are run from
random starts by the sign-off alone, after four reset cycles.

Resets under a held stall
-------------------------

A second testbench, ``tests/reset_stall_tb.sv``, is written from the
interface alone. It resets the block where none of the twelve runs does:
with the stall high from before the reset through its last cycle b+1, while
a configuration read is on its way to the result stream, and while a result
word is held. Every reset lasts the minimum two cycles. The testbench checks
that both streams are idle from a+1 to b+2, that no word is offered from a+1
until the result of the next event, and that this result and a read after it
match the model. The stall falls in b+13, or in b+2 with ``+release=1``,
and the next event's H0 must then be taken in b+3.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What is reset
   * - ``+case=read``
     - A read taken in cycle t, with the stall raised in t+k for k = 0 to 8,
       which spans the bound of 8 unstalled cycles for its word, and the
       reset from the next cycle on. In the RTL, k = 2 and 3 hold the read
       in its first and second table read step, k = 4 holds its read-back
       word, and smaller k hold the configuration word in the input
       register.
   * - ``+case=result``
     - An event's result, held from the cycle it appears, with the reset
       starting 1, 4 and 12 cycles later.

Both run again with ``+release=1``. The words come from the model through
``tests/gen_reset_stall_vectors.py``. The sign-off command counts the four
runs for coverage and mutants, but not at a release, and its bench check runs
the twelve runs of the main testbench alone. ``make check-reset-stall`` runs
the four in the simulator. ``make reset-stall-demo`` runs them on two broken
copies of the RTL, each of which the twelve runs pass. Without the reset term
in the enable of the read-request clock gate (``config_store``), the lost
read's word is offered after the reset, and without it in the enable of the
result-valid gate (``result_output``), the held word is offered again in b+2.

Timing views
============

Each corner's Liberty view in the hand-off set must reproduce the block's
own flat timing of the same port arcs at that corner, with the same
parasitics and constraints: setup and hold at the ``tower_*`` inputs and
``result_stall``, and clock-to-output at ``tower_ready`` and the
``result_*`` outputs. A view may differ from the flat timing by 2% of the
flat value or by 5 ps on ASAP7 and 20 ps on IHP, whichever is larger. A
view is a set of tables at a few slews and loads, and the timer interpolates
in them, while the flat timing follows each cell's own slew and load. The
floors are a fraction of one gate delay of each kit at the slow corner, so
an arc that is wrong by a gate or more still fails. The own check
``check-views`` measures this at the slow, typical and fast corners. On the
layouts of run 4 the largest difference was 0.5 ps on ASAP7 and 6.4 ps on
IHP.

Spare cells and ECOs
====================

Both products carry spare cells in their base layers, so that a fault found
after tape-out can be mended with new metal and via masks alone. The spares
stand in small clusters spread over the core. Each cluster holds the cells
that a fix of this RTL is likely to need, with its inputs on tie cells and
its outputs open. A metal-only ECO takes spares by name, moves pins from net
to net and retires the cells that it replaces, and the router then routes
only the nets whose pins changed (Bruchsal-MET integration notes, section
ECOs).

Cluster
-------

The fixes that this datapath most often needs are a wrong comparison or
adder bit, a missing term in an enable or a select, a wrong polarity, a
register too few in a pipeline, and a long net that needs a stronger driver.
One cluster therefore holds the following cells. The ASAP7 library has no
2:1 mux, so ``AO22x1`` forms one there, with the inverted select from the
cluster's inverter or from a ``nand2`` with one input on a tie-high pin. The
IHP library has no majority cell, so ``sg13g2_a22oi_1`` takes its place, and
a carry there takes it with an ``or2`` and the inverter.

.. list-table::
   :header-rows: 1
   :widths: 14 24 24 38

   * - Function
     - ASAP7 (RVT)
     - IHP SG13G2
     - Serves
   * - ``xor``, ``xnor``
     - ``XOR2x1``, ``XNOR2x1``
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - Comparator and adder bits
   * - ``maj`` or ``aoi22``
     - ``MAJx2``
     - ``sg13g2_a22oi_1``
     - Carry of an adder bit
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - Enable and select terms
   * - ``nand2`` (two), ``nor2`` (two)
     - ``NAND2x1``, ``NOR2x1``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - Terms of either polarity
   * - ``and2``, ``or2``
     - ``AND2x2``, ``OR2x2``
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - Terms without an inversion
   * - ``mux``
     - ``AO22x1``
     - ``sg13g2_mux2_1``
     - A select between two values
   * - ``inv``, ``buf``
     - ``INVx4``, ``BUFx4f``
     - ``sg13g2_inv_4``, ``sg13g2_buf_4``
     - Polarity, and a strong driver for a long net
   * - ``reg``
     - ``SDFHx1``
     - ``sg13g2_sdfrbpq_1``
     - A pipeline register, as every register of the design is built
   * - ``icg``
     - ``ICGx1``
     - ``sg13g2_slgcp_1``
     - A clock gate, as the ``clock_gate`` wrapper uses
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - Tied inputs, and free tie pins for retired cells

The spare register is the design's own scan register with the reset style of
the pipeline registers. Those have a synchronous reset in their logic only, so
on IHP the spare's ``RESET_B`` is tied high like theirs.

Every input of a spare is tied low, except that ``RESET_B``. That makes 36
low inputs in a cluster, and one high input on IHP. No tie cell drives more
than 8 inputs, which is IHP's fanout limit, and ASAP7 takes the same figure.
Each cluster keeps at least 8 free pins of each polarity. A cluster
therefore has ceil((36 + 8) / 8) = 6 tie-low cells with 6 loads each, which
leaves 12 free low pins, and ceil((h + 8) / 8) tie-high cells for its h
high loads, one on ASAP7 and two on IHP, which leave 8 and 15 free high
pins. Retiring a cone of five gates and a register moves about 13 inputs
onto tie pins, and every spare that the fix takes frees its own tie pins as
well. The outputs of the spares are left without a net, and
no spare is on a scan chain.

Amount
------

The spares take about 2% of the placed cell area, fill, tap and decap cells
aside. The cells of one cluster cover 2.508 um² on ASAP7 (23 cells) and
301.19 um² on IHP (24 cells). Release 1.1 placed 3,963 um² of such cells on
ASAP7 and 643,081 um² on IHP, so 2% is 79.3 um² and 12,862 um². That gives
32 clusters on ASAP7 (736 cells, 80.3 um², 2.03%) and 43 on IHP (1,032
cells, 12,951 um², 2.01%). Release 1.1's cells of that kind filled 71% of
the core rows on ASAP7 (5,588 um²) and 74% on IHP (872,189 um²), and the
spares raise that to 72% and 75%, inside the fixed outline.

Placement
---------

Each unit holds clusters in proportion to its logic cells, with at least one
cluster a unit. The units are the lanes (``g_lane[*].u_window_lane``), the
column history, the reduction (``column_reduce``), the projection, the
accumulators (the projection's ``total``, ``hard_total`` and ``soft_total``
registers and their clock gate), configuration and table (``config_store``
and ``event_header``), and input and output (``stream_input``,
``result_output``, ``freeze_control`` and the top level). A register or
clock gate belongs to the unit of its name, and a gate of logic to the unit
of the registers that it feeds. Inside a unit the cluster centres follow the
density of its cells (k-means on the cells' places after global placement),
and each cluster's cells are packed on the free sites nearest its centre.

No logic cell may lie farther than 15 um (ASAP7) or 150 um (IHP) from the
centre of a full cluster. A fix reaches its spare and comes back, so the
bound allows a detour of up to 30 um or 300 um of wire, which loads the
driver with 5.2 fF or 52 fF (0.173 fF/um on both kits). At the slow corner
the worse edge of an x1 NAND2 costs 6.5 ps/fF on ASAP7 (rising) and
6.8 ps/fF on IHP (falling), so a detour driven by such a gate adds about
36 ps and 0.37 ns, wire resistance included. On ASAP7 that is under 4% of
the period and inside release 1.1's worst setup slack of 66.5 ps. On IHP it
is 7% of the period and more than release 1.1's worst setup slack of
0.331 ns.

A fix must still meet the setup goal of its sign-off (+30 ps on ASAP7,
+0.150 ns on IHP). A path therefore needs, before the ECO, the goal plus the
detour plus the delay of its new gates at the slow corner, which for two or
three gates is about 80 ps on ASAP7 and 0.6 to 0.7 ns on IHP. A fix on a
path with less slack than that drives the far end of its detour with the
cluster's buffer (``BUFx4f`` or ``sg13g2_buf_4``). At about 1.1 ps/fF the
buffered IHP detour costs about 0.08 ns, besides the buffer's own delay.
Release 1.2 counted 0.4 ns from zero slack, which would leave a path at
+0.45 ns with about 0.08 ns after an unbuffered detour, below the goal.

A bound of 100 um on IHP, where an x1 gate's detour would cost 0.24 ns, was
tried and given up. With each unit keeping its share of clusters, the flow
reached 110 um with 48 clusters, and a model of the same placement on
release 1.1's layout still left 110 um with 64 clusters, the 3% limit. The
configuration table and the lanes each spread over most of the die's
1,100 um, so their clusters stay where their cells are densest.

The centres that k-means gives each unit leave the sparse edges of the die
farthest from a cluster, for example the port buffers along the pin edges,
and missed the bound by a few micrometres on both kits. After the centres
are placed, the centre nearest to the logic cell farthest from any centre
therefore moves straight towards that cell, until the cell lies at 97% of
the bound, and this repeats until every logic cell is within it. The flow
stops with an error when that takes more moves than there are clusters.
``make check-spares`` measures the bound again on the final layout.

Clocking
--------

A register without a clock fails the sign-off's constrained check (see
Clocking and scan), so the spare register and the spare clock gate are clock
sinks. Each cluster puts both on the output of one of the design's clock
gates that open in at most two cycles of an event: the table entries, mask
and floor, the header banks, the kept columns, the event tag, the table read
requests, the configuration copy, and the result word and result valid bit.
The gate whose registers lie nearest the cluster's centre is taken. Because
``scan_en`` opens every gate, the spares are clocked in ``shift`` too. The
spare clock gate's own test enable is tied low, and an ECO that puts
registers behind it moves that pin onto ``scan_en``. The spare registers are
thus the only registers outside the scan chains, and the spare clock gates
the only gates whose test enable is not on ``scan_en``.

The clock of a spare is only there to satisfy the constrained check. A
register fix moves the spare register's clock pin onto the leaf clock net of
the registers that it works beside, so it takes their gate, and with it
their stall freeze and scan-enable behaviour. A spare that replaces a
register also takes that register's place in its scan chain, so the chain
lengths stay. A register added to a pipeline goes into the chain of its
neighbours, between two registers of the same gate, and the chain table and
the scan shift check then carry the longer chain. Either way the ECO's
sign-off times the new register's hold and skew again, and its ``[frozen]``
check leaves the clock tree out of the items it keeps.

A sink on the free clock costs about 4 uW on ASAP7 and 17 uW on IHP,
register and tree, from the workload power of release 1.0. Behind a gate
that is open in at most 2 of 224 cycles, the two sinks of a cluster cost at
most 2 x 4 uW x 2/224 = 0.07 uW on ASAP7 and 0.30 uW on IHP, or 2.3 uW and
13 uW over all clusters. The leakage of the spare cells at the typical corner
is about 0.04 uW and 0.16 uW. The spares thus add under 0.01 mW on ASAP7 and
0.02 mW on IHP. Release 1.2's power goals are 2% over release 1.1's workload
power of 5.061 mW and 28.893 mW, which leaves 0.10 mW and 0.58 mW of room.

Keeping the tools off the spares
--------------------------------

The spares are inserted after global placement, once the scan chains are
stitched, so the stitch and its chain lengths never take a spare register.
Every spare is placed with status LOCKED, so neither the detailed placement
after the clock tree nor that of an ECO moves it. The combinational spares,
the tie cells and the tie nets are ``dont_touch``, so repair neither sizes
nor buffers them. The spare register and the spare clock gate are not,
because the tree builder must reconnect their clock pins. The flow records
each spare's master, place and cluster at insertion, and ``make
check-spares`` holds the final layout to that record.

Every spare is named ``spare_cNN_FUNCTION_K``, for cluster NN and the K-th
cell of a function in it (``spare_c07_nand2_1``), and each tie net takes its
tie cell's name with ``_out`` (``spare_c07_tielo_3_out``), since a Verilog
module can't give a net and a cell one name. A cell that an ECO retires is renamed
``spare_retired_N``. A spare that takes over a register takes the register's
instance name and output net, so the equivalence checks pair the registers
by name.

Speed grade
===========

The collider chip carries nine ASAP7 instances at 1.0 GHz because an
event's 224 cycles take 224 ns, longer than eight crossings of 25 ns. At
1.12 GHz, 28 times the 40 MHz machine clock, the same 224 cycles take
200.0 ns, exactly eight crossings, so a chip built with this speed grade
needs eight instances. The speed grade is a separate level of the ASAP7
product, ``met_asap7_1120``. It is not laid out itself. It is the ASAP7
product's routed database (layout run 8), closed again at 892.8 ps by a
timing ECO that changes threshold voltages only. It therefore keeps the
product's outline, pins, pin order, layers, power grid, placement, clock
tree and scan chains, and drops into the same slot on the chip. The 1.0 GHz
level and the IHP product stay as they are.

The function is the product's. The level uses the frozen RTL, testbench,
model and cases in ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/``
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Sign-off level
     - ``met_asap7_1120``
   * - Sign-off configuration
     - ``signoff/met_asap7_1120.toml``, with the locked limits in
       ``signoff/met_asap7_1120.limits.toml``
   * - Design file
     - ``designs/met_asap7_1120.json``
   * - Start
     - the routed database of ``met_asap7`` (layout run 8), which make
       rebuilds from committed files
   * - ECO stage
     - ``flow/eco/timing_eco.tcl``
   * - Flow configuration
     - ``flow/asap7/speed_1120.mk``, which includes the product's
       ``flow/asap7/config.mk``
   * - Constraints
     - ``constraints/asap7_1120/flow.sdc``, ``func.sdc`` and ``shift.sdc``
   * - Build folder
     - ``build/met_asap7_1120``

The flow configuration adds the SLVT libraries to the product's RVT and LVT
(``ASAP7_USE_VT``) and sets the ECO's two targets. Release 1.4 laid the
level out afresh with settings of its own and missed the power goal (see
Goals). Those settings stay buildable from release 1.4's commit and are not
kept here.

Timing ECO
----------

The ECO starts from the ASAP7 product's routed database, as make rebuilds
it, with its scan chains and its spare record. The stage reads the level's
flow constraints at 892.8 ps with the built tree, and closes setup by
changing cells in this order:

1. The threshold voltage of logic cells in place, RVT to LVT first, and to
   SLVT only where no RVT cell is left on the failing path.
2. Drive strength, where swaps do not close a path. Every unchanged cell is
   then LOCKED around detailed placement, and every net of a moved cell is
   routed again.
3. Buffers on data nets, where neither closes a path.

The clock tree, the registers' and clock gates' cells, the register set (no
cloning), the RTL and the constraints beyond the period never change. Nor do
the spares, the tie cells and the hold buffers.

Every ASAP7 standard cell exists in RVT, LVT and SLVT with the same size and
the same pin shapes in the kit's LEF files (all 212 macros of each), so a
swap leaves every cell's place and every wire as they are and changes only
the threshold-voltage implant in the GDS. Step 1 needs no routing, and the
start's extracted wires remain those of the layout.

The stage takes the failing endpoints in order of their slack. On each
endpoint's worst path it swaps one cell at a time, from the cell with the
slowest arc, until the endpoint meets the target. A swap is timed at once
for hold at the fast corner on every path through the cell. It is taken
back if a path through the cell falls below the hold target, or gets worse
where it already was below it, and that cell is then not tried at that
threshold voltage again. The stage times on the router's extraction, which
read up to 3 ps from the sign-off's on ASAP7 (runs record ECO extraction),
so it aims 3 ps past both goals: +33 ps for setup at the slow corner and
+10.6 ps for hold at the fast one. One round allows LVT alone, and a second
round allows SLVT for what is left.

The stage writes every changed instance with its old and new cell, the
class of the path and the endpoint that asked for it
(``build/met_asap7_1120/final/changes.txt``), and the worst path of each
class after each round. It runs with the flow's pinned thread count and
gives the same list each time.

Swaps alone close the level (run T2): 162 cells went from RVT to LVT and
10 from LVT to SLVT, and steps 2 and 3 had nothing to do. The masks that
differ from ``met_asap7`` are therefore the threshold-voltage implant layers
alone. The integration notes name them.

The sign-off configuration holds the level to its start with a [frozen]
table: start the product's final DEF and keep ``logic``, ``clock_tree``,
``ports``, ``pins``, ``pin_order``, ``outline`` and ``placement``. A sized
cell that moved would have to be listed under ``except`` with its reason. A
swap moves no cell, so the list is empty.

Clock and constraints
---------------------

The ``func`` period in the constraints is 892.8 ps, which is 1/1.12 GHz =
892.857 ps rounded down to 0.1 ps. ``shift`` stays at 100 MHz. The
uncertainty (30 ps for setup, 10 ps for hold) and the OCV derate of 5% are
the product's.

The level's constraints are the product's with the period changed. Each of
its three files is a few lines that source the product's file of the same
name. ``flow.sdc`` and ``func.sdc`` set ``clock_period`` to 892.8 first,
and ``shift.sdc`` is the product's shift mode at 100 MHz. Every port budget
is therefore the product's share of the new period.

Synthesis reads sourced files only in the folder of its SDC, and the flow
copies the SDC into its results, so a file that sources another beside it
breaks in both. make therefore writes a copy of the level's flow SDC with
the product's file inlined, ``build/met_asap7_1120/constraints/flow.sdc``
(by ``flow/common/inline_sdc.tcl``). Synthesis, the flow and the view
checks read that copy.

Timing interface
----------------

The port budgets count from the mean clock arrival at the registers, as on
the product. Every port keeps its share, so every budget shrinks with the
period.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Share outside
     - ``func``, 892.8 ps
     - ``func``, 1,000 ps (``met_asap7``)
   * - ``tower_valid``, ``tower_start``, ``tower_config``, ``tower_data``
     - input 40%
     - 357.1 ps
     - 400 ps
   * - ``tower_ready``
     - output 45%
     - 401.8 ps
     - 450 ps
   * - ``result_stall``
     - input 50%
     - 446.4 ps
     - 500 ps
   * - ``result_valid``, ``result_readback``, ``result_data``
     - output 55%
     - 491.0 ps
     - 550 ps
   * - ``rst_n``, ``scan_en``
     - input 40%
     - 357.1 ps
     - 400 ps
   * - ``scan_in``
     - input 50%
     - 446.4 ps
     - 500 ps
   * - ``scan_out``
     - output 50%
     - 446.4 ps
     - 500 ps

In ``shift`` every port keeps its share of 10 ns, as on the 1.0 GHz level.

The clock tree is the product's, so the mean arrival at the slow corner is
its 223 ps. The registers on port paths must lie within 44.6 ps of the
mean, since the limit is 5% of the period or 30 ps, whichever is larger,
and on the product's tree they lie within 12 ps.
The arrival at every corner is given in the Bruchsal-MET integration notes,
section Speed grade 1.12 GHz.

The stall keeps its half of the shorter period, which leaves 416.4 ps to the
clock-gate enables (see Timing budget of the stall net). ``tower_ready``
stays a register as before, and with more reason, because an input delay of
50% and an output delay of 45% leave only 44.6 ps for a path from
``result_stall``.

Event rate
----------

At 1.12 GHz an event keeps no spare cycle. Crossing n+8 reaches the same
instance 200 ns, or 224 cycles, after crossing n, and the sequencer takes
the next H0 in cycle 224, so the events run back to back. On the 1.0 GHz
chip the one spare cycle of each event (224 cycles in 225 ns) was also all
that the merger could take by stalling. With the speed grade the merger must
not stall an instance during a run, and the link receiver must leave no
gap, because every stalled or idle cycle costs the instance its next
crossing. A stall, a configuration word and a reset all count. For example,
one stalled cycle in event n pushes the H0 of crossing n+8 to cycle 225, and
the instance never catches up. Configuration words and resets therefore go
between runs. The chip's side of the rule is in the Bruchsal-MET integration
notes, section Products.

The block's own stall behaviour is unchanged and is still tested. The
testbench counts cycles net of stalls, and the ``workload`` run shows that
the block keeps the pace that the chip relies on. Its back-to-back events
take exactly 224 cycles each, so the goals ``bench_event_cycles_max`` and
``bench_event_cycles_min`` are both 224, and ``bench_max_latency_cycles``
must stay at most 240. A result is offered 235 cycles after its H0, which is
209.8 ns at 1.12 GHz.


Synthesis and layout
--------------------

The level's netlist is its start's, run 8's, with the swaps above. make
still synthesises ``rtl/`` at the product's period with the product's script
and constraints, which gives the product's netlist (18,198 cells, 6,762
registers, 187 clock gates). That netlist is the one that the equivalence
check compares the final layout with, and the one whose constraints CI
holds to the limits, since CI does not build run 8.

The outline, placement and utilization are run 8's. Its routed layout places
cells on 73.2% of the L-shaped core (fill and decap cells aside, taps
included), and the level's starting utilization, from the synthesised
netlist, is the product's 57.78%, inside 58% within one point. Release 1.4's
ceilings for a fresh layout in the fixed outline no longer apply.

Threshold voltages
------------------

Registers, clock gates and the clock tree stay RVT as on the product, and
logic is RVT and LVT as run 8 left it, with 1,945 LVT cells. The ECO adds
LVT and SLVT only on the paths that miss at 892.8 ps, because both cost
power. In the kit's typical Liberty an LVT cell switches about 3 to 8% more
internal energy than its RVT twin and has about 4% more input capacitance,
and an SLVT cell about 15 to 30% and 7%. An SLVT cell also leaks about
10 nW at the typical corner, a hundred times an RVT one. At about 0.1 uW of
workload power per logic cell, a thousand SLVT swaps would cost about
0.03 mW, and at the slow corner their leakage (23 to 82 nW each) would about
double the product's.

``checks/slvt_share.tcl`` holds the level's SLVT share to the limit of 25%
of its placed cells (T2: 10 cells, 0.05%), and ``make leakage`` gives its
leakage at the typical and slow corners beside the product's (T2: 4.92 and
60.80 uW, the product 4.73 and 59.30 uW).

Spare cells
-----------

The spares are the product's 32 clusters (736 cells), all free, and the
timing ECO uses none. make copies the product's spare record into the
level's build, and the spare check judges the spares as on the product. A
later fix on either grade therefore draws on the same spares (see Spare
cells and ECOs).

Goals
-----

The goals of the level stand in ``signoff/met_asap7_1120.toml`` and its
locked limits.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Figure
     - Goal
     - Reason
   * - Setup, ``func``, slow corner
     - at least +30 ps
     - Room for a metal-only fix, whose detour to a spare and new gates
       cost a path about 50 ps (see Spare cells and ECOs).
   * - Hold, ``func`` and ``shift``, fast corner
     - at least +7.55 ps
     - The chip's flat timing reads a block's hold a few ps worse.
   * - Workload power, typical corner, testbench clock at 892.8 ps
     - at most 5.76 mW
     - Eight instances stay within the chip's budget for nine.
   * - Die area, the bounding box
     - 7,977 to 7,978 um²
     - The ASAP7 outline, 89.316 um square (7,977.35 um²), as locked.
   * - Hold buffers on scan links
     - at most 370
     - As on the product.
   * - Cycles an event, ``workload`` run
     - 224, both the most and the fewest
     - Events run back to back (see Event rate).
   * - Latency, every run
     - at most 240 cycles
     - The trigger's latency budget.

The chip's budget for the block is 46.08 mW, nine instances at 5.12 mW
each, and eight instances within it draw 46.08 / 8 = 5.76 mW each. The
product's database reads 5.070 mW at 1.0 GHz, of which about 0.005 mW is
leakage. At the same energy per cycle its dynamic power scales with the
clock, (5.070 - 0.005) x 1.12 + 0.005 = 5.678 mW, which leaves about
0.08 mW for the swaps. Run T2 draws 5.687 mW.

Release 1.4 laid the level out afresh and missed this goal at 5.961 mW (run
G11). A fresh layout drew more power than the product's database at
1.0 GHz, in a clock tree that one more spare cluster had regrouped and in
logic that synthesis had mapped afresh (runs record Power of the ASAP7 speed
grade, section Cause of the fresh layout's extra power). Starting from the
product's database keeps its tree and its netlist, so the level pays only
for the faster clock and the swaps.

The product's database, timed at 892.8 ps by the flow's timer on its
extracted parasitics, shows where the ECO starts. The level's run record
lists the worst path of each class in ``func`` at the slow corner, as
``runs/path_classes.py`` sorts them, at the start and after the ECO, with
the swaps by class. Registers are not cloned, because the equivalence checks
pair registers by name.

What the chip gains and loses
-----------------------------

The speed grade's clock tree, clock arrival (223 ps at the slow corner),
chain table and pin order equal the 1.0 GHz product's, so one test program
and one timing interface, scaled to the period, serve both grades. Its masks
differ from the product's only in the threshold-voltage implants, and its
spares are the product's. Eight instances stay within the 46.08 mW that
the chip allows for nine (see Goals).

Derivative for a wider link receiver
====================================

The next global-trigger ASIC keeps nine ASAP7 instances at 1.0 GHz, but its
link receiver is wider. It takes two thirds of the block's bounding box in
width and half of it in height, where the product leaves it a quarter of the
box. The block therefore gets a derivative with another L-shaped outline,
level ``met_asap7_wide``. It has the product's RTL, netlist, constraints,
clock, port budgets and modes, and its top module, clock, modes and ports
carry the product's names. The derivative is a new set of base layers, laid
out afresh, and not an ECO. No other level changes with it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Sign-off level
     - ``met_asap7_wide``
   * - Sign-off configuration
     - ``signoff/met_asap7_wide.toml``, with the locked limits in
       ``signoff/met_asap7_wide.limits.toml``
   * - Design file
     - ``designs/met_asap7_wide.json``, on the product's RTL, testbench,
       model and cases
   * - Netlist
     - synthesis of ``rtl/`` with the product's script and constraints
   * - Flow configuration
     - ``flow/asap7/wide.mk``, which includes the product's
       ``flow/asap7/config.mk``
   * - Floorplan and pins
     - ``flow/asap7/wide_floorplan.tcl``, and
       ``flow/asap7/wide_post_floorplan.tcl`` with
       ``flow/asap7/wide_pins.tcl``
   * - Constraints
     - the product's ``constraints/asap7/flow.sdc``, ``func.sdc`` and
       ``shift.sdc``
   * - Build folder
     - ``build/met_asap7_wide``

The flow configuration includes the product's, so the power grid, the layers,
the threshold voltages, the scan chains and the spare mix are the product's.
The level's own are the outline, the pins, the clock root, the weight on the
clock gates' nets in placement and the ECO's hold aim. Its hooks enter only
its own stamps. The speed grade and the product's rehearsal ECO stand on run
8's cells and nets, so run 8's netlist and DEF must not change, and the
product's scripts are not touched. The grid script draws its rails, straps and
mesh over the core polygon that the floorplan gives, so it fits the new L
without a change: the rails on M1 and M2, the straps on M5 to M7 and the M8
and M9 mesh with nine supply pins of each rail on M9. In run W14 the
sign-off's grid check found each supply net in one piece and its static drop
read 0.34% on VDD and 0.30% on VSS, against 3%.

Netlist
-------

The level synthesises ``rtl/`` with the product's script and constraints,
so its netlist is the product's, run 8's, with 18,198 cells. The flow swaps
in the scan registers and stitches the chains after synthesis, as on the
product. The design file names the product's RTL, testbench, model and
cases, so the sign-off's ``equiv`` and ``rtl`` checks prove the level's
netlist against ``rtl/``, and the testbench runs with the product's
expected results.

Outline
-------

The box keeps the product's height, 89.316 um, so the instance keeps its
slot's row pitch on the chip. The notch is at the north-east corner. Its
west edge is at W/3 rounded down to a site, and its south edge at H/2, as on
the product. The width W is derived as the product's side was (see
Derivation of the side), from the trial synthesis's cell area A at 58% of the
L-shaped core, with the product's margin m of four rows (1.08 um) to every
die edge. Before snapping, the core is the box less the margin, with the
notch's 2W/3 by H/2 cut out::

    (W - 2m)(H - 2m) - (2W/3)(H/2) = A / 0.58
    W = (A / 0.58 + 2m(H - 2m)) / (2H/3 - 2m)

That width is rounded down to a step of two sites (0.108 um) and widened one
step at a time until the snapped core reaches A / 0.58. At each step the
notch's west edge is W/3 rounded down again.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * -
     - ASAP7
   * - Box height H, the product's side
     - 89.316 um
   * - Margin m
     - 1.08 um
   * - Cell area A of the trial synthesis, as the floorplan sums it
     - 3,237.4 um²
   * - Core needed, A / 0.58
     - 5,581.7 um²
   * - Width from the formula, 5,770.0 / 57.384
     - 100.550 um
   * - Rounded down to two sites
     - 100.548 um
   * - Steps of two sites to reach the core
     - 3
   * - Box width W
     - 100.872 um
   * - Notch's west edge, W/3 = 33.624 um rounded down to a site
     - 33.588 um
   * - Notch's south edge, H/2
     - 44.658 um
   * - Notch
     - 67.284 x 44.658 um
   * - L-shaped core, snapped
     - 5,584.5 um²
   * - Starting utilization, cell area A
     - 57.97%
   * - Bounding box, W x H
     - 9,009.48 um²
   * - Die, the L
     - 6,004.7 um²

The snapped core reads 5,566.0, 5,573.0 and 5,579.9 um² at widths of
100.548, 100.656 and 100.764 um, all short of 5,581.7 um², so three steps
are needed. At 100.872 um the core's corners snap inwards to sites and rows.
The floorplan's log gives the core polygon from (1.08, 1.08) to
(99.792, 43.47) in the south arm and up to (32.508, 88.02) in the west arm,
and 98.712 x 86.94 - 67.284 x 44.55 = 5,584.5 um².

W/3 = 33.624 um is not on a site, since W is 1,868 sites wide. Rounded up
to 33.642 um, the notch's west edge would leave a notch of 67.230 um,
narrower than the receiver's 2W/3 = 67.248 um. Rounded down to 33.588 um,
it leaves 67.284 um.

The floorplan builds the L from four fixed settings of the flow
configuration (``FLOORPLAN_BOX_WIDTH``, ``FLOORPLAN_BOX_HEIGHT``,
``FLOORPLAN_NOTCH_X`` and ``FLOORPLAN_NOTCH_Y``), so a later netlist cannot
move the edges that the receiver sits against. It stops with an error when
the cell area exceeds the core. The locked die-area goal of 8,999 to
9,020 um² holds the box, with one step of two sites either way
(0.108 x 89.316 = 9.65 um²).

Arms and notch edges
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - ``met_asap7_wide``
     - ``met_asap7``
   * - Box
     - 100.9 x 89.3 um
     - 89.3 x 89.3 um
   * - West arm beside the notch
     - 33.6 x 44.7 um
     - 44.7 x 44.7 um
   * - South arm
     - 100.9 x 44.7 um
     - 89.3 x 44.7 um
   * - Notch's west edge
     - 44.7 um
     - 44.7 um
   * - Notch's south edge
     - 67.3 um
     - 44.7 um
   * - Notch edges in all
     - 111.9 um
     - 89.3 um

The outline costs wire on both block-wide nets. The stall's run from the
east edge to the farthest register grows by the box's extra 11.6 um of
width. The event-boundary weights must reach lanes spread along 111.9 um of
notch edge instead of 89.3 um. Both classes (stall to clock-gate enables,
header to lanes) are timed and reported in the level's record with their
lengths.

The west arm's part beside the notch holds 31.428 x 44.55 = 1,400 um² of
core, a quarter of it. It takes three lanes with their history and header
banks, whose regions need about 1,140 um² (see Placement regions). Four
lanes would need about 1,520 um², so the lanes' split between the arms
follows cell area as well as pin count.

Pins
----

The pin hook places every port by name, in the order of the data flow. The
tower stream runs in bit order from the north end of the notch's west edge
down to the inner corner, and on along its south edge to the east edge.
Each pin is centred on the nearest free track of its layer (M4 on the
vertical edges, M5 on the horizontal ones), so single spacings differ from
the mean pitch below by up to a track. Pins on the notch's edges stand two
track pitches back from it, because the router takes the notch for an
obstruction and a pin that touches it counts as a short.

.. list-table::
   :header-rows: 1
   :widths: 22 10 52 16

   * - Edge
     - Length
     - Ports, in order
     - Pitch
   * - Notch's west edge
     - 44.7 um
     - ``tower_data[0]`` to ``[89]`` (rows 0 to 8, lanes 0 to 2) from the
       north end, then ``tower_valid`` and ``tower_start`` in the last
       2 um before the inner corner
     - 0.46 um, 1.0 um
   * - Notch's south edge
     - 67.3 um
     - ``tower_config`` and ``tower_ready`` in the first 2 um from the
       inner corner, then ``tower_data[90]`` to ``[239]`` (rows 9 to 23,
       lanes 3 to 7)
     - 1.0 um, 0.43 um
   * - East edge below the notch
     - 44.7 um
     - ``result_stall``, ``result_valid``, ``result_readback`` and
       ``result_data[0]`` to ``[79]``, from north to south
     - 0.51 um
   * - South edge
     - 100.9 um
     - ``clk`` under the L's centroid at x = 42.032 um, with ``scan_en``
       1.0 um west of it and ``rst_n`` 1.0 um east, ``scan_out[0]`` to
       ``[7]`` west of them and ``[8]`` to ``[15]`` east of them
     - 1.0 um, 4.6 um, 6.7 um
   * - West edge
     - 89.3 um
     - ``scan_in[0]`` to ``[15]``, from south to north
     - 5.5 um

The rows are split between the notch's two edges in proportion to their
lengths, in whole lanes of three rows. By length the west edge would take
24 x 44.7 / 111.9 = 9.6 rows, so it takes three lanes (9 rows) and the south
edge five (15 rows). That puts 90 bits on 44.7 um (2.0 bits per um) and 150
bits on 67.3 um (2.2 bits per um). Four lanes on the west edge would put 2.7
bits per um there against 1.8 on the south edge, and their regions would not
fit the west arm.

Row r's hard weight (in H0) and soft weight (in H1) arrive on bits 8r to
8r+7, and its towers on bits 10r to 10r+9. With the bits in order, a
weight therefore arrives up to 2r bits ahead of its row's towers. The far
rows are worst. Row 23's weights arrive on bits 184 to 191, among the towers
of rows 18 and 19, about 20 um along the south edge from row 23's towers,
which is 30% of that edge. Measured centre to centre along the edge that
carries its row, every row from 16 to 23 has its weights more than a fifth
of that edge away. Header weights within a fifth of the edge of their
row are therefore not had there (design review row 60). Counted along the
whole notch edge, as the product's Pins section counts, row 23's 20 um are
18% of 111.9 um.

A row's next and active banks sit in its lane's region. A weight thus
travels from the input register slice that takes it to its lane's bank
across at most two lanes, which rows 18, 21 and 22 do. The class of the
header banks and their lanes in the level's slack table shows what that
costs: its worst path in run W14, from the shared threshold register to
lane 2's bank 82 um away, keeps +590 ps at the slow corner.

Placement regions
-----------------

The level uses the product's placement guides unchanged. They find each
lane's tower pins by name and lay the lane's band along them, so the new
pins alone move the lanes. Every region is filled to the core's mean
density, so the cells left outside the regions find the same room in the
rest of the core. The sketch is not to scale.

::

          0            W/3                                            W
    H     +-------------+
          |   lane 0    |
          |   lane 1    |                  notch
          |   lane 2    |             (link receiver)
    H/2   |      +------+---------------------------------------------+
          |      |corner| lane 3 | lane 4 | lane 5 | lane 6 | lane 7  |
          |      |      |        |        |        |        |         |
          |      +------+        |        |        |        |         |
          |             +--------+--------+--------+--------+---------+
          |   config_store and projection, free             | result  |
    0     +-------------------------------------------------+---------+

The figures are those of the placement logs of runs W1 and W14, which are
equal, at the mean density of 67.3%.

.. list-table::
   :header-rows: 1
   :widths: 16 30 20 34

   * - Region
     - Place and contents
     - Cells in region
     - Reason
   * - Lanes 0 to 7
     - Lanes 0 to 2 in bands along the notch's west edge, lanes 3 to 7 in
       bands under its south edge, each beside its rows' pins, with a pin
       channel of four rows between pins and band. A lane, its column
       history, header banks and input register slice.
     - 253 to 258 um² in 376 to 384 um², each lane
     - The towers of its rows enter there, and the lane shares partial
       sums with its neighbours in the chain.
   * - Corner
     - A square south-west of the inner corner. ``stream_input`` control,
       ``freeze_control`` and ``column_reduce``.
     - 268.8 um² in 399.6 um²
     - Both arms' lane chains meet there, and the control pins of the
       tower stream sit at the corner.
   * - Result
     - The east end of the south arm, under the bands.
       ``result_output``.
     - 54.6 um² in 81.2 um²
     - Beside the result pins and ``result_stall``, where the stall's
       buffer tree starts.
   * - None
     - ``config_store`` and ``projection``, which settle by their nets in
       the free part of the south-west.
     -
     - Regions for them cost wire in trials on the product and moved
       nothing.

Spare cells
-----------

The rule of section Spare cells and ECOs is applied afresh to this
layout: about 2% of the placed cell area, each unit its share of clusters,
and every logic cell within 15 um of a cluster centre. Run W14 places
3,998 um² of cells besides the spares, fill and taps, so 2% is 80.0 um²
and 32 clusters of 23 cells (736 cells, 80.3 um², 2.01%), the product's
count. The spare script, which measures 3,822.2 um² of logic at
placement, reports 2.10%. The farthest logic cell lies 14.7 um from a
full cluster in the final layout. The
clusters' cells, clocks and names follow the product's rules.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Unit
     - Clusters
   * - Lanes
     - 7
   * - Column history
     - 7
   * - Reduction
     - 2
   * - Projection
     - 3
   * - Accumulators
     - 2
   * - Configuration and table
     - 8
   * - Input and output
     - 3
   * - Total
     - 32

Clock tree
----------

In the product's L, one more spare cluster changed the root tree of a fresh
layout from 22 nets of up to 14 clock gates to 50 nets of 1 to 7, and raised
its clock power by 0.174 mW (runs G15 and G16). The spare rule fixes the
count and the places, so we do not steer the tree through them. A project
script plans the root instead, before the tree builder runs. It groups the 187 clock gates on
``clk`` by location into groups of up to 14, places a driver for each group
and the trunk that feeds the drivers, and leaves the tree builder to work
only behind the gates. The 20 registers that take ``clk`` without a gate
(the 18 of the input side's state and the two reset registers) are clocked
through a buffer of their own, whose net the tree builder takes like a
gate's.

The tree builder builds one level behind most gates and two behind a large
one, so the root gives each gate its clock at a trunk level that makes up
for that. A gate goes one trunk level nearer the port when it has more
than 60 registers or when its registers spread over more than 30 um on
either side, since none of the builder's single-level trees in W14
spanned more than 20.2 um. The second rule serves the input slot gate,
whose 31 registers lie in one group in each lane, 58 um from end to end.
In run W16 the root
has 12 groups of 13 or 14 gates, two of 12 and 11 (the 22 gates of more
than 60 registers and the slot gate) and one of three small gates beside
the registers' buffer, in 21 buffers over a trunk of four levels. Clock
buffers and gates draw 1.289 mW, against G15's 1.359 mW, and the root has
15 nets to the gates where the product's tree builder made 22 to 50.

The port registers' clock arrival at each corner, by the sign-off's clock
check, is given below. W14, release 1.6's layout, had the slot gate one
trunk level lower, and its registers arrived a tree level late. G8, which
shortened the root by a setting, had left the port registers 58.6 ps away.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Slow corner
     - Typical corner
     - Fast corner
   * - Mean arrival, W17
     - 236.5 ps
     - 163.1 ps
     - 122.4 ps
   * - Port registers from the mean, W17
     - 13.6 ps
     - 9.8 ps
     - 8.3 ps
   * - Mean arrival, W16
     - 238.8 ps
     - 164.2 ps
     - 122.7 ps
   * - Port registers from the mean, W16
     - 17.9 ps
     - 12.4 ps
     - 9.5 ps
   * - Mean arrival, W14
     - 238.3 ps
     - 164.0 ps
     - 122.5 ps
   * - Port registers from the mean, W14
     - 38.8 ps
     - 26.7 ps
     - 20.3 ps

The sign-off's bar is 50 ps (5% of the period). We aim at 20 ps at every
corner, as on the product (12.0 ps), but this is not a goal (see
Hand-off).

Two settings beside the root serve the tree. Global placement puts a
weight of 5 on each clock gate's output net, which draws the gate's
registers together and took the clock wire from 12.3 to 7.5 mm (runs W5
and W10). After routing, the ECO aims at +10.6 ps of hold, 3 ps past the
goal, because the router's extraction reads up to 3 ps from the sign-off's
(design review row 51). With the product's aim of 3 ps an input path to a
header bank's scan input read +5.0 ps at sign-off (run W7).

Goals
-----

The goals stand in ``signoff/met_asap7_wide.toml`` and its locked limits.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Figure
     - Goal
     - Reason
   * - Workload power, typical corner
     - at most 5.12 mW
     - Nine instances stay within the chip's 9 x 5.12 = 46.08 mW.
   * - Setup, ``func``, slow corner
     - at least +30 ps
     - Room for a metal-only fix (see Spare cells and ECOs).
   * - Hold, ``func`` and ``shift``, fast corner
     - at least +7.55 ps
     - The chip's flat timing reads a block's hold a few ps worse.
   * - SLVT cells
     - at most 25% of cells
     - The product's leakage budget.
   * - Starting utilization
     - 58%, within one point
     - The outline's derivation.
   * - Die area, the bounding box
     - 8,999 to 9,020 um²
     - The box of 9,009.48 um², one step of two sites either way.
   * - Static IR drop
     - at most 3% per rail
     - As on the product.
   * - Cycles an event, ``workload`` run
     - 224, both the most and the fewest
     - The stall throughput target.
   * - Latency, every run
     - at most 240 cycles
     - The trigger's latency budget.

Power budget
------------

Fresh layouts of run 8's netlist in the product's L come in under 5.12 mW
at 1.0 GHz (runs record Power of the ASAP7 speed grade):

.. list-table::
   :header-rows: 1
   :widths: 12 58 14 16

   * - Run
     - Layout
     - Power
     - Against 5.12 mW
   * - run 8
     - fresh layout
     - 5.070 mW
     - 0.050 mW under
   * - G17
     - fresh layout with 33 clusters
     - 5.103 mW
     - 0.017 mW under

A fresh layout of run 8's netlist thus leaves 0.017 to 0.050 mW for all
that the new L adds: the longer lane chain, lanes up to about 60 um from the
inner corner, and more repair after global route. The planned root removes
the tree's known excess of 0.16 to 0.17 mW of clock power first (see Clock
tree). A control laid out through routing in the product's L with the same
flow (run K2) gives the outline's own cost apart from the tree's.

Every attempt is judged on the routed sign-off figure (power, slack and
clocks), with its parts from ``make power-breakdown``. Repair adds hold
buffers after global route, so placement and tree figures only steer. If
5.12 mW is still missed after three different, well-founded attempts, the
best routed database carries the hand-off and the release. That is the one
that passes every check and goal but power, with the lowest power. The
power goal's row then stays in ``signoff/pending`` with its figure, and the
README and the integration notes say that the derivative is not signed off
and give its measured power for the chip's budget. Release 1.6 is then cut
with ``signoff run --release`` passing on every other configuration and the
derivative's run SIGNOFF OPEN on that row alone.

The routed figures at 1.0 GHz of the layout of record (W17, the product's
netlist), of the layouts of releases 1.7 (W16) and 1.6 (W14), which carried
64 cells more, and of the control K2, from the sign-off and ``make
power-breakdown`` (runs records Derivative for a wider link receiver and
Saturated towers classified by the block sum):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Figure
     - W17
     - W16
     - W14
     - K2
   * - Outline
     - the derivative's
     - the derivative's
     - the derivative's
     - the product's L
   * - Clock buffers and clock gates
     - 1.288 mW
     - 1.289 mW
     - 1.287 mW
     - 1.311 mW
   * - Registers
     - 2.544 mW
     - 2.532 mW
     - 2.529 mW
     - 2.542 mW
   * - Hold buffers
     - 0.105 mW
     - 0.118 mW
     - 0.096 mW
     - 0.113 mW
   * - Other logic
     - 1.118 mW
     - 1.124 mW
     - 1.125 mW
     - 1.092 mW
   * - Total
     - 5.054 mW
     - 5.063 mW
     - 5.036 mW
     - 5.058 mW
   * - Setup, slow corner
     - +61.5 ps
     - +62.8 ps
     - +52.3 ps
     - +52.6 ps
   * - Hold, fast corner
     - +12.5 ps
     - +12.9 ps
     - +10.7 ps
     - +13.2 ps

W17 meets the goal with 0.066 mW to spare, and nine instances draw
45.49 mW of the chip's 46.08 mW. W14, release 1.6's layout, met it with
0.084 mW to spare and W16, release 1.7's, with 0.057 mW. W16's extra power
was in its hold buffers (1,691 against 1,287), which followed the new root's
arrivals; W17 has 1,596.

Hand-off (release 1.7)
----------------------

Release 1.6 signed the derivative off with run W14. Release 1.7 finishes
its hand-off in three ways.

First, the port registers' clock arrival. W14 met the sign-off's bar of
50 ps at 38.8 ps, against the product's 12.0 ps, and the cause was not
known. The registers behind the input slot gate were a tree level late
(see Clock tree), and the clock root now takes such a widely spread gate
one trunk level earlier. We aim at 20 ps at every corner. This is an aim
and not a goal, because the lever that raised the skew, the placement
weight on the clock-gate nets, is worth about 0.087 mW (W8 read 5.123 mW
without it, W14 5.036 mW with it), nearly all of W14's 0.084 mW under the
goal. The weight therefore stays. A new layout replaces W14 only if it
holds every goal with power at most 5.10 mW by the sign-off, which is the
goal less the 0.02 mW by which two layouts of one flow differ (W14 and
W15). At most three attempts were allowed. The first, W16, holds the port
registers within 17.9 ps at the slow corner with 5.063 mW and replaces W14.
Its floorplan, pins and placement are W14's, and its clock tree, repair
and wiring are new, so release 1.7's derivative is a new set of base
layers, and its clock arrival at the ports changes by up to 0.5 ps on the
mean (integration notes, Derivative for a wider link receiver).

Second, the spares. The derivative's 32 clusters had carried no ECO. The
variant ``met_asap7_wide_rehearsal`` rebuilds one cone from spares with
the function unchanged, at the place where the spares lie farthest from
the logic. That place is the cell that ``check-spares`` names first on the
derivative's final layout. On W17 it is ``input185``, the input buffer of
``tower_data[239]`` under the notch on the east edge, 14.60 um from the
nearest cluster's centre, and the cone is that buffer and the hold buffer
that it drives, taken from clusters c07 and c00 (run R4, setup unchanged
at +61.5 ps). On W16 it was the input buffer of ``result_stall`` and the
two gates that it drives, which cost the stall's setup slack 18.9 ps. The
cone keeps every register, the scan chains and the clock tree. The patch is
written by
``eco/wide_rehearsal/write_patch.tcl`` from the derivative's final database,
its spare record and the spare check's report, and ``make eco`` writes it
again and stops on any difference, so a patch that names an older layout's
nets fails. The metal-only stage has no hold repair, so the variant's hold
is judged by the sign-off against the goal of +7.55 ps, and a patch that
left less would be drawn again.

Third, the release rule. A release commit is one on which both the
release sign-off (``signoff run --release``) of every configuration and a
whole ``make signoff`` from a clean clone pass, with the DEF and GDS of
every level and ECO equal to the release build's. A fix of either makes a
new commit on which both run again. The project's own port skew check was
retired, since it measured what the sign-off's clock check judges (design
review row 64).

Derivative with upset protection on IHP
=======================================

The IHP product goes into a radiation-tolerant trigger processor. Its table,
mask and floor are written once and then hold the calibration for hours, so a
single-event upset there would corrupt every later event until the next write,
and an upset in the framing state could misframe every later event until a
reset. The derivative ``met_ihp_seu`` answers both. It has the product's
function, with its configuration memory under a SECDED code and its control
and framing state in three copies with a vote, and it is laid out on IHP
SG13G2 at the product's clock, port budgets, layers and goals. Its top module,
clock, modes and ports carry the product's names, and no port is added. No
other level changes with it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Sign-off level
     - ``met_ihp_seu``
   * - Sign-off configuration
     - ``signoff/met_ihp_seu.toml``, with the locked limits in
       ``signoff/met_ihp_seu.limits.toml``
   * - Design file
     - ``designs/met_ihp_seu.json``
   * - Source
     - ``build/seu``: the RTL, testbench, model and cases with
       ``seu/*.patch`` applied, and the new modules in ``seu/rtl``
   * - Flow configuration
     - ``flow/ihp/seu.mk``, which includes the product's
       ``flow/ihp/config.mk``
   * - Constraints
     - the product's ``constraints/ihp/flow.sdc``, ``func.sdc`` and
       ``shift.sdc``
   * - Build folder
     - ``build/met_ihp_seu``

The released RTL in ``rtl/`` is not edited, because the speed grade and the
rehearsal ECOs stand on run 8's cells and nets (design review row 72). ``make
eco-source ECO=seu`` copies ``rtl/``, ``tb/``, ``model/``, the case generator
and ``tests/cases/`` into ``build/seu`` and applies the patches in ``seu/``
there, the protection patch ``seu/rtl.patch`` among them. The vote, the copies
and the SECDED encoder and decoder are modules in files of their own under
``seu/rtl``, named only by the derivative's design file.

Upset model
-----------

One register bit flips, at any cycle in ``func``, whether the block runs or
idles, is stalled or not, or is in a configuration write or read-back. A
register here is a flip-flop or the enable latch of a clock gate. One strike
can flip neighbouring registers together, which the layout answers with a
separation rule (see Separation). Transients in the logic, in the clock and
reset trees, and upsets during scan shift are outside the model.

Classes
-------

Every register and clock-gate latch of the derivative belongs to one of
three classes, each with its own rule.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Class
     - Registers
     - Rule for a single upset
   * - A, configuration
     - The 72 table words, the row mask and the tower floor, and the latches
       of their gates and of the table's group gates.
     - No result, read-back or timing changes, and the stored word is
       repaired within one event, so upsets do not add up.
   * - B, control and framing
     - The input side's state; the sequencer's header steps, phase, slot and
       column source; the row valid, phase, first and last bits of the row
       control and its copies; the column and projection flags; words owed
       and read-back due; the read requests; the member index kept by the
       first table read step; result valid and ``result_readback``; the held
       configuration word; the write-back request of the table and its
       index; the two reset registers; and the latches of their gates.
     - No result or timing changes.
   * - C, event data
     - Input slices with their cut flags, header banks, window registers and
       kept columns, lane stages, column sums, the index field of the row
       control, projection stages, the table's read steps, the result word,
       the status and injection registers, and the latches of their gates.
     - At most the words whose data the register holds at that time change,
       two results or read-back words at most, and never the timing, the
       framing or the stored configuration. An upset of the status or injection registers
       changes only the status, or causes one flipped copy or one bit error
       in the next table write, both of which are corrected.

The RTL of the derivative holds 7,811 register bits and 322 clock-gate
latches. ``make upset-inventory`` lists each of them with its class and
group, from the elaborated RTL and the name rules in ``seu/upset/classes.txt``,
and writes the table by group to ``seu/upset/register_classes.rst``. A
register that no rule names fails the inventory.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Class
     - Register bits
     - Gate latches
     - Groups
   * - A
     - 2,262
     - 159
     - 72 table words of 30 bits with two gates each, nine group gates, and
       three copies of the mask (24 bits) and the floor (10 bits)
   * - B
     - 510
     - 57
     - 22 groups of three copies, 170 bits each copy
   * - C
     - 5,039
     - 106
     - 11 groups, the status and injection registers among them

A row control index picks the table entry of one column, so an upset there
reads another entry whole and changes that event alone. That is why the
index stays in class C while the valid, first and last bits, which frame the
event, are in class B.

The second read step and the result register carry read-back words as well
as results. An upset there can change one read-back word, while the stored
word stays as it was written, and a second read returns it.

Table words
-----------

Each table word of 24 data bits carries 6 check bits of a Hsiao (30,24)
SECDED code, whose columns all have odd weight. A configuration write
encodes the data once, on the table's write bus, and every entry stores
30 bits.

The table is read in the two steps of the product (see Register stages),
each carrying whole 30-bit words. The first step picks the word of one entry
in each of the nine groups and keeps the member index with them. The second
step picks one group by the group index, and the decoder sits inside it with
no register of its own, so the step register holds corrected data and the
latency stays at 235 cycles. The RTL at the freeze read the check bits in the
second step alone, straight from the table over all 72 entries, which kept
the first step 24 bits wide but put a 72-way pick into the block's slowest
path (design review row 88). The member index names the entry that a
write-back goes to, and it is kept in three copies: with one copy, a word
read with a single error whose index copy was struck between the steps
would be corrected and written into another entry.

A single error is corrected on the read path, and the corrected 30-bit word
is written back into its entry in the next cycle, through the write bus,
while the pipeline never writes the table otherwise. The second step keeps
the word as it came from the table, with the entry's index, and a second
decoder corrects the kept word for the write-back. Every read of a table
word requests the write-back, and only a single error found by the second
decoder writes, so the first decoder drives nothing but the step's data. The
kept word has a clock gate of its own, which also opens in the write-back
cycle and in reset, and it is cleared there. Zero is a valid codeword, so a
load that an upset latch misses finds nothing to write back, where a word
left from an earlier read would be written into the entry that the new
request names (design review row 90). An
upset of the kept word leaves two errors there, which stop the write-back,
and the entry keeps its single error until its next read. The status counts
the write-backs and takes its uncorrectable flag from the second decoder
too, so that upset also marks the word as uncorrectable in the status,
although the entry holds one error and is repaired at its next read. The
request and its index are class B, because a stray request would write a
stale word. The write bus carries the corrected kept word only in a
write-back cycle and the encoded configuration word otherwise. The kept word
changes with every table read, and on the bus it toggled the data pins of
all 2,160 table registers, which cost about 2.5 mW in the first whole
sign-off (run U25). The first layout wrote
back in the same cycle, and its path from the read requests through the
72-way pick and the decoder to the enables of the 144 table gates missed the
slow corner by 0.46 ns (runs record Derivative with upset protection).

A stored word is read once in every event, so an upset is repaired within
one event. An error in the first read step is corrected the same way, and its
write-back rewrites the word that the entry already holds. Two errors in one
word are detected: the data passes uncorrected, nothing is written back, and
the status reports the word (see Status and injection). A configuration
write never meets a write-back, because a write runs only with no result
owed and a read keeps the input closed until its word is offered. An
assertion in the RTL states it.

Each entry is written only when two independent latches agree. Its flops sit
behind two clock gates in series, each with its own latch of the entry's
write enable. One latch upset opens one gate alone, so nothing is written.
With a single gate, an upset of its latch while the clock is high would load
the write bus, a valid codeword, into the entry with no trace (design review
row 70).

The first gates of each read group's eight entries take their clock from a
gate of their group, which opens for a configuration write into the group and
for a write-back request there, so the clock root drives nine sinks where it
drove 72, and the first gates' clock pins stay quiet outside those cycles
(design review rows 81, 83 and 86). Each group gate's net stays inside its
block of the lattice. A single gate for the whole table needed a buffer tree
of about 1 ns over the lattice, and the tree builder then made every other
register that much later to match the table's, which cost about 0.06 ns of
setup on every path under the 5% OCV (runs record Derivative with upset
protection, section Changes after the freeze). The request is taken rather than the write-back itself,
which the second decoder decides too late for a gate this early in the tree.
A group gate's enable covers each of its entries' enables, so an upset of its
latch alone writes nothing. When it flips to open while the clock is high,
the entries' latches behind it hold that cycle's enables: with no write in
the group nothing opens, and with a write to entry e that entry takes the
cycle's word in mid-cycle and again at the next edge, so it stores the
intended word. A single first latch on the root clock had the same case for
its own entry. When the latch flips to closed while the clock is high, the
word was already taken at the edge.

Mask and floor
--------------

The row mask and the tower floor are read in every cycle, so they are kept
in three copies. Each copy loads the write data during a write to its
address and the vote of the three copies at any other load, and its own
clock gate opens on the write and while the copies differ. An upset copy is
therefore repaired in the next cycle, and a gate opened by an upset latch
loads the value that the copy already holds.

The floor's path to the input slices was the product's worst path (from
``u_config_store.tower_floor[1]`` to a slice's cut register, +0.294 ns at
the slow corner against a goal of +0.15 ns), and IHP has no majority cell,
so a vote costs two gate levels. No vote sits in that path. Each input slice
compares the tower with every copy and keeps three cut flags a row, and the
column history votes the three flags where it masks the towers. A read-back
of the mask or the floor returns the vote.

Control and framing
-------------------

Every class B register is kept in three copies with a vote
(``seu/rtl/triple_register.sv``). Registers that share a clock gate in the
product form one group, which keeps their enable. Each copy of a group has a
clock gate of its own, which also opens while the copies differ, and takes
the group's next value on a load and the vote otherwise. A single upset of a
copy, or of its gate's latch, is outvoted in the cycle it happens and
repaired at the next clock edge. A copy behind a gate that stays shut for a
whole event, like the read requests, is repaired all the same, because the
difference opens its gate. The 18 input-side registers and the two reset
registers have no clock gate, as in the product, and their copies load every
cycle.

The column source (fresh, first replay and second replay, one copy a lane)
changes three times an event, while the slot beside it steps every third
cycle. It is a group of its own, whose copies' gates open only when the
next source differs from the vote (``CHANGES_ONLY`` in
``seu/rtl/triple_register.sv``), besides the difference and a flip. A gate
that such a compare opens by an upset of its latch in mid-cycle may load a
value that is still settling, and that copy is outvoted and repaired at the
next edge like any other. The same compare on the other groups would save
almost nothing, because some bit of each changes in nearly every cycle its
gate opens, and on the input side's state it would put the ports into a
gate's enable (design review rows 81 and 85). The next-state logic reads the votes of other groups, never a single
copy.

The vote stays out of three paths whose slack the product needs: the floor
and mask to the input slices (above), ``result_stall`` to the enables of the
clock gates, where a copy's enable is only ORed with the difference of its
group (for the column source after one AND with its compare), and the header banks' reach to the lanes, which are class C data.

Status and injection
--------------------

Address 74 holds the status of the protection and address 75 takes
injection requests. Their bit formats, the key and the order of events are
given in the interface, section Upset status and injection. The status
counts corrected table words and cycles with a difference between copies,
and it reports the first word with an uncorrectable error. Counting starts
after reset. The mask and floor copies have no reset and come up unequal,
but they agree after the first clock edge, and the reset of the status lasts
longer than that, so with no upset the status reads zero and the locked
testbench and its cases pass on the derivative unchanged. Injection flips
one chosen copy of every class B register, the mask and the floor at once,
or puts one or two chosen bit errors into the next table write. It serves
tests in the system and in the testbench, and the key keeps every locked
case, which writes address 75 with other data, from triggering it.

Timing and latency
------------------

The correction sits inside the table's second read step, so the derivative
adds no pipeline stage and keeps the product's latency of 235 cycles from
the first header word to the result word, against the limit of 240. The
write-back takes the cycle after the read, outside the event's schedule. The
votes of class B sit between a register and the logic that reads it, and
none lies in the three paths that the product needs at their present length:
the floor and mask to the input slices, the stall to the clock gates and the
header banks to the lanes (see Control and framing).

Changes after the freeze
------------------------

The RTL frozen at commit 2902481 missed the setup and power goals in its
first full pass (run U27), and four changes followed, each with a reason
from a report and a review of its own (design review rows 81 to 90). None
changes a port, the function cycle by cycle, the latency or a register's
class.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Reason
   * - Nine group gates in front of the table's first gates
     - The 72 first gates were sinks of the clock root, which drew 2.72 mW
       against the product's 1.71 mW (see Table words).
   * - The column source on gates that open only on a change
     - Its 72 copies loaded with every slot step and changed three times an
       event (see Control and framing).
   * - The first read step takes whole 30-bit words
     - The 72-way pick of the check bits lay in the block's worst path in
       every layout from U27 to U33 (see Table words).
   * - The kept word on a gate of its own, cleared after its write-back
     - The layout clocks the step register later than the kept word, and a
       load that an upset latch misses must find nothing to write back.

Two more changes were reviewed and dropped: every resettable group loading
only a changed value, which saves almost nothing because some bit of each
group changes in nearly every cycle its gate opens, and the input side's
state on such gates, which would put the ports into a gate's enable about
0.9 ns too late.

Separation
----------

One strike can upset several neighbouring registers. No two registers or
latches that a single strike must not upset together lie closer than 20 um,
centre to centre, which is about five IHP rows. The rule covers:

- the three copies of each class B bit, of the mask and of the floor, and
  the gates of the copies, also against the other copies' bits, because a
  gate that drops a load and an upset of a second copy together outvote the
  good copy;
- the two gates of each table entry;
- any two bits of one table word, in the table itself, in the first read
  step and in the word that the second step keeps for the write-back.

The table is laid out as a fixed lattice of bit slices. Every entry keeps its
bits in the same order, one bit to a slice, so two bits of one word stand at
least one slice pitch apart, and each slice holds that bit of the read steps
too. After global placement the copies of each voted bit are moved apart to
the separation plus a margin and fixed, and each copy's gate is placed at a
free site 20 um from the other copies and their gates. ``checks/separation.py``
measures every such pair on the placed and on the final DEF (``make
check-separation``) and fails on any pair closer than 20 um, on a bit with
fewer than three copies or on a word with fewer than 30 bits. It was seen to
fail on a copy of a DEF in which one copy was moved beside another
(``make separation-demo``).

Synthesis and sizes
-------------------

The derivative's RTL was frozen at commit 2902481 and changed after the
freeze as section Changes after the freeze gives. Synthesized with the
product's script, which keeps every register as written and so never joins
the copies, the RTL of the layout of record (run U49) gives 31,539 cells,
7,808 registers, 323 clock gates and 617,930 um² (``make synth
LEVEL=met_ihp_seu``), where the frozen RTL gave 31,171 cells, 7,754
registers, 310 clock gates and 612,878 um². The IHP product, synthesized
the same way (``make synth LEVEL=met_ihp``), has 24,852 cells, 6,762
registers and 506,808 um², so the protection adds 1,046 registers and
about a fifth of the product's cell area.
``runs/seu_synth_classes.py`` splits the netlist by class and the protection
by item. Inside ``u_config_store`` the split follows the cones of the check
bits and the read steps, so it is an estimate there.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Cells
     - Registers
     - Area (um²)
   * - A, table, mask and floor
     - 2,418
     - 2,262
     - 115,488
   * - B, copies of control and framing
     - 624
     - 510
     - 27,216
   * - C, the rest
     - 28,425
     - 5,036
     - 474,521

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Protection item
     - Cells
     - Area (um²)
   * - Copies 1 and 2 of the class B registers
     - 408
     - 19,987
   * - Votes, difference flags and load logic of the copies
     - 1,310
     - 12,973
   * - Gates of the copies and their enables
     - 126
     - 2,466
   * - Check bits, 6 an entry
     - 432
     - 21,163
   * - Second gates of the entries
     - 72
     - 2,221
   * - Check bits' pick in the first read step
     - 271
     - 2,939
   * - Encoder, injection and write bus
     - 341
     - 3,799
   * - Mask and floor votes and difference flags
     - 127
     - 1,375
   * - Status and injection registers
     - 58
     - 2,841

The plan had counted about 170 added registers and 28 added gates. The RTL
adds 340 copies of 170 protected control bits (the member index, the
write-back request and its index among them), 68 of the mask and floor, 432
check bits, 48 cut flags, the 30 bits of the kept word, 54 check bits in the
first read step and the status and injection registers, and it has 63 gates
of copies in place of the product's 11, a second gate for each of the 72
entries, nine group gates in front of them and a gate of the kept word. The
copies' gates are many because every group behind one of the product's
gates gets three gates of its own, and the column reduction alone has six
such groups.

Outline
-------

The box is derived as the product's was (see Derivation of the side), from
the frozen netlist's cell area of 612,993 um² as the floorplan sums the LEF
footprints, at 58% of the snapped L-shaped core, with the product's margin
of 10 um, the north-east quarter cut out and the pins on the product's
edges. ``runs/seu_outline.py`` prints the derivation.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - ``met_ihp_seu``
   * - Cell area A, as the floorplan sums it
     - 612,993 um²
   * - Core needed, A / 0.58
     - 1,056,885 um²
   * - Side from the formula
     - 1,213.830 um
   * - Rounded down to two sites
     - 1,213.44 um
   * - Steps of two sites to reach the core
     - 3
   * - Box side a (``FLOORPLAN_BOX_SIDE``)
     - 1,216.32 um
   * - Bounding box, a²
     - 1,479,434 um²
   * - Die, the L (3/4 of a²)
     - 1,109,576 um²
   * - Notch, the north-east quarter
     - 608.16 um square
   * - L-shaped core, snapped
     - 1,058,675 um²
   * - Starting utilization
     - 57.90%

The die-area goal in the locked limits holds the box at this one side: the
die area must lie between 1,479,100 and 1,479,800 um², around the box's
1,479,434 um², and the next snapped sides of 1,215.36 and 1,217.28 um (boxes
of 1,477,100 and 1,481,771 um²) lie outside it. The RTL changes after the
freeze (see Changes after the freeze) keep this outline.

Verification
------------

Four benches judge the derivative. The product's testbench and its cases run
on it unchanged (``make check-locked-bench``, twelve runs), which shows that
the ports, every result and read-back, and the zero status and the ignored
injection writes of the locked cases stay as the product's. The level's own
main bench is that testbench on the derivative's copy of the cases, where the
run ``protection`` replaces ``config``: it runs all of ``config``'s script and
then injects through address 75 and reads address 74, so the sign-off's
coverage and mutants see the protection (design review row 74). Its
expected words come from the model, which has the status and the injection.
The sign-off plants four protection faults that it must catch: a vote that
returns copy 0, a correction of data bit 5 dropped, a lost write-back and a
copy difference never counted.

The upset bench (``make check-upsets``, described in ``seu/upset``) flips
register bits and gate latches by hierarchical reference beside the
unchanged testbench, and compares every cycle of the ports with a run of the
same case without upsets. Every class A and B bit and latch is flipped at
least once in a running event under stalls, and samples again in idle,
during a held configuration write, during a read-back and under a stalled
result. The ports must stay exact and the status must count each upset. Two
upsets in one table word must set the uncorrectable flag with the word's
address, and at least 2,000 class C upsets over every group may change only
the two words that the register holds. The same bench samples at least 200
class A and B upsets on the final netlist (``make check-upsets-netlist``),
after it has mapped every protected bit and latch to a cell of its own and
each voted bit to three cells, and it flips every register within 10 um of a
random cell of the final layout in one cycle (``make check-upsets-layout``).
The bench also strikes each copy of the write-back request and index in the
cycle that writes a corrected word back, and after every injection it checks
that the chosen copy of every group was flipped, which the sign-off's
surviving mutants 6 and 103 fail (``make check-upsets-demo`` plants both).

Two proofs stand under the protection (``make seu-proofs``). The SECDED
encoder and decoder correct every single error of every data word, flag every
double error and pass it uncorrected, and leave a clean word as it is. The
triple register with its vote equals a plain register with the same enable
and reset for all time, by induction, in each of the eight settings of its
parameters, while no copy is struck. Six bad inputs (a repeated or even
column of the code, a flag on every syndrome, a gate that ignores its enable,
a copy reset to the inverse, copies that start unequal) must each fail.
``make mutant-proofs`` shows that the surviving mutant 91, a flip of the port
reset's copy 0 that loads 1, changes no output. ``make seu-block-proof``
compares the whole block with no upset and no injection against the IHP
product's RTL at every output from reset. An output that the unbounded
proof does not close is run to 12 cycles and stays open, and the target
fails unless every output is proved without a bound (runs record Derivative
with upset protection).

Power budget
------------

The budget is 34.0 mW on the workload run at the typical corner, against the
product's 29.275 mW (run 8). The plan put the
protection at about 4.1 mW: about 110 added registers clocked in every cycle
at 17 uW a sink (1.9 mW), about 60 more at a third of the cycles (0.3 mW),
28 added gates of the class B copies on the free clock (0.48 mW), read steps
30 bits wide (0.33 mW), a decode stage (0.16 mW), and the votes, checkers,
injection and write-back logic (about 0.3 mW). Reading the check bits in the
second step alone saves about 0.29 mW, and correcting inside that step about
0.16 mW, which leaves about 33.0 to 33.4 mW before the larger box's longer
clock trunk (design review row 73).

The first full pass draws more, and ``make power-breakdown`` splits the
sign-off's figure by item (runs record Derivative with upset protection). In
run U27 the class B copies 1 and 2 draw 1.68 mW and their gates 0.49 mW,
about as planned, while the root tree draws 2.72 mW against the product's
1.71 mW, because it drives 238 gates and 64 ungated registers where the
product's drives 187 and 20. The lane stages draw about 0.7 mW more than the
product's with the same registers, from a different mapping of their logic.
The table's write bus, which the first whole sign-off showed toggling the data
pins of every table register (about 2.5 mW in run U25), now moves only for a
write-back or a configuration write.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Plan
     - Run U27
     - Run U44
   * - Class B copies 1 and 2, and the cut flag copies
     - 2.2 mW
     - 1.86 mW
     - 1.75 mW
   * - Gates of the copies 1 and 2
     - 0.48 mW
     - 0.50 mW
     - 0.47 mW
   * - Table check bits and second gates
     - 0
     - 0.04 mW
     - 0.06 mW
   * - Read steps 30 bits wide (plan and U44, the first step's 54 check
       bits); the word kept for the write-back with its gate
     - 0.33 mW
     - 0.10 mW
     - 0.29 mW and about 0.25 mW
   * - Decoders, check-bit pick, write bus and enables
     - 0.16 mW
     - 0.12 mW
     - 0.22 mW
   * - Votes, reloads, cut comparators and vote, status and injection
     - 0.3 mW
     - 0.47 mW
     - 0.36 mW
   * - Clock root tree
     - not counted
     - 2.72 mW (product 1.71 mW)
     - 2.45 mW
   * - Whole block
     - 33.0 to 33.4 mW
     - 35.74 mW
     - 35.28 mW

The changes after the freeze took run U44 to 35.28 mW, and the layout of
record on the product's RTL, run U49, draws 35.53 mW, still 1.53 mW over the
budget, which therefore stays open in ``signoff/pending``. Three attempts went at the causes that the breakdown
showed: the lanes' nibble products written as AND rows, which took the lane
stages from 13.54 to 12.78 mW; one gate for each read group in front of the
table's first gates, which took the root tree from 2.72 to 2.45 mW; and the
column source on gates that open only on a change (0.17 mW). The setup fixes
cost about 0.45 mW in the read steps, the 54 check bits of the first step
among them. What stays over the product is mostly the copies of the class B
groups whose gates open in 80 to 90% of cycles, which a change-only gate
cannot narrow (see Changes after the freeze), and the larger box's tree.
