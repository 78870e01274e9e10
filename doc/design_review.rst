==========================
Bruchsal-MET design review
==========================

The plan was reviewed before any design work, against the requirements
alone. Concrete cases were worked through it step by step, and its budgets
were recomputed. Each finding below comes with the case that fails, and the
plan was fixed before the RTL was written. The last column names the
testbench runs or sign-off items that show the fix at work. A testbench run
is selected with ``+test=NAME``, and the runs are ``directed``,
``threshold``, ``random``, ``random_stalls``, ``random_gaps``,
``workload``, ``stalls``, ``stall_patterns``, ``config``, ``reset``,
``reset_stall`` and ``framing``. Every run compares each result and
read-back word with the reference model.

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
       buffers, with no register. The input side, ``tower_ready`` and the
       reset registers stay outside the freeze.
     - ``stalls`` and ``reset_stall``, with the stall raised in the cycle
       each result first appears. The result-port monitor of every run counts
       each word taken and checks that a word offered under a stall is
       offered again unchanged. ``stall_patterns`` stalls over the header
       words, the end of an event and a configuration write, and
       ``random_stalls`` a fifth of all cycles. Sign-off setup in ``func``
       at the slow corner on the paths from ``result_stall`` to the clock
       gate enables, on both kits.
   * - 2
     - The plan let trial synthesis choose L = 12. Then P = 2 and an event
       takes 2 + 74 x 2 = 150 cycles, which misses the throughput target of
       224.
     - serious
     - L is fixed at 8. A cell count off the plan corrects the planned size,
       never L.
     - ``workload``, with random stalls on a tenth of cycles:
       ``bench_event_cycles_max`` and ``bench_event_cycles_min`` are both 224.
       ``random_stalls``, ``stalls`` and ``stall_patterns`` check 224 cycles,
       net of stalls, on every pair of back-to-back events.
   * - 3
     - Event n+1's H0 is taken in cycle 224 and event n's result is formed
       around cycle 237. With one tag register, every result carries the
       next event's tag.
     - serious
     - The tag goes with the event. The projection copies it from the next
       header bank when the event's first column reaches the accumulators,
       long before the next H0 can arrive.
     - ``random``, ``random_stalls`` and ``workload``, back-to-back events
       with distinct tags checked against the reference model.
   * - 4
     - Reset forced every clock gate open. The table and settings have no
       reset, so a two-cycle reset in mid-run loaded all 72 entries, the mask
       and the floor from the input register. A frozen reset register could
       also not act under a held stall.
     - serious
     - Reset forces open only the gates of registers with a reset value. The
       table and settings gates open on their write strobe alone, which reset
       forces off. The reset registers are outside the freeze.
     - ``reset``, a reset in mid-traffic with the table loaded, then a full
       read-back of the table and settings and an event checked against the
       model. ``reset_stall``, a reset while ``result_stall`` is held high.
   * - 5
     - The stream had no event marker. A reset while the source is at column
       32 makes the block take column 32 as H0, and every later event is
       misframed by 34 words. Configuration words then land inside events.
     - serious
     - The new input ``tower_start`` marks H0. Between events a word with
       neither ``tower_start`` nor ``tower_config`` is dropped, so the block
       finds the next event by itself.
     - ``framing`` and ``reset``, a reset in mid-event with the source going
       on. The broken event gives no result, and the next complete event
       matches the model. ``config`` and ``random_gaps`` send words with
       neither flag between events, which are dropped.
   * - 6
     - The threshold field has 16 bits and the lane copies 14. A threshold of
       16,384 becomes 0 and every tower turns hard, where every tower should
       be soft (no block sum exceeds 9,207).
     - serious
     - The threshold is limited to 16,383 as it enters the next bank.
     - ``threshold``, with thresholds of 0, 9,207, 9,208, 16,384 and 65,535
       and random 16-bit values. The reference model's own check of the same
       cases.
   * - 7
     - The plan held ``scan_en`` by case analysis in the flow. On ASAP7 the
       timer passes no clock edge through a gate whose test enable is 1, so
       the shift paths of nearly every register got no hold repair, and
       sign-off failed hold in ``shift`` at the fast corner.
     - serious
     - The flow's constraints leave ``scan_en`` free, and only the sign-off
       modes set it. The hold buffers are placed in the room that the
       starting utilization of 58% leaves.
     - Sign-off hold in ``shift`` at the fast corner on both kits, and the
       flow's hold-repair report on the shift paths. No testbench run, since
       the testbench holds ``scan_en`` low.
   * - 8
     - The latency budget was counted from lanes that start in cycle 223.
       Column 71 passes the input register and the vertical sums first, so
       the last block sum reaches the lanes in cycle 225, and the 16 stages
       stated would miss 240.
     - minor
     - At most 14 register stages from the lane input to the result
       register, aiming at 12.
     - Every run measures the latency, net of stalls, of each event whose
       source stays valid, and fails one over 240 cycles.
       ``bench_max_latency_cycles`` is 235, from 11 register stages.
   * - 9
     - H0, H1 and column 0 are on the pins in cycles 0, 1 and 2, so
       ``tower_ready`` is high in all three. With the stall rising in cycle
       1, H0 still waits in the one input register when H1 is taken, and one
       of the two words is lost.
     - serious
     - Header words go to the next header bank in the cycle after they are
       taken, whatever the stall; that bank's gate opens on its load strobe
       alone. ``tower_ready`` is low after every stalled cycle, and a column
       taken in a stalled cycle is hidden until the next unstalled one.
     - ``stall_patterns`` runs events with the stall starting in the cycle
       H0 is taken, one cycle after H0, H1 and column 0, and for two and
       three cycles after H0, each checked against the model and for 224
       cycles plus stalls.
   * - 10
     - With ``scan_en`` held at 1 in ``shift``, the timer on ASAP7 passes no
       clock edge through a clock gate, so the registers behind the gates
       would have no clock and their scan-input hold would go unchecked.
     - serious
     - The sign-off timing of ``shift`` clocks the registers behind the
       gates; a register without a clock, or a scan input without a check,
       fails its constrained check.
     - Sign-off hold in ``shift`` at the fast corner: on ASAP7 the worst
       path ends at a scan input behind a lane's clock gate, +7.6 ps (layout
       run 4), and the constrained check passes in ``shift``.
   * - 11
     - ``tower_ready`` and ``result_valid`` are registers, which the reset
       register clears only at the end of the second reset cycle. A
       configuration write offered then is taken while the logic behind the
       port is in reset, and dropped.
     - serious
     - Both outputs are their register ANDed with the inverted reset
       register, so they are low from the second reset cycle through the
       first cycle after reset.
     - ``reset`` offers a configuration write from the second cycle of a
       two-cycle reset, with and without a result held by the stall, and
       checks that it is not taken and that a read-back shows the old value.
       Every run checks both outputs low over the reset.
   * - 12
     - A power or cell goal of release 1.1 still missed after three attempts
       was to be released as listed, but the release sign-off fails with
       anything open, so 1.1 would not be signed off.
     - serious
     - 1.1 is cut only when the release sign-off passes on both levels. A
       goal still missed stays in the pending list on main with its best
       figure, and 1.0 stays the release.
     - ``signoff run --release`` on both levels (run record Release 1.1).
   * - 13
     - A shorter IHP tree or rebalanced ASAP7 gate branches move the mean
       clock arrival (237 ps, 1.32 ns at slow) that the port budgets and the
       integration notes count from, so the link receiver and the merger
       lose setup or hold in a chip timed on release 1.0.
     - serious
     - The arrival is held within the port-skew bar, or its change is
       stated as a change of the timing interface, with the arrival of both
       releases at every corner.
     - Port paths re-timed in both modes by the sign-off; the arrival table
       in the integration notes, section Clock.
   * - 14
     - Scan chains cannot be ordered by clock arrival where they are
       stitched (after global placement, before the tree), and a re-stitch
       after the tree would rewire scan inputs after hold repair and part the
       placed chains from the final ones.
     - serious
     - Chains are ordered by clock-gate group, then by location, inside the
       existing stitch, with each chain's length and index kept.
     - Scan shift check on the final netlist (``make check-scan``); the
       chain table; ``make check-hold-buffers``.
   * - 15
     - Narrowed gating on the registers outside the freeze (the input side's
       state, ``tower_ready``'s register, the reset registers) loses a word
       taken in a stalled cycle and stops reset under a held stall. The
       equivalence checks compare the RTL only with its own netlist.
     - serious
     - Those registers and the strobe-only gates stay as they are. The new
       gate table was written into the specification and reviewed first,
       and the new RTL is proved equal to the frozen RTL at every output
       with ``scan_en`` low.
     - The twelve testbench runs; the unbounded proof against commit
       a38516e (``make gating-proof``).
   * - 16
     - The ASAP7 cell target assumed that most of the 2,556 hold buffers sit
       on scan links across gate branches, which no record counted.
     - serious
     - The hold buffers are counted by the path they repair first, and the
       cell goal is set from that count.
     - Run record Power and hold buffers of release 1.0: 1,477 across
       branches, 3 within one, 770 on input ports, 306 functional.
   * - 17
     - With the stall ANDed after the reset term, as the ``freeze_control``
       row once read, a reset under a held stall leaves the result valid
       gate shut. The bit keeps its 1 and the old word, so
       ``result_valid`` is high in the first cycle after reset.
     - minor
     - Reset is ORed in after the stall in every enable that has it, and
       the specification says so in Stall and ready.
     - ``reset_stall``; the reset cases of the second testbench
       (``reset_stall_tb``); the proof against commit a38516e.
   * - 18
     - The narrowed enable of the words owed did not name what sets the
       read-back flag. If a read set it in a step in which no term of the
       enable is true, the flag would never be set, the read-back word never
       loaded and the input register closed for good.
     - minor
     - A read makes its read-back word owed in the step that sets the flag,
       so the gate is open then; the specification says so.
     - ``config`` read-backs against the model; the proof against commit
       a38516e.
   * - 19
     - A spare register tied off, or behind a spare clock gate with tied
       inputs, has no clock in either mode and fails the sign-off's
       constrained check. As free-running sinks instead, about 47 clusters
       on ASAP7 at about 4 uW each would draw 0.19 mW against 0.10 mW of
       room under the power goal of release 1.2.
     - serious
     - The spare register and clock gate of each cluster are sinks behind
       one of the design's gates that open in at most two cycles of an
       event, and their power is derived in the specification before the
       count was fixed.
     - Specification, section Spare cells and ECOs (Clocking); the
       sign-off's constrained check and workload power of the first layout
       with spares and of the release.
   * - 20
     - A cluster has about 24 tied inputs, so one tie cell of each polarity
       drives 12 or more, over IHP's fanout limit of 8, and retiring a cone
       of five gates moves about 13 inputs onto tie pins that a metal-only
       ECO cannot add.
     - serious
     - One tie cell of a polarity for every 8 loads, and at least 8 free
       tie pins of each polarity in each cluster.
     - ``make check-spares`` (tie loads and free pins of each cluster); the
       sign-off's fanout check.
   * - 21
     - A patch that only takes spares and moves pins leaves the retired
       register with the RTL register's name and a tied input, so equiv and
       rtl pair the RTL register with a constant and fail.
     - serious
     - The patch renames: the spare that takes over a register takes its
       instance and output net names, and the retired cells take names with
       the spare prefix.
     - equiv and rtl in the sign-off of the rehearsal ECO on each level.
   * - 22
     - The scan shift check reads only chain lengths and inversions, and
       the ECO wrote no chain table. A new register at the wrong index, or a
       retired one left on its chain, would pass, and the hand-off chain
       table would name the retired register.
     - serious
     - The ECO stage traces the variant's chain table from its netlist and
       compares it with the base table, which it must equal in members,
       order and inversions once the renames apply.
     - The chain comparison in the record of the rehearsal ECO; the scan
       shift check on its netlist.
   * - 23
     - Spares left free are moved by the detailed placement after the tree
       and in each repair round, a ``dont_touch`` register stops the tree
       builder, and spare registers made before the stitch are taken into
       the chains and change their lengths.
     - serious
     - Spares are inserted after the stitch, with status LOCKED and
       ``dont_touch`` on the combinational spares and tie cells only, and
       each spare's master and place are recorded at insertion.
     - ``make check-spares`` against the insertion record; the chain table
       against release 1.1's.
   * - 24
     - A spare register behind a gate that opens once an event cannot
       serve as a lane-stage register, which loads 216 times an event, and
       behind the table or next-bank gates it would change in a stalled
       cycle. The plan did not say how a register fix gets its clock.
     - serious
     - A register fix moves the spare's clock pin onto the leaf clock net of
       the registers that it works beside, and a spare that replaces a
       register takes its chain place. The ECO's sign-off re-times hold and
       skew and leaves the clock tree out of its ``[frozen]`` items.
     - The rehearsal ECO on each level, whose new register takes the old
       one's clock net and chain place; its whole sign-off.
   * - 25
     - The IHP bound of 150 um was derived from the rising edge of
       ``sg13g2_nand2_1`` (4.3 ps/fF). Its falling edge costs 6.8 ps/fF, so a
       300 um detour adds 0.38 ns, over release 1.1's worst slack of
       0.331 ns.
     - serious
     - The bound is derived from the worse edge. On ASAP7 15 um costs
       36 ps. On IHP a bound of 100 um (0.24 ns) needed more than the 3% of
       64 clusters while each unit keeps its share, so the bound stays at
       150 um, and a fix on a path with less than 0.4 ns of slack drives
       the detour with the cluster's ``sg13g2_buf_4`` (about 0.08 ns).
     - ``make check-spares`` (farthest logic cell from a full cluster).
   * - 26
     - Nothing placed a cluster where a unit's logic is sparse, so a cell in
       a corner of the die could lie beyond the bound.
     - minor
     - After the centres are placed, the centre nearest to the farthest
       logic cell moves towards it until every cell is within the bound.
     - ``make check-spares`` on the final layout of each level.
   * - 27
     - The cluster cell counts were one too high (23 and 24 cells, not 24
       and 25), and 36 low loads on six tie cells are 6 each, leaving 12
       free low pins where the plan said "at least 8" against a cone of 13
       inputs.
     - minor
     - Counts and tie figures corrected; a fix also frees the tie pins of
       every spare that it takes.
     - ``make check-spares`` (counts, tie loads and free pins); the placed
       cell goal of release 1.2.
   * - 28
     - The specification still said that every register is on a chain and
       that ``scan_en`` drives every gate's test enable; the leakage of the
       spares was overstated, and the power goals of release 1.2 were not
       stated.
     - minor
     - The spare registers and gates are named as the exceptions, the
       leakage corrected (0.04 and 0.16 uW) and the goals stated.
     - Scan shift check and chain table (no spare on a chain); workload
       power of release 1.2 against its goal.
   * - 29
     - ASAP7 has no 2:1 mux and its mux spare uses the cluster's only
       inverter; IHP's ``sg13g2_a22oi_1`` alone is no majority gate.
     - minor
     - The specification gives the inverted select from a ``nand2`` on a
       tie-high pin, and the IHP carry from the ``a22oi``, an ``or2`` and
       the inverter.
     - None; a description of how the mix serves.
   * - 30
     - The locked testbench reads its cases from ``tests/cases/`` at the
       project's root. A variant that patched only the cases would run
       release 1.2's, whose ``threshold`` run sends an all-1023 ring at
       9,207 and 9,208 and expects it soft, so the bench, the gate
       simulation and the mutants fail on the patched RTL. A thirteenth run
       for the new cases fails the design check's limit of twelve.
     - serious
     - The copy's testbench reads the copy's cases
       (``build/saturated_hard/tests/cases/``), and the 51 saturated events
       join the copy's ``directed`` run.
     - The variant's ``--only design,bench`` passes on the patched RTL.
       ``make eco-bench-demo`` runs it on the frozen RTL, where it fails at
       the ``threshold`` event of 9,208 among others.
   * - 31
     - With the change at ``stage1_hard``'s input, the equivalence check
       would compare a resynthesised 15-bit three-operand sum-sign cone with
       release 1.2's mapped one. The rtl check already rests two IHP lanes'
       ``stage1_hard`` on random cycles, and in the equivalence check an
       undecided point fails.
     - serious
     - The change goes in at stage 2 (the weight select and
       ``stage2_hard``), so ``stage1_hard`` keeps its cone. The equivalence
       and rtl checks ran on the first ECO database of each kit before the
       timing work.
     - equiv with no undecided point on both kits, and rtl with the same
       two IHP points on random cycles as release 1.2.
   * - 32
     - The confinement proof as first planned fails on states the block
       cannot reach: equal start states with ``stage1_energy`` at 1023 and
       ``stage1_hard`` low, then a stage 2 load with no input of 1023, or
       ``row_phase`` at 011 with towers of 512 and 511, which the row select
       ORs to 1023.
     - serious
     - The proof assumes a one-hot or zero ``row_phase`` and no 1023 in the
       value that stage 2 loads, and starts both copies from zero. Two
       controls run without the assumption and with a detect of 1,022.
       With the assumption on the loaded value, the proof also passed
       without the one-hot and from an equal free start (trials in the run
       record).
     - ``make saturation-proof``, run by ``make signoff`` up to commit
       4ddf2a0.
   * - 33
     - The specification buffered a detour only below 0.4 ns of slack,
       counted from zero. A path at +0.45 ns keeps about 0.08 ns after a
       150 um x1 detour, below the +0.150 ns goal. The IHP lanes'
       ``stage1_hard`` paths (about +0.35 ns in the ECO extraction runs)
       would end near +0.07 ns.
     - serious
     - Stage 2, whose endpoints had more than 0.5 ns (ASAP7) and 2.4 ns (IHP) before
       the ECO. A detour is buffered wherever the slack before the ECO is
       below the goal plus the detour and the new gates (about 80 ps and
       0.6 to 0.7 ns), and the specification's rule is corrected.
     - Per-lane endpoints in the ECO stage's timing report; the variants'
       setup goals.
   * - 34
     - A 10-bit detect and its join take about 9 two-input cells a lane,
       and a cluster offers about 10 that serve. ASAP7 has 7 lane clusters,
       so one lane draws from a farther cluster, and the lanes keep no
       spares for the next fix.
     - serious
     - The patch names each lane's spares. The lane that gets no lane
       cluster takes the nearest column-history cluster, and its detour is
       timed. The depleted regions are named in the integration notes.
     - The stage's spare table by lane and cluster
       (``eco/saturated_hard/lanes_KIT.txt``); that lane's endpoints in the
       timing report.
   * - 35
     - Moving every load of ``stage1_hard``'s output onto the new class
       would move the next register's scan input too. Shift would then pass
       the class, which is high whenever the ten energy registers hold ones,
       and not the register's own bit.
     - serious
     - The scan inputs stay on the register's output. Only the functional
       loads move.
     - The chain table that the ECO stage traces, equal to the base; the
       scan shift check on each variant's netlist.
   * - 36
     - ASAP7's scan register has only QN, so six of the detect's ten inputs read the
       inverter ahead of ``stage2_energy``. In lane 2 the flow put a hold
       buffer between bit 7's QN and that inverter, so a patch that looked
       for the inverter on QN found no net of the true sense.
     - minor
     - The patch is written from the released database by a script that
       follows hold buffers to the inverter, and stops with a message when a
       bit has no net of the sense it needs.
     - ``make eco-patch`` on both kits; the script stopped on a spare record
       without one cluster's ``maj``.
   * - 37
     - On IHP the lane clusters lie up to 222 um (lane 5) from the centre
       of the lane's stage 1 registers, more than the 150 um bound, which
       counts from any logic cell to the nearest cluster. Eleven nets of
       that lane run that far and back.
     - minor
     - None needed. Stage 2 of lane 5 had 2.69 ns before the ECO, far above
       the buffer rule's 0.6 to 0.7 ns.
     - Per-lane endpoints in the ECO stage's timing report.
   * - 38
     - The plan gave the speed grade a setup goal of +10 ps and a hold goal
       of zero, below the ASAP7 product's goals since release 1.2
       (+30 ps and +7.55 ps). A spare's detour and its new gates cost a
       path about 50 ps, so a metal-only fix would fail, and the chip's
       flat timing reads a block's hold a few ps worse. The plan also
       counted the room from run H1's worst path (+100.2 ps), but that path
       ends at a tower port whose budget shrinks with the period.
     - serious
     - The level takes the product's goals, setup at least +30 ps at the
       slow corner and hold at least +7.55 ps at the fast corner in both
       modes. The starting classes are read from run H1 timed at 892.8 ps,
       where the projection is worst at -11.1 ps, so about 41 ps must be
       recovered on internal paths.
     - The level's goals in its whole sign-off; run H1 timed at 892.8 ps
       by path class (runs record Timing ECO of the ASAP7 speed grade).
   * - 39
     - The floorplan check holds the synthesized netlist to 58% of the L
       core within one point. Synthesis aimed at 0.8 of 892.8 ps grows the
       logic, and about 5% more cell area fails that check in the fixed
       outline, while nothing bounds the placed utilization (run 8's routed
       layout has cells on 73.2% of the core).
     - serious
     - The specification derives the level's own ceilings in the fixed
       outline, at most 60.5% at the start and 76.0% placed, and records
       the synthesis period with its reason. The floorplan check holds the
       level to them, and the spares are sized on the level's own area.
     - The floorplan check on the level; the placed utilization in the
       level's run record.
   * - 40
     - The hazard faults of ``met_asap7`` patch ``rtl/``, but the level
       simulates the saturated-tower copy, so a planted fault never reaches
       the testbench and the sign-off's fault item fails.
     - serious
     - The level simulates ``rtl/`` and carries the product's faults from
       ``tests/faults``, the random-start reset fault, and the faults of
       ``met_asap7``'s own checks pointed at the level's build.
     - Every fault caught in the level's whole sign-off.
   * - 41
     - At 1.12 GHz an event keeps no spare cycle, and the integration notes
       gave the one spare cycle of the 1.0 GHz chip as all that the merger
       may take by stalling. One stall in event n pushes the H0 of crossing
       n+8 to cycle 225, and the instance never catches up. The testbench
       counts cycles net of stalls, so no run shows it.
     - serious
     - The specification and the integration notes state the chip's rule.
       The merger does not stall an instance during a run and the link
       receiver leaves no gap, because each stalled or idle cycle (a stall,
       a configuration word or a reset) costs the instance a crossing.
       Configuration words and resets go between runs.
     - ``workload``, whose back-to-back events take 224 cycles
       (``bench_event_cycles_max`` and ``bench_event_cycles_min`` both
       224); the rule in the specification, section Speed grade, and in
       the integration notes, section Products.
   * - 42
     - The plan kept release 1.3 as the release if a goal of the speed grade
       was still missed after three attempts. The requirements
       (Verification and sign-off) have the hand-off and the release go on
       from the best routed database instead.
     - serious
     - A goal still missed after three well-founded attempts stays in the
       pending list with its best figure and cause, the level's hand-off
       and release go on from its best routed database, and the README
       says that the level is not signed off.
     - The release sign-off of every configuration; the README's status of
       each level.
   * - 43
     - The level's SDC sources the product's by a path beside it, which
       breaks wherever a tool copies the file (the flow's copy into its
       results, the view scripts' copy without ``set_driving_cell``) or
       reads only in the SDC's folder. Synthesis warned that it could not
       read the file and ran with no clock.
     - serious
     - make writes a copy of the level's flow SDC with the product's file
       inlined (``build/met_asap7_1120/constraints/flow.sdc``), which
       synthesis, the flow and the view checks read.
     - The synthesis log of the level, which reports the clock at 893 ps;
       the flow's check of the constraints after placement.
   * - 44
     - The port clock skew check read the product's ``func.sdc`` by a fixed
       path, so on the level it would have judged the port registers at
       1.0 ns.
     - serious
     - The check reads the mode file beside the level's flow SDC.
     - ``make check-skew`` on the level.
   * - 45
     - The level's netlist fills 58.95% of the L core, inside the product's
       58% within one point by 0.05 point only, so any later growth of the
       netlist would have failed the product's floorplan check.
     - minor
     - The level's own ceilings (finding 39).
     - The floorplan check on the level.
   * - 46
     - The plan priced the speed grade's power from release 1.3's database,
       5.078 mW x 1.12 = 5.69 mW. That database is run 8 with a metal-only
       ECO, which kept run 8's netlist, placement and clock tree. A fresh
       layout of the same function reads 5.359 mW at 1.0 GHz (run G5), so
       6.00 mW at 1.12 GHz, 0.24 mW over the goal of 5.76 mW.
     - serious
     - Three attempts on the cause, the repair and the clock tree. The best
       layout reads 5.961 mW, and the miss stands in the pending list with
       that figure, so the speed grade is not signed off.
     - Runs G1 to G14 (runs record Power of the ASAP7 speed grade); the
       level's whole sign-off.
   * - 47
     - Release 1.3's database keeps the 72 spares that its ECO used under
       their spare names, now driving loads with inputs off the tie nets, so
       the spare check reported SPARES FAIL on it (232 items), and the
       level's flow file planned 33 clusters where that database has 32.
       ``make checks`` and the fault ``dropped_spare_cluster`` would have
       failed in ``make signoff``.
     - serious
     - The spare check judges the free spares and reads the used ones from
       a variant's spare table. The level's spares are the product's 32
       clusters, all free, whose record make copies into the level.
     - ``make check-spares`` on the level; the fault
       ``dropped_spare_cluster`` caught in the level's whole sign-off.
   * - 48
     - A fresh layout judged at the clock tree removes at most the tree's
       share of G11's excess over H1 at 1.12 GHz, about 0.09 mW, while the
       logic's share of about 0.16 mW alone is twice the 0.07 mW left by the
       goal. The plan also had no rule for the best database when one misses
       setup and another power.
     - serious
     - A fresh layout, if needed, removes both parts, chosen from the cause
       study, and is judged on total power before routing. The best
       database passes every check and goal but power, with the lowest
       power.
     - The cause study's control layout G15 and the per-unit netlist
       comparison (runs record Power of the ASAP7 speed grade). No fresh
       layout was needed.
   * - 49
     - The flow's repair on a routed database removes fill and legalizes
       the whole block with only the spares locked, so an upsize can move
       registers, gates and tree buffers, and routing only the changed
       cells' nets leaves moved neighbours open. The level also had no
       [frozen] table, which the requirements ask of an ECO.
     - serious
     - Swaps first. Sizing, if needed, with every unchanged cell LOCKED
       around detailed placement and every net of a moved cell routed
       again. A [frozen] table from the start's database keeps ``logic``,
       ``clock_tree``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
       ``placement``.
     - The ``frozen`` item of the level's whole sign-off (cells resized
       only, none added, removed or moved, no net rerouted); clock arrival
       and port skew equal to the start's.
   * - 50
     - Release 1.3's patch names run 8's cells and nets. A timing ECO in the
       shared ECO script, or SLVT in the product's list of threshold
       voltages, would have made run 8 rebuild differently and the patch
       stop, as in run H0. Without SLVT in the level's libraries a swap
       breaks the GDS merge, the views, the skew check and the leakage
       report.
     - serious
     - The stage in a script of its own (``flow/eco/timing_eco.tcl``); the
       SLVT libraries in the level's flow file alone; ``met_asap7``'s files
       and stamps unchanged, so run 8 rebuilds as released and the stage
       starts from it.
     - ``make signoff`` from a clean clone, with ``met_asap7``'s DEF equal
       to run 8's; the level's GDS merge, views and leakage with SLVT
       cells.
   * - 51
     - H1's hold is +9.1 ps against +7.55 ps, and on ASAP7 the router's
       extraction reads up to 3 ps from the sign-off's. A move kept at
       +7.6 ps could read about +4.6 ps at sign-off, and the flow's ECO
       margins (5 ps setup, 3 ps hold past zero) stop setup far short of
       +30 ps.
     - serious
     - Each swap is timed for hold at once and aimed at +33 ps setup and
       +10.6 ps hold on the router's extraction.
     - The level's goals in its whole sign-off.
   * - 52
     - H1's database holds only the RVT and LVT cell libraries, because run
       8 was laid out with those two. A swap to SLVT found no cell, and the
       first trial of the stage ended its SLVT round with no swap tried and
       12 endpoints still under the target.
     - serious
     - The stage reads the level's cell LEFs that the database lacks
       before it swaps.
     - Run T1: 10 SLVT cells in the change list, and the SLVT implant among
       the layers that ``make masks`` finds changed.
   * - 53
     - The first SLVT round took four RVT cells straight to SLVT, where LVT
       had not been tried on their paths, against the rule of LVT first.
     - minor
     - On each path the stage swaps RVT cells to LVT first and takes a
       cell to SLVT only where no RVT cell is left.
     - Run T1's change list, which has no RVT-to-SLVT entry.
   * - 54
     - The level has no placement of its own, so the floorplan check, its
       fault ``result_pin_west`` and the placed picture read a DEF that is
       never built, and CI cannot build run 8 and its ECO in its time.
     - serious
     - The floorplan check and its fault read the level's final DEF; CI
       synthesises the level and runs the early sign-off on that netlist;
       the level's pictures are of the routed layout.
     - The fault caught in the level's whole sign-off; CI's steps
       ``synth_met_asap7_1120`` and ``early_met_asap7_1120``.
   * - 55
     - The plan's baseline of 5.070 to 5.359 mW mixed run 8 (release 1.2's
       function) and H1 (an ECO that kept run 8's netlist and tree) with
       fresh layouts of release 1.3's function. There are two of those, G15
       at 5.184 mW and G16 at 5.359 mW, both over the goal of 5.12 mW. Even
       with run 8's lane mapping, fresh layouts read 5.070 mW (run 8) and
       5.103 mW (G17), which leaves 0.017 to 0.050 mW for the new L's
       longer lane chain and repair. A layout judged at placement or after
       the tree misses the hold buffers that repair adds after global
       route.
     - serious
     - Baseline corrected. Both known excesses are removed first (run 8's
       netlist and a planned root tree), and the level's netlist is also
       laid out in the product's L as a control (run K2) for the outline's
       own cost. Every attempt is judged on the routed sign-off figure, and
       the three-attempt rule and the release path for a miss are stated.
     - The level's run record with the derivative's layouts and K2 side
       by side (power and its parts, slack, clocks), then the power goal
       in the level's whole sign-off.
   * - 56
     - Nothing controlled the root tree. G15 and G16 differ by one cluster
       of 23 spares, yet the root went from 22 nets of up to 14 gates to
       50 nets of 1 to 7 and clock power rose by 0.174 mW, three to ten
       times the room left. The spare rule fixes the count and places, so
       choosing the spares with the tree in view leaves only the knob that
       upset it, and G8's shortened root left port registers 58.6 ps from
       the mean arrival.
     - serious
     - A project script groups the 187 clock gates by location, up to
       about 14 a group, and places their drivers and the trunk before the
       tree builder works behind the gates.
     - Power breakdown after the tree at the rule's cluster count and at
       one cluster more. The root nets must be the same both times, clock
       power at most G15's 1.359 mW, and port skew within the sign-off's
       bar.
   * - 57
     - The product's floorplan script builds only a square box with the
       notch's inner corner at its centre, its pin script splits the tower
       bits 120/120, and the floorplan check rejects any other L, so no
       setting gives a 100.872 x 89.316 um box with the notch from W/3.
       Every ASAP7 level's stamps hash these scripts and the synthesis
       script, so editing them rebuilds run 8, and any change to run 8's
       netlist or DEF stops release 1.3's patch, which names their cells
       and nets.
     - serious
     - The level has its own floorplan and pin hooks, hashed in its own
       stamps alone, and the floorplan check learns the general L.
     - ``make signoff`` from a clean clone, with the DEF files of the
       product and its rehearsal variant equal to release 1.5's.
       The floorplan check passes on the derivative and still catches the
       moved result pin (fault ``result_pin_west``).
   * - 58
     - The release rule (the release sign-off and a clean ``make signoff``
       both passing) contradicts the power fallback, as in findings 12 and
       42. A best database that misses power could not be released by it.
     - serious
     - The release path for a miss is stated. The power goal stays pending
       on the derivative alone, the release sign-off passes on every other
       configuration, and the README and the integration notes say that
       the derivative is not signed off.
     - The release runs as recorded.
   * - 59
     - The notch's west edge rounded up from W/3 (33.624 um) to a site, at
       33.642 um, gives a notch of 67.230 um, narrower than the receiver's
       67.248 um.
     - minor
     - The notch's west edge is rounded down, to 33.588 um, which leaves
       67.284 um.
     - The floorplan check on the derivative.
   * - 60
     - The plan asked for header weights within a fifth of the edge of
       their row. With the tower bits in order this cannot hold, because
       row r's weights lie on bits 8r to 8r+7. Row 23's arrive on bits 184
       to 191, about 20 um from its towers on the 67.3 um south edge, and
       rows 16 to 23 all lie beyond a fifth of that edge.
     - minor
     - None needed for timing. The header bank registers sit with their
       lane, and a weight reaches at most two lanes from the input
       register slice that takes it to its bank.
     - The derivative's class of header banks and their lanes in the
       slack table (record Derivative for a wider link receiver).
   * - 61
     - The product's ECO aims 3 ps past zero in hold, which its layouts
       never needed. In the derivative's run W7 the route took an input
       path (``scan_in[14]`` to a header bank's scan input) from the 10 ps
       that the tree's repair left to +5.0 ps at sign-off, under the goal
       of +7.55 ps, and the ECO let it stand.
     - serious
     - The derivative's ECO aims at +10.6 ps, 3 ps past the goal, as
       finding 51 set for the speed grade.
     - Hold in the derivative's whole sign-off: +10.7 ps in both modes
       (run W14).
   * - 62
     - The first planned roots took the root cell of the tree builder's
       settings along to the nets behind the gates, where the builder put
       a ``BUFx12f`` at the head of almost every tree (324 of 327
       buffers), and left the gates where placement had put them, 11.5 um
       (median) from their registers. Clock power stayed at W1's
       1.455 mW (run W3).
     - serious
     - The hook gives the root cell to the trunk alone and moves each gate
       to its registers' centre before it groups them.
     - Clock power of runs W4 and W5 (1.409 and 1.379 mW) and of W14
       (1.287 mW).
   * - 63
     - The derivative's netlist rule takes the product's netlist and never
       needed the level's RTL files, so nothing made the patched copy
       before the derivative's layout. In the working folder the copy stood
       from earlier steps, but ``make signoff`` from a clean clone laid the
       derivative out without it, and its sign-off and three own checks
       then failed on the missing files.
     - serious
     - The level synthesises ``rtl/`` from the checkout, so no copy has to
       be made first.
     - The derivative's steps of ``make signoff`` in a clean clone of the
       fix: SIGNOFF PASS and CHECKS PASS, with the DEF equal to W14's.
   * - 64
     - The project's own port skew check (``check-skew``) measured what
       the sign-off's clock check already judges, port registers against
       the mean arrival at the same bars (5% of the period or 30 ps on
       ASAP7, 2% or 300 ps on IHP), and a ``late_port_clock`` fault on
       every level tested the copy. The checks' README claimed that the
       sign-off left port skew out. On W14 the copy read -11.1 to +9.7 ps
       where the sign-off read 38.8 ps.
     - serious
     - The check, its script, its broken inputs and its faults are
       retired from every level, and the README says that the sign-off's
       clock check judges port skew. The trace of the derivative reads the
       sign-off's own reports.
     - ``make checks`` and ``make checks-demo`` on both products without
       it, and each level's whole sign-off with one fault fewer.
   * - 65
     - An aim of 20 ps for the derivative's port registers conflicts with
       its power goal through the weight on the clock-gate nets, which
       raised the skew. W8 (the planned root without the weight) read
       5.123 mW and W14 (with it) 5.036 mW, so the weight is worth
       0.087 mW of W14's 0.084 mW under the goal.
     - serious
     - 20 ps is an aim, not a goal. The weight stays, and fixes start with
       what costs no clock power. A new layout replaces W14 only with
       every goal held and power at most 5.10 mW, and a miss keeps W14.
     - The runs-table rows of the attempts with their sign-off power and
       port skew at each corner (run W16).
   * - 66
     - A changed layout strands a rehearsal patch written on W14: the
       repair, scan-link and clock-leaf nets get new names and the
       nearest spares change, and nothing like the speed grade's start
       check would catch a stale patch. Release 1.6's hand-off views and
       integration notes would describe a layout that no longer exists.
     - serious
     - The skew work comes first. The rehearsal's base is the derivative
       as ``make`` builds it at the release commit, and its patch is
       written by a script from that database, which ``make eco`` runs
       again and compares. A changed layout is stated as a new base-layer
       set and a change at the timing interface, with both releases'
       arrival at each corner.
     - ``make eco`` on the rehearsal in the clean rebuild; the arrival
       table of the integration notes.
   * - 67
     - A release could stand on a commit without a release run: release
       1.6's ``--release`` runs were at 60da49c and 6dde0e8, and its fix
       667f029 had none. ``make signoff`` runs the sign-off without
       ``--release``, and "figures compared with the README" set no bar,
       so a clean build whose DEF differed from the handed-off one would
       pass.
     - serious
     - The release commit is the one on which both the ``--release`` runs
       and the whole clean ``make signoff`` pass. A fix of either repeats
       both, and the clean clone's DEF and GDS of every level and ECO must
       equal the release build's.
     - Both runs at the release commit of release 1.7, with the DEF and
       GDS comparison in the record.
   * - 68
     - ``make signoff`` ran the spare check on a metal-only variant only
       beside the locked-bench step, which knows only the saturated-tower
       ECO. Listing a rehearsal there fails the clean rebuild, and leaving
       it out drops the spare check from the release evidence.
     - serious
     - ``check-spares`` runs for every metal-only ECO in the loop, outside
       the released-variant steps.
     - The clean ``make signoff``: ``check-spares`` on each rehearsal and
       variant.
   * - 69
     - The derivative's clock root put a clock gate one trunk level nearer
       the port only for more than 60 registers. The input slot gate has
       31, one group in each lane, spread over 58 by 34 um, and the tree
       builder gave it two levels where every other gate under 60
       registers got one (20 um across at most). Its registers, which the
       sign-off counts as port registers because the gate's enable comes
       from the input handshake, arrived 38.8 ps after the mean at the
       slow corner.
     - minor
     - A gate whose registers spread over more than 30 um on either side
       also takes its clock one trunk level earlier.
     - The derivative's clock check: 17.9, 12.4 and 9.5 ps at the slow,
       typical and fast corners (run W16).
   * - 70
     - The upset model counts a clock gate's enable latch, but the plan
       protected only the stored table words. A latch upset in the gate of
       table entry 17 while the clock is high loads the write bus, which
       holds the last configuration word as a valid codeword, into entry
       17. Every later event then projects column 17 wrongly, with a zero
       syndrome, a zero status and a clean read-back. Gates of two copies
       placed 14 um apart can be struck together and step two copies of the
       phase in a stalled cycle.
     - serious
     - A table word is written only when two independent latches agree: two
       clock gates in series, each with its own latch of the write enable.
       The mask and floor copies load the vote on D outside a write. The
       20 um rule covers the gates of copies and the two gates of a word.
     - The upset bench flips every class A and B latch with results exact;
       the strikes on neighbours from the final layout; the separation
       check on the final DEF, seen to fail once.
   * - 71
     - Class C registers feed the configuration and frame the output. An
       upset in the held configuration word, waiting for event n's result,
       is encoded into a valid codeword and stored silently. A flipped read
       flag turns a write into a read-back that nobody asked for. Three
       neighbouring bits struck in a read step are miscorrected by SECDED in
       about 30 of 32 cases and written back as clean. A flipped
       ``result_readback`` turns a result into a read-back word.
     - serious
     - The held configuration word and ``result_readback`` move to class B.
       The read steps and the decoder lie in the table's bit slices under
       the 20 um rule.
     - Upset bench cases during a held write, a read-back and a stalled
       result; strikes on neighbouring read-step registers from the final
       layout.
   * - 72
     - Editing the shared RTL behind a parameter keeps the function but not
       the cell and net names, and release 1.3's layout patch and every ECO
       level stand on run 8's names. The locked saturated-tower patches may
       also stop applying.
     - serious
     - ``rtl/`` stays as released. The derivative's source is a copy of it
       with the protection patches that ``make`` applies, and modules of
       its own that only its design file names. Its synthesis and placement
       settings sit in its own files and stamps.
     - The lock check, and the released levels' netlists and layouts
       rebuilt equal.
   * - 73
     - The plan's 33.0 mW budget left out about 0.97 mW: the 28 added gates
       of the class B copies on the free clock (0.48 mW), read steps 30 bits
       wide (0.33 mW) and a decode stage (0.16 mW), against 0.25 mW counted
       twice. That puts the level near 33.6 mW before the larger box's
       longer clock trunk.
     - serious
     - An itemised estimate of about 4.1 mW with two savings: the check
       bits are read in the second step alone, and the correction sits
       inside that step (about 0.45 mW together). The budget is 34.0 mW, and
       the record gives the protection's power by item.
     - The power item of the first full pass and of the whole sign-off, with
       the breakdown by item.
   * - 74
     - The sign-off's coverage and mutants count the main testbench alone
       at a release. Without an upset the copies agree and every syndrome is
       zero, so a vote that returns copy 0, a dropped correction of bit 5
       or a lost write-back passes all twelve locked runs, and no
       correction branch is covered.
     - serious
     - Address 75 injects from the interface, keyed so that no locked case
       triggers it: one chosen copy of the class B state flipped, or one or
       two bit errors in the next table write. The level's main testbench
       adds injection runs that read the status at address 74.
     - The ``protection`` run; the sign-off's coverage and mutants items on
       the derivative, and the four protection faults of its configuration.
   * - 75
     - The plan kept the first read step's member index as a single
       register. An upset of it between the two steps pairs the data of
       entry 8 with the check bits of entry 9, and the decoder can write a
       miscorrected word into entry 9 with no trace.
     - serious
     - The member index is kept in three copies with a vote, and the check
       bits are picked by the kept index.
     - The upset bench flips every copy of ``u_read_member`` with the trace
       exact.
   * - 76
     - The result register and the second read step carry read-back words
       as well as results, so a class C upset there changes a read-back
       word, which the plan's class C rule did not allow. The upset bench's
       first full run failed on two such flips.
     - minor
     - The class C rule allows the two words that a register holds,
       read-back words included. The stored configuration never changes, and
       a second read returns it.
     - The upset bench's class C runs, with 2,260 flips.
   * - 77
     - The same-cycle write-back put the 72-way check-bit pick and the
       decoder in front of the enables of the 144 table gates, which sit
       about 1 ns early in the clock tree. The first layout missed the slow
       corner by 0.46 ns there.
     - serious
     - The write-back takes the next cycle, from the raw word kept by the
       second step and decoded again, so an upset of the kept word stops the
       write-back. Its request and index are class B.
     - The second layout's timing; the upset bench flips the kept word and
       the request's copies.
   * - 78
     - In four-state simulation the reset registers and the copy flip
       request keep each other unknown: the flip is cleared by the reset,
       and the reset copies load their own inverse while the flip is
       unknown. The synthesized netlist never left reset.
     - minor
     - The reset registers ignore the flip while ``rst_n`` is low.
     - The four-state check (``make check-xcheck``) on the RTL and the
       netlists.
   * - 79
     - The sign-off runs an extra bench for coverage and mutants only, so
       release 1.3's testbench on the derivative's RTL, which the plan
       requires to pass unchanged, has no verdict of its own. The main bench
       also has room for twelve runs, all taken by the locked ones.
     - minor
     - ``make check-locked-bench`` runs the twelve locked runs on the
       derivative. The main bench keeps eleven of them and runs
       ``protection``, whose script begins with all of ``config``'s.
     - ``make check-locked-bench``, the product's twelve runs on the
       derivative.
   * - 80
     - A configuration word executes only with no result owed, so an
       injection through address 75 lands between events. The main bench
       cannot flip a copy in the middle of an event.
     - minor
     - None in the design. The upset bench flips copies at every cycle of an
       event by hierarchical reference.
     - The upset bench's running-event runs.
   * - 81
     - A change after the freeze proposed that every resettable class B
       group load only a changed value. The gate stays shut only when the
       whole group's next value equals its vote, and in the workload some
       bit of each group changes in nearly every cycle its gate opens: the
       sequencer steps every time, the row flags shift every cycle, and the
       write-back request sets and clears. The saving comes to about
       0.02 mW, less than the compares cost.
     - serious
     - Dropped. Only the column source, which changes three times an event
       while its gate opened with every slot step, loads on a change, as a
       group of its own.
     - Power breakdown of runs U28 and U31, group Slot and column source.
   * - 82
     - The same change, recomputed from run U27's breakdown, left the block
       at about 34.7 to 35.2 mW with the table gate, still over the budget
       of 34.0 mW.
     - serious
     - The lanes' logic, about 0.7 mW over the product's, examined apart;
       the budget stays open until a run meets it.
     - The power item of each run's sign-off.
   * - 83
     - The table gate's case missed a flip of its latch to open while the
       clock is high in a cycle that writes entry e: the entry's latches
       behind it hold that cycle's enable, so entry e takes the word in
       mid-cycle and again at the next edge.
     - minor
     - None in the design: the entry stores the intended word, and a single
       first latch on the root clock had the same case. The specification
       states it.
     - Upset bench: every group gate's latch flipped in running, idle,
       held-configuration-write and read-back runs, in either phase of the
       clock. A flip timed into a write cycle of its own group is not
       planned, so that case rests on the argument.
   * - 84
     - The new gates were named in no rule of the upset classes and in no
       group of the power breakdown, so ``make upset-inventory`` and ``make
       power-breakdown`` would stop, and the class counts of the
       specification would go stale.
     - minor
     - Rule for the group gates (class A), the column source in the slot
       group, the first gates in series behind their group gate; counts
       updated (322 latches).
     - ``make upset-inventory``; ``make power-breakdown`` on the layout of
       record.
   * - 85
     - Gating the input side's state on a change put ``result_stall`` (in at
       4.57 ns) and ``tower_valid`` through a compare into enables whose
       clock pins sit early in the tree: about -0.9 ns at the slow corner,
       and its registers are port registers held to the mean arrival. It
       would save about 0.2 mW.
     - serious
     - Dropped; the input side's state stays on the free clock. Run U28,
       laid out with it, drew 0.14 mW more in that group than U27.
     - Power breakdown of run U28.
   * - 86
     - In run U28 the table gate's enable took the write-back from the
       second decoder, and the gate sits at the root, 2 ns before the kept
       word's clock: -0.021 ns at the slow corner in the sign-off.
     - serious
     - The gate opens on the write-back request, a voted register, whose
       term covers every write-back.
     - Sign-off slack of the layout of record.
   * - 87
     - The single table gate drove the 72 first gates over the lattice
       through a buffer tree of about 1 ns, and the tree builder made every
       other register as late as the table's: latency 2.14 to 2.36 ns in
       run U30 against 1.78 to 1.99 ns in U27. Under the 5% OCV every family
       of paths lost about 0.06 ns (+0.063 ns after repair).
     - serious
     - One gate for each read group, in its block, clocks that group's
       eight first gates. The review of that form expected a buffer behind
       each gate and 0.25 to 0.45 ns more latency; run U32 measured 1.86 to
       2.02 ns.
     - Clock check of runs U32 and later.
   * - 88
     - The 72-way pick of the check bits lay in the block's worst path in
       every layout from U27 to U33: from a row flags or read requests copy
       through the read index, the pick over all nine blocks and the decoder
       into the second read step (+0.130 ns in U27, +0.020 to +0.120 ns
       after placement changes).
     - serious
     - The first read step takes whole 30-bit words, so the second picks one
       of nine and decodes it. 54 more registers (class C, one a slice) cost
       about 0.26 mW, which the review of the change reckoned from U27's
       breakdown. The review also found the stated reason for the member
       index's copies wrong (corrected: with one copy, a word read with a
       single error and a struck index would be written into another
       entry) and the documents stale.
     - Runs U34 and later; the separation check on 30-bit words of step 1.
   * - 89
     - With the pick gone (run U34), the copies of the row flag that picks
       the row index reached step 2's register with a clock 0.3 ns later
       than the register's own (+0.078 ns); moving the flags into the read
       step's region (U35) kept the skew (+0.088 ns).
     - minor
     - Buffers in front of the step's gate take the step register later
       (``flow/ihp/seu_post_cts.tcl``). Behind one buffer with it, the kept
       word's write-back paths fell to +0.140 ns (U36, U37), so the kept
       word has a gate of its own with the tree's clock (reviewed with row
       90).
     - Sign-off slack of the layout of record.
   * - 90
     - The word kept for the write-back was never cleared, and the
       write-back trusted it whenever its request was set. If the kept
       word's gate latch misses the load of a read of entry e, the word
       left from power-up or from an earlier read with a single error is
       corrected and written into e, a valid codeword, and counted as an
       ordinary correction. The frozen RTL had the same case, with the kept
       word behind the step register's gate.
     - serious
     - The kept word has a gate of its own, which also opens in the
       write-back cycle and in reset, and it is cleared there. A missed
       load then finds zero, which decodes clean and writes nothing.
     - Main and locked benches on the changed RTL. The upset bench's latch
       model cannot miss a load (a flip while the latch is open is
       overwritten), so the case itself is not simulated; this is listed
       open.

Findings 9 to 11 come from a second review of the same plan, made the same
way. Findings 12 to 16 come from the review of the
plan for release 1.1 (power and area recovery), and 17 and 18 from the
review of its new clock-gate table against the stall freeze and reset
rules, made before the RTL was changed. That review also found the sizes
table still at 180 gates and the configuration copy named both ungated and
gated, which were corrected in the specification. The design already answered all three; the directed tests named above
were added to show it. Findings 19 to 23 come from the review of the plan
for release 1.2 (spare cells and a metal-only ECO path), and 24 to 29 from
the review of its specification section Spare cells and ECOs against the
stall freeze, scan, clock and power rules, made before the flow changed.
Findings 30 to 34 come from the review of the plan for release 1.3
(saturated towers always hard, as a metal-only ECO on release 1.2), made
before the patches were written. Findings 35 to 37 were found while the
patches were written, and each was fixed before the first ECO database.
Those variants build and sign off up to commit 4ddf2a0, where the checks
that findings 30 to 37 name last ran.
Findings 38 to 42 come from the review of the plan for release 1.4 (the
ASAP7 speed grade at 1.12 GHz), read against the requirements and the
release 1.3 records before the level was set up. Findings 43 to 45 were
found while the level's constraints, checks and synthesis were set up,
and finding 46 from its first layouts. Findings 47 to 51 come from the review
of the plan for release 1.5 (the speed grade as a timing ECO of release
1.3's database), and findings 52 to 54 were found while the ECO stage was
written and first run. Findings 55 to 59 come from the review of the plan
for release 1.6 (the derivative for a wider link receiver), read against
the requirements, the specification's outline derivation, the floorplan
script and the record of the fresh layout's extra power, before the level
was set up. That review also corrected the plan's power goal to release
1.3's 5.12 mW and the stall's extra run to the box's 11.6 um. Finding 60
was found while the level's pins were written into the specification, and
findings 61 and 62 from the level's first layouts, and finding 63 from
the first clean rebuild of release 1.6. Findings 64 to 68 come from the
review of the plan for release 1.7 (the derivative's hand-off), read
against the requirements, the record of the derivative, the project's
checks, the ECO stage and ``make signoff``. Finding 69 came from the trace
of the derivative's port skew. Findings 70 to 74 come from the
review of the plan for release 1.8 (the derivative with upset protection on
IHP), read once for faults before the work began, and 75 to 80 from the
RTL, the benches and the first layout of that derivative. Findings 81 to 85
come from two reviews of the power change made after the derivative's RTL
freeze (the table gate, the column source and two changes that were
dropped), each read against the requirements and the change before its RTL
was kept, 86 and 87 from the change's layouts, whose group gates had a third
review, and 88 to 90 from the setup work on those layouts, whose two RTL changes
had a review each.

The widths, the φ wrap and replay, the configuration ordering, the outlines,
the pin pitches, the port budgets after uncertainty and the scan shift times
were recomputed and found consistent. For release 1.4 the same holds for
the clock (28 x 40 MHz = 1.12 GHz, rounded down to 892.8 ps, and 224 cycles
in 200.0 ns), the power goal (9 x 5.12 mW / 8 = 5.76 mW), the stall budget
(416.4 ps to the gates), the latency of 209.8 ns and the port skew limit of
44.6 ps. For release 1.6 the same holds for the derivative's width
(100.550 um from the formula, rounded down to 100.548 um and widened in
three steps of two sites to 100.872 um), its snapped core of 5,584.5 um²
and starting utilization of 57.97%, its box of 9,009.48 um² inside the
locked 8,999 to 9,020 um², and the split of the tower rows, 9 on the
notch's west edge and 15 on its south edge.

Hazards as sign-off faults
--------------------------

Five of the design's hazards are also planted as faults in the sign-off
configuration of each level (``[[fault]]`` in ``signoff/``). Each is a patch
in ``tests/faults/`` that the sign-off applies to a copy of the project, and
each must fail the testbench there. The runs below failed when each patch
was tried on the RTL alone, with the same result on both kits. The speed
grade and the wider derivative plant the same patches, and the derivative
with upset protection plants them rebased on its own copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Patch
     - Hazard
     - Runs that fail
   * - ``late_stall``
     - The stall registered once more before it freezes the pipeline
       (finding 1).
     - ``random_stalls``, ``random_gaps``, ``workload``, ``stalls``,
       ``stall_patterns``, ``config``, ``reset`` and ``reset_stall``, first
       with ``tower_ready`` high after a stalled cycle or a stalled result
       word withdrawn.
   * - ``ready_without_reset``
     - ``tower_ready`` without its reset term (finding 11).
     - All twelve, at the opening reset.
   * - ``stale_lane_bank``
     - The lanes take the header bank one cycle late, so they keep the
       previous event's weights and threshold at an event boundary.
     - All twelve, with results that differ from the model.
   * - ``next_event_tag``
     - The result takes its tag from the next event's header bank
       (finding 3).
     - Ten runs; ``reset_stall`` and ``framing`` pass.
   * - ``write_in_reset``
     - A configuration word held in the input register is written while the
       block is in reset (finding 4).
     - ``reset``, where an entry written in the first reset cycle changes the
       next result.
