Release 1.1: layout run 7 and its sign-off
==========================================

Release 1.1 recovers power and area on both products without giving up a
target or margin of the specification. Layout run 7 carries the three fixes
of this release together:

- the RTL with the narrowed clock gating (run record The narrowed clock
  gating in the RTL), proved equal to the RTL of commit a38516e;
- on ASAP7, the scan chains ordered by clock-gate group (run record Scan
  chains ordered by clock-gate group), with each chain's length kept by its
  index;
- on IHP, the clock network of run 6 (run record Layout run 6: the IHP
  clock network) with a skew bound of 250 ps, and an ECO that aims 0.6 ns
  past zero in setup.

The breakdown of release 1.0 that chose these fixes is in run record Power
and hold buffers of release 1.0.

Whole sign-off
--------------

``make final place handoff images`` built run 7 on both levels from the
synthesis of the new RTL, and the whole sign-off ran on it with the record
renewed (``signoff run signoff/LEVEL.toml -j 12 --record``)::

    SIGNOFF PASS met_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS met_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, record

The record check is not applicable in a run that writes the record, so
each count is one lower than in a run that compares with it. Every one of
the 13 faults of each level was caught, every goal of release 1.1 was met,
and ``make checks`` passed on both levels.

==========================================  ============  ============  ============  ============
Figure (sign-off unless noted)              ASAP7, 1.0    ASAP7, 1.1    IHP, 1.0      IHP, 1.1
==========================================  ============  ============  ============  ============
power_mw, workload, typical corner          5.678         5.061         33.761        28.893
clock network                               1.603         1.378         9.248         6.281
registers                                   2.765         2.539         19.151        17.641
other logic                                 1.310         1.144         5.362         4.971
synthesized cells                           18,282        18,198        24,722        24,852
placed cells                                22,132        20,531        29,433        29,651
cell area, um2                              4,094         3,963         651,986       643,081
hold buffers (make power-breakdown)         2,556         1,045         105           238
... on scan links                           1,480         66            0             0
clock buffers (make power-breakdown)        322           352           1,314         1,339
clock wire, routed centre lines             11.45 mm      11.62 mm      181.8 mm      121.7 mm
setup at slow, func                         +44.1 ps      +66.5 ps      +0.224 ns     +0.331 ns
hold at fast, func and shift                +7.6 ps       +10.2 ps      +0.040 ns     +0.058 ns
setup at slow, shift                        +4.24 ns      +4.25 ns      +7.44 ns      +7.55 ns
clock skew                                  19 ps         22 ps         176 ps        177 ps
mean clock arrival at slow                  237 ps        227 ps        1.319 ns      1.499 ns
port registers from the mean arrival        8.0 ps        10.7 ps       98 ps         59 ps
clock slew at the registers, typical        42 ps         37 ps         75 ps         103 ps
static IR drop, worst rail                  0.31%         0.31%         0.09%         0.09%
mutants caught, all and control             29/30, 19/20  28/30, 19/20  28/30, 19/20  28/30, 19/20
==========================================  ============  ============  ============  ============

The goals of release 1.1 (``[[goal]]`` in each level's configuration) and
their figures in run 7:

==============================  ====================  ============  ============
Goal                            Bound                 met_asap7     met_ihp
==============================  ====================  ============  ============
power_mw                        5.39; 30.38           5.061         28.893
placed_cells (ASAP7)            21,022                20,531
hold buffers on scan links      370 (ASAP7)           66
setup at slow, func             +30 ps; +0.150 ns     +66.5 ps      +0.331 ns
hold at fast, func and shift    +7.55 ps; +0.0403 ns  +10.2 ps      +0.058 ns
==============================  ====================  ============  ============

ASAP7 lost 10.9% of its power and 7.2% of its placed cells. The hold
buffers on scan links fell from 1,480 to 66, and the functional ones from
306 to 180. The registers draw 0.23 mW less, because the table read's
first step and the other narrowed groups are clocked far less often, and
the clock network 0.23 mW less, with fewer buffers on busy branches and the
seven new gates shutting the trees behind them.

IHP lost 14.4% of its power. The clock network draws 2.97 mW less: each
gate's registers lie together, the trees behind the gates have a 4x root
and 2x leaves, and their wire fell from 181.8 to 121.7 mm. The registers
draw 1.51 mW less with the narrowed gating. The hold buffers rose from 105
to 238, all on input ports, and setup gained 0.107 ns from the ECO's
larger aim.

The first whole run of layout run 7 had the tree of run 6's settings, with
its skew bound of 300 ps. There the builder skewed the tree on purpose and
made 1,757 clock buffers, and IHP drew 30.334 mW with 7.67 mW in the clock
network, 0.05 mW inside its goal::

    SIGNOFF PASS met_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
    figures: ... power_mw=30.334 period_ns=5 setup_slack_ns=0.2822 hold_slack_ns=0.051555 ...

A layout with a bound of 250 ps, under which the builder keeps the tree
balanced, read 28.893 mW with 1,339 buffers, so the bound went back to
250 ps, and the figures above are of that layout. A layout of the same RTL
before the chain lengths were kept by index, with slightly different scan
wiring, had read 28.84 mW with the skewed tree, so whether the deliberate
skew pays depends on the placement.

The IHP ECO aims 0.6 ns past zero in setup. In the first layout on the
narrowed RTL the table read's second step, a weak cell on a long net, read
+0.39 ns in the router's extraction and +0.057 ns at sign-off, under the
goal of +0.150 ns. An aim of 0.45 ns gave +0.167 ns at sign-off and 0.6 ns
gave +0.238 ns, each for 0.03 mW.

Own checks
----------

``make checks`` passed on both levels of run 7::

    CHECKS PASS: check-scan check-xcheck check-random-start check-slvt check-skew check-views check-lef check-hold-buffers
    CHECKS PASS: check-scan check-xcheck check-random-start check-tm2 check-skew check-views check-lef check-reset-stall

On ASAP7 ``check-reset-stall`` ran on its own after the others, as it joined
the list after that run (``RESET STALL PASS: 4 runs``). The hold-buffer
check read ``HOLD BUFFERS PASS: 66 on scan links, at most 370``. The views
are within 0.54 ps of the layout's timing on ASAP7 and 9.4 ps on IHP. Both
scan chain tables are byte-identical to release 1.0's.

Release runs
------------

The release sign-off ran at commit bcfc2d2, one level after the other with
``-j 12``::

    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels

Each caught 13 of 13 faults, met every goal and passed the record check
with 17 of 17 items. The ASAP7 deck ran on 36 of 81 windows, with 31,270
markers in the 14 rule classes that stock blocks break left unjudged. The
IHP run left out the deck's extra rules, as a release of over 10,000 cells
does, and density was not checked.

Clean rebuild
-------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` ran in a clean clone of the
release commit e05ed0f, with the locked files beside it and an empty
``build/``, and took 3,300 s (55.0 minutes)::

    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    CHECKS PASS: check-scan check-xcheck check-random-start check-slvt check-skew check-views check-lef check-hold-buffers check-reset-stall
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels
    CHECKS PASS: check-scan check-xcheck check-random-start check-tm2 check-skew check-views check-lef check-reset-stall
    MUTANT PROOF PASS: bank_load_advance, bank_load_first, header1_token ended PASS
    CONTROL PASS: bank_load_last, bank_load_phase, header1_token_low, column_stalled_low ended FAIL
    GATING PROOF PASS: the lemmas and the comparison ended PASS
    GATING CONTROL PASS: valid_without_reset, field_on_second_row, config_with_word_owed ended FAIL
    make signoff: every level and check passed

The figures equal those of the whole run above (power 5.0608 and 28.893
mW, setup +66.5 ps and +0.331 ns, hold +10.2 ps and +0.058 ns). Every
hand-off file of both levels came out with the same size as in the build
that the release sign-off read; the GDS and SPEF differ only in their date
lines. The gating proof took 397 s for the lemmas and 399 s for the
comparison there.

