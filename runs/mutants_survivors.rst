Mutants that survive the bench
==============================

The sign-off mutant check leaves three mutants that no bench run catches,
two on both levels and one more on IHP, where a mutant set aside for scan
mode is redrawn. The sign-off command's own proof did not decide them within
its time, so it lists them as survivors. We read each against the RTL and
the interface and found no input sequence in functional operation that
shows it at an output, so we proved instead that none of them can change an
output. The design, the bench and the draw are unchanged.

=====  =================================  ============================================  ==========
Draw   Place                              Change                                        Levels
=====  =================================  ============================================  ==========
10     ``rtl/column_history.sv:136``      ``advance`` stuck at 1 in the bank load       both
102    ``rtl/column_history.sv:136``      ``control_next.first`` stuck at 1 in the      both
                                          bank load
29     ``rtl/stream_input.sv:260``        next value of ``header1_token`` stuck at 1    IHP
=====  =================================  ============================================  ==========

Why no test catches them
------------------------

``bank_load`` copies the next header bank into the active bank of every
lane. With ``advance`` stuck at 1 the copy also happens while the sequencer
waits in phase 0 of slot 2, for column 2 or under a stall. With ``first``
stuck at 1 it happens in phase 0 of every slot. The next bank only changes
when an H0 or H1 leaves the input register, and H0 of the next event is
taken in phase 2 of slot 73 at the earliest, so every extra copy up to slot
73 writes the values that are already there. The copies in slots 0 and 1 of
the next event bring its header in two slots early, but no row reaches the
lanes' first stage then. The lanes take in the last row of the old event in
the first unstalled cycle after slot 73, before the two header steps, and
the first row of the new one follows the regular copy in slot 2.

With the H1 token stuck at 1 the sequencer no longer waits for H1 in its
second header step. It goes on to phase 0 of slot 0 and waits there for
column 0 instead. The framer still takes H1 before column 0, one cycle after
H1 at the earliest, and a column taken in a stalled cycle is held back for
one unstalled cycle, so column 0 is never present before the original
sequencer has left the header step too. In the meantime both hold slot 0,
phase 0 and the same column selects, and both want a word, so
``tower_ready`` and everything after it are the same. The ``random_gaps``
run puts idle cycles before words, H1 included, and passes on the mutant.

The proof
---------

``tests/formal/mutant_equivalence.py`` (``make mutant-proofs``) writes each
mutated file into ``build/formal/`` from ``rtl/`` and compares the mutated
RTL with the original by model checking (sby with abc pdr). It elaborates
both copies, turns every register behind a clock gate into a register with
that gate's enable, and builds one netlist that holds the original and the
mutant's copy of the registers that may differ, with the logic in front of
them. The registers that the change reaches are found by comparing the logic
of both copies, so a wrong line or a wrong change fails before any proof.

- For draws 10 and 102 the 496 active-bank bits may differ. The script
  checks that the change reaches nothing else, that these bits are read only
  by the lanes' stage-1 registers, whose enables do not depend on them, and
  that no output reads them through logic. It compares the 8 stage-1
  enables, and each active-bank bit in every cycle in which a stage-1
  register that reads it is enabled (504 bits).
- For draw 29 the registers that may differ are found from
  ``header1_token`` as all that it reaches before the stream input's outputs
  to the rest of the block (41 bits, all in ``u_stream_input``). Those 39
  output bits are compared: ``tower_ready``, ``advance``, ``slot``,
  ``phase``, the column selects, the header loads and the configuration
  write and read.

By induction over the cycles, every other register and every output is then
the same in both copies. The model checker would not find the relation
between the framer's column count and the sequencer's slot by itself, and
had not converged after 15 minutes on draw 29 without it. Two lemmas about
the original's stream input therefore go into every job
(``tests/formal/stream_lemmas.sv``): while the framer is inside an event,
the columns taken are those the sequencer has used plus the one waiting, and
between events in the slots all 72 have been taken. They are proved with the
comparison, never assumed.

Assumptions:

- ``scan_en`` is low in every cycle, as the interface requires in functional
  operation.
- Every register starts at zero, as in the sign-off command's own proof.
  Every other input is free in every cycle, ``rst_n`` and ``result_stall``
  included, so resets of any length at any time are covered.
- A clock gate passes an edge exactly when its enable or test enable was
  high in the cycle before. The two levels differ only in the gate wrapper,
  so one proof covers both.
- Undefined constants of the elaborated RTL are taken as zero in both copies.

The proof is unbounded: the model checker found an inductive invariant, at
frame 67 (draw 10), 92 (draw 102) and 90 (draw 29), so the result holds for
every depth and not only over one event. Four changes beside the survivors,
which do reach an output, must fail the same proof at the comparison, and
they do:

=======================  ==========================================  =====================
Control                  Change                                      Counterexample
=======================  ==========================================  =====================
``bank_load_last``       bank load on ``last`` instead of ``first``  cycle 15
``bank_load_phase``      bank load in phase 1                        cycle 14
``header1_token_low``    H1 token stuck at 0                         cycle 6
``column_stalled_low``   ``column_stalled`` stuck at 0               cycle 7
=======================  ==========================================  =====================

A lemma changed to a false bound also failed, at that lemma. From the last
run of ``make mutant-proofs`` (5 min 42 s with three jobs)::

    bank_load_first: rtl/column_history.sv:136, 180 clock gates, 496 register bits changed, 496 may differ, 504 bits compared (reads), 1098 cells of the mutant
    header1_token: rtl/stream_input.sv:260, 180 clock gates, 1 register bits changed, 41 may differ, 39 bits compared (cut), 161 cells of the mutant
    header1_token: PASS in 7 s
    bank_load_advance: PASS in 112 s
    bank_load_first: PASS in 323 s
    MUTANT PROOF PASS: bank_load_advance, bank_load_first, header1_token ended PASS
    CONTROL PASS: bank_load_last, bank_load_phase, header1_token_low, column_stalled_low ended FAIL

Figures
-------

``signoff run signoff/LEVEL.toml --only mutants -j 4``, before and after:

=========  ======================  ===============  =========  ===============
Level      Caught, all             Caught, control  Survivors  Proved here
=========  ======================  ===============  =========  ===============
met_asap7  29 of 30 (96.7%)        19 of 20 (95%)   10, 102    both
met_ihp    28 of 30 (93.3%), one   19 of 20 (95%)   10, 29,    all three
           set aside for scan                       102
=========  ======================  ===============  =========  ===============

The figures are the same before and after, because the design, the bench and
the draw did not change. The bars are 26 of 30 and 14 of 20.

What stays open
---------------

- The sign-off command still counts the three as survivors, since it knows
  only its own proof. No test can catch them in functional operation.
- Scan mode is not covered: with ``scan_en`` high every clock gate opens and
  the sequencer steps without the stream. The scan shift simulation covers
  that mode.
- The proof is of the RTL. The netlists are compared with the RTL by the
  equivalence check.
- ``make mutant-proofs`` runs outside CI.
