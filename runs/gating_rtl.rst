The narrowed clock gating in the RTL
====================================

Release 1.1 narrows the clock gating to the table of the specification
(section Clocking and scan, 187 gates). The RTL frozen at commit a38516e has
180 gates. We changed the enables of six gates, added seven, and left the
input side, ``tower_ready``'s register, the reset registers, the input
register and the strobe-only gates as they were.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Gate
     - Enable at commit a38516e
     - Enable now
   * - ``u_config_store.u_group_gate``
     - row valid in stage 4, and not stalled, or a read
     - first row of a column in stage 4, and not stalled, or a read
   * - ``u_config_store.u_entry_gate``
     - row valid at the partial sums or in read step 1, and not stalled
     - first row of a column at the partial sums or read step 1, and not
       stalled
   * - ``u_config_store.u_control_gate``
     - not stalled, or reset
     - read in step 0, 1 or 2, and not stalled, or reset
   * - ``u_stream_input.u_control_gate``
     - not stalled, or reset
     - word owed or offered, or read-back due, and not stalled, or reset
   * - ``u_result_output.u_valid_gate``
     - not stalled, or reset
     - word loaded or offered, and not stalled, or reset
   * - ``u_stream_input.u_slot_gate`` (new)
     - slot and column source on the sequencer's gate
     - sequencer step out of phase 2, or reset
   * - ``u_column_history.u_field_gate`` (new)
     - column fields on the row control's gate
     - column load
   * - ``u_column_reduce.g_copy[1]`` to ``[5].u_field_gate`` (new)
     - column fields on the common gate
     - first row of a column in the copy in front, and not stalled

The row control copies of the column sums became a packed array
(``row_control``), one copy in ``g_copy[1]`` to ``g_copy[5]``, because each
now has registers on two gates. The column fields (first, last, index) have
no reset. Every other register keeps its name, and reset is ORed in after
the stall in every enable that has it.

Tests
-----

All twelve testbench runs pass under the simulator with the gate wrapper of
each kit and under Verilator (``signoff run signoff/met_asap7.toml --only
design,bench``): latency 235 cycles, 224 cycles an event at least and at
most. Coverage and mutants (``--only coverage,mutants``) pass on both
levels:

=========  ================  ================  ===============  ===========
Level      Lines, branches   Caught, all       Caught, control  Survivors
=========  ================  ================  ===============  ===========
met_asap7  344/344, 103/103  28 of 30 (93.3%)  19 of 20 (95%)   10, 30, 102
met_ihp    344/344, 103/103  28 of 30 (93.3%)  19 of 20 (95%)   10, 29, 102
=========  ================  ================  ===============  ===========

The survivors are the three of run record Mutants that survive the bench,
now at ``rtl/column_history.sv:142`` and ``rtl/stream_input.sv:262``. The
draw on ASAP7 now takes the ``header1_token`` mutant as number 30. ``make
mutant-proofs`` targets the moved lines and passes (7 min 16 s with three
jobs), so no test can catch them in functional operation. Its four controls
fail as before.

Each sign-off fault of ``tests/faults/`` still applies and fails the same
runs as at commit a38516e, under the simulator and under Verilator. The
context of ``ready_without_reset.patch`` moved by two lines with the new
slot gate's clock, and its hazard is unchanged. The four-state check passes
on the RTL and the synthesized netlist of both levels, and the random-start
check passes its nine runs on both levels. The final netlist was not built.

The proof
---------

``make gating-proof`` (``tests/formal/gating_equivalence.py``) proves the
RTL equal to the RTL of commit a38516e at every output, by model checking
with sby and abc pdr. It takes the frozen files from the repository's
history, elaborates both copies and turns every register behind a clock
gate into a register with that gate's enable, as the mutant proofs do.

One netlist holds the frozen RTL. Registers are paired by name, and every
register is shared between the copies except the 76 bits that may hold other
values while nothing reads them: the column fields of the row control, the
column flags that follow them, and the addresses of the read requests. These
get a copy of the new RTL's own. For each shared register whose logic
differs between the copies (482 bits of 29 registers), one assertion
compares the next state that each copy gives it, and one assertion compares
each output. By induction over the cycles the shared registers then hold
the same values in both copies, and so do the outputs.

The new table read steps load once a column, so the proof needs the fact
that the table holds still while a column is read. That rests on the words
owed, which keep configuration words out while an event is in flight. The
model checker had not closed it by itself after 40 minutes, so we state it
as lemmas about the frozen RTL (``tests/formal/gating_lemmas.sv``):

- The words owed are one for the event in the sequencer once it has used
  column 0, one for the last event until its result is taken, and one for a
  read until its word is taken.
- The last row of an event has passed at least as many stages as the
  sequencer has made steps since, and everything behind it belongs to the
  next event.
- A configuration word runs only with the sequencer waiting for H0 and no
  row in flight.
- The three rows of a slot follow each other through the row control
  copies with the same column fields, and both table read steps hold what
  they would read again.

A first job proves these, with the stream lemmas of the mutant proofs, on
the frozen RTL alone. The comparison then assumes them, which is sound
because the frozen part of its netlist is exactly that RTL.

Assumptions:

- ``scan_en`` is low in every cycle. Every other input is free in every
  cycle, ``rst_n`` and ``result_stall`` included.
- Every register starts at zero and ``rst_n`` is low in the first cycle, so
  both copies start with a reset. Later resets of any length are covered.
- A clock gate passes an edge exactly when its enable or test enable was
  high in the cycle before, and the two kits differ only in the wrapper.

No property covers a sum of 64 bits (the widest is the 36-bit product of
the projection), so abc pdr is used alone. From the last run of ``make
gating-proof``::

    lemmas: PASS in 550 s
    comparison: 180 and 187 clock gates, 6770 register bits paired, 76 with a copy of their own, 482 shared bits of 29 registers compared, 456 cells of the new RTL
    comparison: PASS in 271 s
    GATING PROOF PASS: the lemmas and the comparison ended PASS

Both are unbounded: the model checker closed the last property at frame 148
(lemmas) and 39 (comparison). The whole target, controls included, took
18 min 19 s. Three bad inputs must fail, and do. The step of a
counterexample can differ from run to run.

==========================  ==========================================  ======================================
Control                     Change                                      Counterexample
==========================  ==========================================  ======================================
``valid_without_reset``     reset dropped from the result valid gate    step 7, a read-back word keeps
                                                                        ``valid_q`` through a reset under a
                                                                        held stall
``field_on_second_row``     stage 4 loads its column fields on the      step 30, stage 4's table read
                            second row
``config_with_word_owed``   frozen RTL runs a configuration word with   step 247, at a lemma
                            one word owed
==========================  ==========================================  ======================================

The comparison of a bad input stops at the first shared register whose two
next states differ, which can be a cycle before an output would differ
(``valid_q`` drives ``result_valid``).

Layout
------

Layout run 7 is the first on this RTL (run record Release 1.1). Against run
6, which had the same scan and clock settings on the frozen RTL, the
registers draw less on both kits, because the narrowed groups are clocked
far less often. Figures are the sign-off's workload power at the typical
corner, in mW:

===============================  ============  ============  ============  ============
Figure                           ASAP7, run 6  ASAP7, run 7  IHP, run 6    IHP, run 7
===============================  ============  ============  ============  ============
power_mw                         5.494         5.061         31.129        28.893
registers                        2.774         2.539         19.064        17.641
clock network                    1.427         1.378         6.653         6.281
other logic                      1.293         1.144         5.412         4.971
===============================  ============  ============  ============  ============

IHP's run 7 also has the skew bound of 250 ps and the ECO's larger aim, so
its figures hold more than the gating. On the final netlists of run 7 the
four-state check, the random-start check and the scan shift check pass on
both levels (``make checks``).

What stays open
---------------

- Scan mode is outside the proof, as in the mutant proofs.
