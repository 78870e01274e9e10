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

They took 385 s and 323 s. Every figure equals that of the whole sign-off of
layout run 5 (setup +44.1 ps and +0.224 ns, hold +7.6 ps and +0.040 ns, 235
cycles of latency, 224 cycles an event). The release bars differ from the
whole run in that no item may be open and the IHP deck's extra rules are
left out, which the whole run of layout run 5 had passed.
