Release 1.0
===========

The release sign-off ran on layout run 5 at commit 51b314c, one level after
the other with ``-j 12``::

    $ signoff run signoff/met_asap7.toml --release -j 12
    PASS  mutants      2 of 2 items passed, 264 s
    PASS  drc          3 of 3 items passed, 269 s
            note: the deck ran on 36 of the die's 81 windows; --seed draws others
            note: 30934 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       13 of 13 items passed, 111 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

    $ signoff run signoff/met_ihp.toml --release -j 12
    PASS  mutants      2 of 2 items passed, 107 s
    PASS  drc          3 of 3 items passed, 243 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       13 of 13 items passed, 76 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels

Each count includes the lock check (2 items), which passes here because the
locked files stand beside the checkout. Run from a clone with no locked
files beside it, the lock check is not applicable, and the same layouts give
``SIGNOFF PASS met_asap7: 28 passed`` and ``SIGNOFF PASS met_ihp: 29
passed``, with ``lock`` added to the not applicable ones. The clean rebuild
below had the locked files beside it, so it counts 29 and 30.

They took 385 s and 323 s. Every figure equals that of the whole sign-off of
layout run 5 (setup +44.1 ps and +0.224 ns, hold +7.6 ps and +0.040 ns, 235
cycles of latency, 224 cycles an event). The release bars differ from the
whole run in that no item may be open and the IHP deck's extra rules are
left out, which the whole run of layout run 5 had passed.

Clean rebuild
-------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` ran in a clean clone of the
release commit de2414b, whose ``build/`` was a new, empty folder. It laid
out both levels to GDS through the ECO stage, wrote the hand-off sets and
pictures, ran the whole sign-off and the own checks of each level and then
the mutant proofs, and took 2,013 s (33.6 minutes)::

    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    CHECKS PASS: check-scan check-xcheck check-random-start check-slvt check-skew check-views check-lef
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels
    CHECKS PASS: check-scan check-xcheck check-random-start check-tm2 check-skew check-views check-lef
    MUTANT PROOF PASS: bank_load_advance, bank_load_first, header1_token ended PASS
    CONTROL PASS: bank_load_last, bank_load_phase, header1_token_low, column_stalled_low ended FAIL
    make signoff: every level and check passed

Every file of both hand-off sets came out with the same size as in the
build that the release sign-off read, the routed pictures came out
byte-identical, and the clone's checkout stayed clean.

The release sign-off was then run again in that clone, on the release
commit itself and its fresh build, one level after the other with ``-j 12``.
It took 413 s and 357 s and gave the same figures::

    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels
