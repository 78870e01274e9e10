==========================
Bruchsal-MET design review
==========================

The plan was reviewed before any design work, against the requirements
alone. Concrete cases were worked through it step by step, and its budgets
were recomputed. Each finding below comes with the case that fails, and the
plan was fixed before the RTL was written. The last column names the
testbench run or sign-off item that must show the fix at work.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan registered ``result_stall`` and froze one cycle later. The
       merger, which has no skid buffer, stalls in cycle 238 as result 0
       first appears. The block counts the word as taken at the end of 238
       and moves on, so result 0 is lost.
     - serious
     - A word is taken when ``result_valid`` is high and ``result_stall``
       low. The stall reaches every pipeline clock gate's enable through
       buffers, with no register. The input, ``tower_ready`` and reset
       registers stay outside the freeze.
     - ``+test=stalls``, whose result-port monitor counts every word taken,
       checks that a word offered under stall is offered again unchanged, and
       raises the stall in the cycle each result first appears. Signed-off
       timing of ``result_stall`` to every gate enable in ``func`` at the
       slow corner, on both kits.
   * - 2
     - The plan let trial synthesis choose L = 12. Then P = 2 and an event
       takes 2 + 74 x 2 = 150 cycles, which misses the throughput target of
       224.
     - serious
     - L is fixed at 8. A cell count off the plan corrects the planned size,
       never L.
     - ``+test=workload``, with random stalls on a tenth of cycles. The
       largest and smallest event cycles, net of stalls, are both 224.
   * - 3
     - Event n+1's H0 is taken in cycle 224 and event n's result is formed
       around cycle 237. With one tag register, every result carries the
       next event's tag.
     - serious
     - The tag travels with the event, beside the start bit, to
       ``result_output``.
     - ``+test=random``, back-to-back events with distinct tags checked
       against the reference model, and ``+test=workload``.
   * - 4
     - Reset forced every clock gate open. The table and settings have no
       reset, so a two-cycle reset in mid-run loaded all 72 entries, the mask
       and the floor from the input register. A frozen reset register could
       also not act under a held stall.
     - serious
     - Reset forces open only the gates of registers with a reset value. The
       table and settings gates open on their write strobe alone, which reset
       forces off. The reset register is outside the freeze.
     - ``+test=reset``, a reset in mid-traffic with the table loaded, then a
       full read-back of the table and settings and an event checked against
       the model. ``+test=reset_stall``, a reset while ``result_stall`` is
       held high.
   * - 5
     - The stream had no event marker. A reset while the source is at column
       32 makes the block take column 32 as H0, and every later event is
       misframed by 34 words. Configuration words then land inside events.
     - serious
     - The new input ``tower_start`` marks H0. Between events a word with
       neither ``tower_start`` nor ``tower_config`` is dropped, so the block
       finds the next event by itself.
     - ``+test=framing``, a reset in mid-event with the source going on. The
       broken event gives no result, and the next complete event matches the
       model.
   * - 6
     - The threshold field has 16 bits and the lane copies 14. A threshold of
       16,384 becomes 0 and every tower turns hard, where every tower should
       be soft (no block sum exceeds 9,207).
     - serious
     - The threshold is limited to 16,383 as it enters the next bank.
     - ``+test=threshold``, with thresholds of 0, 9,207, 9,208, 16,384 and
       65,535 and random 16-bit values. The reference model's own check of
       the same cases.
   * - 7
     - The plan held ``scan_en`` by case analysis in the flow. On ASAP7 the
       timer passes no clock edge through a gate whose test enable is 1, so
       the shift paths of nearly every register got no hold repair, and
       sign-off failed hold in ``shift`` at the fast corner.
     - serious
     - The flow's constraints leave ``scan_en`` free, and only the sign-off
       modes set it. The hold buffers count in the cell estimate.
     - Sign-off slack in ``shift`` at the fast corner on both kits, and the
       flow's hold-repair report on the shift paths.
   * - 8
     - The latency budget was counted from lanes that start in cycle 223.
       Column 71 passes the input register and the vertical sums first, so
       the last block sum reaches the lanes in cycle 225, and the 16 stages
       stated would miss 240.
     - minor
     - At most 14 register stages from the lane input to the result
       register, aiming at 12.
     - The latency figure of every run in which the source is always valid,
       held to at most 240 cycles.

The widths, the φ wrap and replay, the configuration ordering, the outlines,
the pin pitches, the port budgets after uncertainty and the scan shift times
were recomputed and found consistent.
