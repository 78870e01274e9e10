=======================
Bruchsal-MET interface
=======================

Bruchsal-MET takes calorimeter events on a 240-bit valid/ready tower stream and
returns one 80-bit word for each event on a valid/stall result stream. The same
tower stream carries configuration words, which load the φ table and the
settings between events and request read-back words on the result stream. The
block has one clock, ``clk``, and one synchronous reset, ``rst_n``. This
document gives everything that can be seen at the ports. The values inside a
result word are defined in the specification (Bruchsal-MET specification,
section Arithmetic).

Cycles are counted in ``clk`` periods. A *stalled cycle* is a cycle in which
``result_stall`` is high, whether or not ``result_valid`` is high.

Ports
=====

The ports are listed in the order of the module header.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock of every register, 1.0 GHz on ASAP7 (1.12 GHz on its speed
       grade) and 200 MHz on IHP SG13G2
       in functional operation.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous to ``clk``.
   * - ``tower_valid``
     - in
     - 1
     - The source offers a word.
   * - ``tower_start``
     - in
     - 1
     - Marks the first header word (H0) of an event.
   * - ``tower_config``
     - in
     - 1
     - Marks a configuration word.
   * - ``tower_data``
     - in
     - 240
     - Header, column or configuration word.
   * - ``tower_ready``
     - out
     - 1
     - The block takes a word in this cycle if ``tower_valid`` is high.
       Driven from a register.
   * - ``result_valid``
     - out
     - 1
     - The block offers a word.
   * - ``result_readback``
     - out
     - 1
     - The word offered is a read-back word, not an event result.
   * - ``result_data``
     - out
     - 80
     - Result word or read-back word.
   * - ``result_stall``
     - in
     - 1
     - The merger refuses the word and freezes the block for this cycle.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Must be low in functional operation.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs, one for each chain.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. Low in the RTL, connected to the chains by the
       flow.

Port budgets
------------

Every budget is a share of the period of ``clk`` in that mode, taken by the
outside logic. An input delay of 40% thus leaves 60% of the period to the
block. Minimum input and output delays are zero. Every port is driven by the
kit's two-times buffer (``BUFx2_ASAP7_75t_R``, ``sg13g2_buf_2``) and loaded
with 4 fF on ASAP7 and 15 fF on IHP.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Ports
     - ``func``
     - ``shift``
   * - ``tower_valid``, ``tower_start``, ``tower_config``, ``tower_data``
     - input 40%
     - input 40%
   * - ``tower_ready``
     - output 45%
     - output 45%
   * - ``result_stall``
     - input 50%
     - input 50%
   * - ``result_valid``, ``result_readback``, ``result_data``
     - output 55%
     - output 55%
   * - ``rst_n``, ``scan_en``
     - input 40%
     - input 40%
   * - ``scan_in``
     - input 50%
     - input 50%
   * - ``scan_out``
     - output 50%
     - output 50%

In ``shift`` the ports keep their ``func`` shares of the slower period, since
the neighbours shift on the same clock.

The ``func`` period is 1.0 ns on ASAP7, 892.8 ps on its speed grade, and
5.0 ns on IHP. The ``shift`` period is 10 ns (100 MHz) on ASAP7 and 20 ns
(50 MHz) on IHP.

Tower stream
============

A word is taken at the end of every cycle in which ``tower_valid`` and
``tower_ready`` are both high. The block looks at ``tower_data`` and the two
flags only in such a cycle, so the source may change or withdraw a word that
has not been taken yet.

Framing
-------

The flags are read only on a word taken while the block is *between
events*, that is, after reset, after the last column word of an event, after
a configuration word and after a dropped word. There the word is classified
as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - ``tower_config``
     - ``tower_start``
     - Word
   * - 1
     - any
     - Configuration word. The block stays between events.
   * - 0
     - 1
     - H0, the first header word of an event.
   * - 0
     - 0
     - Dropped. The block stays between events.

After H0 the block takes exactly 73 more words as the rest of the event: H1
and then the column words of φ = 0 to 71 in that order. Their flags are
ignored. After a reset in mid-event the block therefore drops the rest of the
broken event by itself and starts again at the next word with a flag.

Column word
-----------

A column word carries the 24 η towers of one φ column.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - ``10r+9 : 10r``
     - Transverse energy of η row r (r = 0 to 23), unsigned, 0.5 GeV a step.

Header words
------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Word
     - Bits
     - Field
   * - H0
     - ``8r+7 : 8r``
     - Hard weight of η row r (r = 0 to 23), unsigned, 7 fraction bits.
   * - H0
     - ``207 : 192``
     - Seed threshold, unsigned, in the units of a 3x3 block sum (0.5 GeV).
       Values above 16,383 act as 16,383.
   * - H0
     - ``215 : 208``
     - Event tag, returned in the result word.
   * - H1
     - ``8r+7 : 8r``
     - Soft weight of η row r, unsigned, 7 fraction bits.

Other header bits are ignored. A weight of 128 is a weight of 1.0.

Configuration word
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - ``23 : 0``
     - Data (written, or ignored on a read)
   * - ``31 : 24``
     - Address
   * - ``32``
     - 1 for a read, 0 for a write

Bits 239 to 33 are ignored.

Configuration registers
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Address
     - Contents
     - Write and read
   * - 0 to 71
     - Table entry of the φ column with that number. Cosine in bits 11:0 and
       sine in bits 23:12, each signed with 10 fraction bits (1024 is 1.0).
     - All 24 bits.
   * - 72
     - η row mask. Bit r set masks row r.
     - All 24 bits.
   * - 73
     - Tower floor, bits 9:0, in 0.5 GeV steps.
     - Bits 23:10 are ignored on a write and read as zero.
   * - 74 to 255
     - None.
     - A write is ignored. A read returns data zero.

A masked tower and a tower whose ET is below the floor count as zero from the
input on, in their own column's sums and in every block sum around them. A
floor of zero lets every tower through.

The registers have no reset. Their contents are undefined after power-up, so
every entry, the mask and the floor must be written before the first event.
They keep their contents through any later reset. A write takes effect from
the next event on and never changes an event whose H0 was taken before it
(see Configuration words, below).

A read offers one read-back word on the result stream, with
``result_readback`` high.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``result_data`` bits
     - Field
   * - ``23 : 0``
     - Data of the address, as defined above
   * - ``31 : 24``
     - Address, copied from the request (also for an unused address)
   * - ``79 : 32``
     - Zero

Result stream
=============

A word is taken at the end of every cycle in which ``result_valid`` is high
and ``result_stall`` is low. Once ``result_valid`` is high, the same word
stays on ``result_data`` and ``result_readback`` until it is taken, and only
a reset can withdraw it.

In a stalled cycle t no pipeline register of the block changes at the end of
t, whether ``result_valid`` is high or not. The block therefore shows in
cycle t+1 what it showed in t, and every stalled cycle adds exactly one cycle
to everything that follows. The merger needs no skid buffer. The input side,
which takes tower words and passes header words on to the next header bank,
and ``tower_ready`` are the exceptions (see Schedule).

``result_data`` and ``result_readback`` come from registers. They are zero
after reset, and they keep the last word offered while ``result_valid`` is
low outside reset.

Result word
-----------

An event's result word has ``result_readback`` low.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Format
   * - ``17 : 0``
     - ``met_x``
     - Signed, 0.25 GeV, saturated to -131,072 to 131,071
   * - ``35 : 18``
     - ``met_y``
     - Signed, 0.25 GeV, saturated to -131,072 to 131,071
   * - ``53 : 36``
     - ``hard_et``
     - Unsigned, 0.5 GeV, saturated to 262,143
   * - ``71 : 54``
     - ``soft_et``
     - Unsigned, 0.5 GeV, saturated to 262,143
   * - ``79 : 72``
     - ``tag``
     - The tag of the event's H0

For example, a single tower of 100 (50 GeV) at φ = 18 (90 degrees), with a
threshold of 50, a hard weight of 128 and the table entry cosine 0, sine 1024,
gives ``met_x`` = 0, ``met_y`` = -200 (-50 GeV), ``hard_et`` = 100 and
``soft_et`` = 0.

Schedule
========

Cycle 0 is the cycle in which H0 is taken. With ``tower_valid`` high in every
cycle and no stall, the words of an event are taken as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Word
     - Taken in cycle
   * - H0
     - 0
   * - H1
     - 1
   * - Column c (c = 0 to 71)
     - 2 + 3c (2, 5, ... 215)
   * - H0 of the next event
     - 224

``tower_ready`` is high in cycles 0, 1 and 2 + 3c and low in every other
cycle from 3 to 223. Cycles 216 to 223 hold the end of slot 71 and the
replay of columns 0 and 1, which closes the φ ring inside the block.

In general, the next word is due a fixed number of unstalled cycles after the
last word taken.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Word taken in cycle t
     - Unstalled cycles N before the next word
   * - H0, H1, dropped word
     - 1
   * - Column c, c < 71
     - 3
   * - Column 71
     - 9
   * - Configuration word
     - see Configuration words

Let u be the first cycle such that cycles t to u-1 hold N unstalled cycles.
Then ``tower_ready`` is low from t+1 to u-1. From u on it is high in every
cycle that does not follow a stalled cycle, until a word is taken. It is low
in every cycle that follows a stalled cycle. A word can still be taken in a
stalled cycle, because ``tower_ready`` was decided one cycle earlier. It then
waits in the input register.

For example, column 5 is taken in cycle 17 and ``result_stall`` is high in
cycle 18 only. Cycles 17, 19 and 20 are unstalled, so column 6 is taken in
cycle 21 instead of 20, and ``tower_ready`` is low in cycles 18 to 20.

A late source moves the schedule. ``tower_ready`` stays high until the word
is taken, and the next word is counted from there.

Configuration words
-------------------

A configuration word taken in cycle t waits in the input register, with
``tower_ready`` low, until every result word and read-back word of an earlier
request has been taken. It then executes. A write changes its register, and a
read places its read-back word on the result stream. Each configuration word
executes completely before the next word is taken.

``tower_ready`` is high again, and a read's word is offered, at most 8
unstalled cycles after the later of cycle t and the cycle in which the last
earlier word was taken from the result stream. Within that bound the cycle is
free, and ``tower_ready`` still stays low in a cycle that follows a stalled
one. Whether ``tower_ready`` rises before or after a read's own word has been
taken is also free.

Throughput
----------

With ``tower_valid`` high in every cycle, and neither a configuration word
nor a dropped word between them, H0 of one event taken in cycle t0 and H0 of
the next taken in cycle t1 satisfy t1 - t0 = 224 + s, where s is the number
of stalled cycles t with t0 <= t < t1.

Latency
-------

With ``tower_valid`` high from H0 until column 71 is taken, an event's result
word is taken in a cycle t_r with t_r - t0 - s <= 240, where t0 is the cycle
of its H0 and s counts the stalled cycles from t0 to t_r - 1. With a late
source the result word is offered 20 unstalled cycles after column 71 is
taken. Results and read-back words leave in the order of their requests on
the tower stream.

Reset
=====

Let ``rst_n`` be low in cycles a to b. It must be low for at least two cycles
(b >= a+1). ``rst_n`` is registered once at its pin, and the reset acts the
same whether or not ``result_stall`` is high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - What is seen
   * - a
     - A transfer on either stream in this cycle completes. A result word
       taken here has been delivered. A tower word taken here is dropped,
       whatever it is. A configuration write taken here has no effect, and a
       read taken here gives no word.
   * - a+1 to b+1
     - The block is in reset. ``tower_ready`` and ``result_valid`` are low,
       so neither stream accepts or offers a word. ``result_data`` and
       ``result_readback`` are zero from a+2.
   * - b+2
     - The first cycle after reset. Both streams are still idle.
       ``result_data`` and ``result_readback`` are zero.
   * - b+3 on
     - The block is between events. ``tower_ready`` is high in every cycle
       that does not follow a stalled cycle, until a word is taken.

A result that has not been taken by cycle a is lost, including a word offered
under a stall. An event still arriving in cycle a gives no result, and the
block drops the rest of its words (see Framing). A configuration word still
waiting in the input register is dropped. The table, mask and floor keep
their contents. A write known to have executed, because ``tower_ready`` was
high after it in cycle a or earlier, has taken effect. For a write still
pending in cycle a the outcome is free, so a test must read the address back.

The block needs ``rst_n`` low at one clock edge. The reset registers take it
at the end of cycle a, and every register with a reset value takes that value
at the end of cycle a+1, on the plain clock or through a clock gate that
reset holds open. There is one clock, no reset sequence and no handshake
that spans more than one cycle, so one such edge clears everything that has
a reset value. Registers without a reset value hold data whose meaning is
decided by registers with one. The minimum of two cycles leaves one cycle of
margin, and most of the scripted resets of the tests apply exactly two.

Contention
==========

The table gives the outcome wherever two requests meet on one resource.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Configuration write against a running projection
     - The write waits in the input register until the results of all
       earlier events have been taken. A running event never sees a changed
       table, mask or floor. The next event uses the new value.
   * - Configuration read against a pending result
     - The read waits until the result has been taken. The read-back word
       leaves after it.
   * - Read right after a write to the same address
     - The read returns the new value.
   * - Two configuration words in a row
     - They execute in order. The second is taken only after the first has
       executed.
   * - H0 and H1 of event n+1 against event n in the pipeline
     - Both go ahead. Each event keeps its own weights, threshold and tag, so
       the result of event n carries the tag of event n.
   * - Flags on a word inside an event
     - Ignored. The word is H1 or a column word.
   * - ``tower_config`` and ``tower_start`` both high between events
     - A configuration word.
   * - ``result_stall`` in the cycle a result first appears
     - The word is not taken and is offered again, unchanged, in the next
       cycle. Nothing else moves.
   * - ``result_stall`` against a tower word in the same cycle
     - The word is taken if ``tower_ready`` is high and waits in the input
       register. ``tower_ready`` is low in the next cycle.
   * - Reset against a tower transfer
     - A word taken in the first reset cycle (a) is dropped. None is taken
       from a+1 to b+2.
   * - Reset against a result transfer
     - A word taken in cycle a is delivered. A word not yet taken is lost.
       None is offered from a+1 to b+2.
   * - Reset against a held stall
     - The reset acts as without the stall.

Scan
====

``scan_en`` high shifts all 16 chains by one register a cycle, from
``scan_in[i]`` to ``scan_out[i]``. Every register of the block is on one of
the chains, which are stitched by location (on ASAP7 by clock gate first)
and hold about 423 registers each.
``scan_en`` also opens every clock gate. It must be low in functional
operation, and ``scan_in`` is ignored there.

Upset status and injection
==========================

This section holds for the derivative with upset protection,
``met_ihp_seu``, alone. On every other level addresses 74 and 75 are unused.

A read of address 74 returns the status in the data field of its read-back
word. A write to 74 clears it, whatever its data, and so does a reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Status field
   * - ``7 : 0``
     - Corrected table words: one count for each single error corrected on a
       read of a table word, by an event or by a read-back. Stops at 255.
   * - ``15 : 8``
     - Corrected copy differences: one count for each cycle in which the
       copies of any protected control register, the mask or the floor
       differ. One upset, or one injected flip, counts once. Stops at 255.
   * - ``16``
     - Uncorrectable: a table word with two errors was read.
   * - ``23 : 17``
     - Address of the first such word since the last clear.

After every reset the status reads zero until a later upset or injection. A
read of 74 waits, as every read does, until the results of earlier events have
been taken, so it counts every correction that those events made. A count that
falls into the cycle of a clear is lost with it.

A write to address 75 whose data bits 23 to 16 hold the key ``0xA7`` is an
injection request. A write without the key is ignored, and a read of 75
returns data zero.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Injection field
   * - ``23 : 16``
     - Key, ``0xA7``
   * - ``15 : 14``
     - Kind: 1 flips a copy, 2 puts errors into the next table write, 0 and
       3 do nothing.
   * - ``1 : 0``
     - Kind 1: the copy to flip (0, 1 or 2; 3 flips none). Every bit of that
       copy of every protected control register, of the mask and of the
       floor is inverted in the cycle after the write. The votes do not
       change, and status bits 15:8 count one.
   * - ``4 : 0``
     - Kind 2: the first bit to invert in the stored word, 0 to 23 for data
       bits and 24 to 29 for check bits. 30 and 31 invert nothing.
   * - ``9 : 5``
     - Kind 2: the second bit, used when bit 10 is set. Equal positions
       cancel.
   * - ``10``
     - Kind 2: use the second bit.

The errors go into the next write of a table entry (addresses 0 to 71) from the
tower stream and are then dropped. A new kind-2 request replaces an unused one,
and a reset drops it. Requests of other kinds and writes to 74 leave it. A word
with one error reads back corrected, counts once in bits 7:0 on its first read,
and is written back corrected in the next cycle, so later reads count nothing.
A word with two errors reads back as stored, its data bits inverted where the
errors lie, sets bit 16 with its address on every read, and stays so until it
is written again. Events that use such a word project its stored data.
