Derivative with upset protection
================================

This record covers the first job on ``met_ihp_seu``, the IHP derivative with
its configuration under SECDED and its control and framing state in three
copies (specification, section Derivative with upset protection on IHP): the
trial synthesis, the outline, the layouts U1 to U26 and the first whole
sign-off. The runs table lists every layout run with its figures.

Trial synthesis
---------------

The first netlist, of the RTL with the write-back in the same cycle as the
read, had 30,758 cells, 7,700 registers, 307 clock gates and 607,288 um².
Every voted bit had three copies in the netlist and every table entry its two
gates. Synthesis's own estimate already missed the clock by 0.04 ns, on the
path from the read requests through the check-bit pick and the decoder to
the enables of the table gates. The outline of the first passes, a box side
of 1,211.52 um, came from that netlist.

First layout
------------

U1 to U15 were placement trials of the table's lattice of bit slices and of
the step that moves copies apart, on that netlist and a design file of their
own. What each of them changed was not written down, and only the figures in
the table were kept. Trial 2 had no timing run and 11 pairs under 20 um,
and trial 11 left no log, so neither is listed. U3's setup of -5.0 ns comes
from a timing log written after it, which does not say why it reads the
whole period. U16 took the last placement to GDS with no router violation,
and U18 and U19 repeated it with the same figures. It missed setup at the
slow corner by 0.459 ns in the flow's report and 0.600 ns by the ECO's
timer on the sign-off's extraction::

    u_config_store.u_read_requests.g_replica[1].bits[9] (read1_address)
      -> check-bit pick over 72 entries -> decoder -> single_error
      -> g_entry[*].write_enable -> u_first_gate/GATE     slack -0.600 ns

About 40 logic levels lay between the read requests and the gates, and the
clock-gate check lost about 1 ns more, because the table's gates sit 1,008
ps earlier in the clock tree than the registers behind them. Moving the
gates in the tree could not help, since the same decoder fed the status
counter at -0.020 ns. The RTL was changed instead (design review row 77):
the second step keeps the raw word with its index, and the write-back takes
the next cycle, decoded again from the kept word.

Second layout
-------------

U20 was the first layout of the changed RTL, with the kept word in the block
of group 6 of the lattice: -0.365 ns. U21 moved the comparators behind each
input slice's cut flags from the inner corner into their slice's lane band
(1,033 cells) and the mask and floor copies to the inner corner, which took
the tower port to the cut from -0.157 to +0.039 ns and the whole layout to
-0.064 ns. U22 to U24 tried buffers in front of the status gate's clock and
kept its registers together: -0.028 ns at U24, with three endpoints under
zero and 187 under the goal of +0.15 ns. The sign-off's timing check on
U24::

    FAIL slack ... -0.027507 ns ... u_row_flags.g_replica[0].bits[4]
         -> u_config_store.u_status_gate/GATE; 3 of 15812 endpoints miss
    PASS clocks 10 of 10 (port skew 0.145 ns)

The paths still ran through the first decoder, from the row flags' vote
through the group and check-bit picks to the status gate and the write-back
request. The RTL was changed once more: every table read requests the
write-back, and the second decoder alone decides it and sets the status
flags, so the first decoder drives only the step's data. That is the frozen
RTL of commit 978ce05.

Layouts of the third RTL
------------------------

The third RTL's netlist had 31,250 cells, 7,754 registers and 612,792 um²,
which gives the box side of 1,216.32 um (specification, section Outline). U25
is its layout with 55 spare clusters. Its ECO stage reached +0.160 ns at the
slow corner and +0.076 ns of hold at the fast one by its own timer on the
sign-off's extraction. U26 is the same with the 53 clusters that are the
fewest to reach 2% of U25's 797,427 um² of placed cells. Its figures were
U25's within 4 ps, but it left the scan output buffer 150.13 um from the
nearest cluster against the specification's 150 um, so the level keeps 55
clusters.

First whole sign-off
--------------------

The whole sign-off of U25 ran every check. All passed but two: the goals,
on power alone, and the record, since ``runs/signoff.csv`` had no row for the
level yet::

    FAIL  goals        6 of 7 items passed
            fail power_mw: 37.798 (at most 34)
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL met_ihp_seu (not signed off): 28 passed; failed: goals, record
    figures: ... power_mw=37.798 setup_slack_ns=0.16114 hold_slack_ns=0.071559 ...

Setup was +0.161 ns at the slow corner against the goal of +0.15 ns, hold
+0.072 ns at the fast corner, and lvs, drc with the deck's extra rules,
antenna, grid, IR, gatesim, equivalence, the rtl check, coverage (100% of
lines and branches by the main bench alone), mutants and the 12 faults all
passed.

Power of the first whole sign-off
---------------------------------

U25 draws 37.798 mW on the workload run at the typical corner, against the
derivative's budget of 34.0 mW and the product's 29.301 mW (release 1.3's
ECO on run 8). We broke it down with the sign-off's own data::

    make power-breakdown LEVEL=met_ihp_seu POWER_SIGNOFF=$U25/signoff POWER_LAYOUT=$U25/final

``runs/power_breakdown.py`` now takes each table entry's second gate as a
gate in series with the entry's first gate, puts the gates of every copy into
the product's group of the same function, and adds a table by protection
item for this level. Registers and gates are sorted by name, and logic by
the registers that it reads and feeds. Every table adds back to the
sign-off's figures within a millionth, and the script's text reports on
``met_ihp``, ``met_ihp_saturated_hard`` and ``met_asap7`` are unchanged.

=========================================  ======  =======  ===================
Item                                       U25 mW  Plan mW  Note
=========================================  ======  =======  ===================
Class B copies 1 and 2, 340 registers      1.687   2.2      110 + 60 planned
Gates of copies 1 and 2, 36 with buffers   0.489   0.48
Votes, reloads and copy gate enables       0.270   0.3      with checkers
Cut flag copies 1 and 2, 48 registers      0.184   none
Cut comparators of copies 1 and 2          0.095   none
Vote of the cut flags                      0.049   none
Table check bits, 432 registers            0.538   0        gates shut
Table data bits, 1,728 registers           1.636   0.09     the product's table
Write-back decoder and write bus           0.432   none
Word kept for the write-back               0.109   0.33     read steps 30 bits
Check-bit pick and read decoder            0.033   0.16     decode stage
Second table gates with buffers            0.001   none
Mask and floor copies with gates           0.013   0
Status, injection, encoder, write enables  0.060   in 0.3
Clock root tree (product 1.709)            2.449   none
=========================================  ======  =======  ===================

By kind, U25 has 7.996 mW of clock against the product's 6.611, 22.026 mW of
registers against 17.676, 7.736 mW of logic against 4.988 and 0.040 mW of
hold buffers against 0.025.

The table's registers open their gates in one cycle of ten thousand, yet
they draw 2.17 mW against 0.09 mW in the product. The write bus carried the
corrected kept word whenever no configuration word was written, and the
kept word changes on every table read. A table register's D pin toggled 0.195
times a cycle, against 0.006 in the product, and each of the 2,160 registers
then draws about 1 uW instead of 0.05 uW. The bus's multiplexer and its
30-bit buffer tree over the lattice add 0.43 mW, so about 2.5 mW in all.
The RTL now puts the kept word on the bus only in a write-back cycle
(commit 2902481, run U27).

The root tree grew by 0.74 mW. It drives 238 gates and 64 ungated registers
where the product's drives 187 and 20, at 8.1 uW a sink against 8.3 uW. The
larger box doubled the trunk (4,985 um against 2,355 um) but hardly changed
the cost of a sink, so the growth comes from the added sinks. The class B
copies cost what the plan expected, and their groups whose gates open in 83
to 91% of cycles (row control, sequencer) behave almost like the free clock.

The lane stages draw 0.70 mW more than the product's, with the same 984
registers and the same register toggles. Their synthesized logic draws
1.70 mW against 1.04 mW and is mapped differently (more o21ai and a22oi,
fewer nand2). We have not found why. Two more savings are open: the lanes'
mapping (about 0.7 mW, if it is the cause), and one common gate in front of
the 72 first table gates, which would take 71 sinks off the root tree (about
0.5 mW, an RTL change). Shift mode, glitch power and the other corners were
not looked at, and the split of shared logic follows connectivity, so the
read decoder's row is low and the write-back decoder's row high.

Frozen RTL, run U27
-------------------

The frozen RTL (commit 2902481) puts the kept word on the write bus only in
a write-back cycle, and its netlist (31,171 cells, 612,878 um²) gives the same
box side of 1,216.32 um. U27 is its layout with 55 spare clusters. Its whole
sign-off, with ``--record``, passed every check but the goals::

    FAIL  goals        5 of 7 items passed
            fail setup_slack_func_slow_1p08V_125C_ns: 0.1297 (at least 0.15)
            fail power_mw: 35.739 (at most 34)
    SIGNOFF FAIL met_ihp_seu (not signed off): 28 passed; failed: goals
    figures: ... power_mw=35.739 setup_slack_ns=0.1297 hold_slack_ns=0.076575 ...

==========================================  ==========  ==========
Figure                                      U25         U27
==========================================  ==========  ==========
Setup, slow corner, func (goal +0.15 ns)    +0.161 ns   +0.130 ns
Hold, fast corner (goal +0.0403 ns)         +0.072 ns   +0.077 ns
Workload power (budget 34.0 mW)             37.798 mW   35.739 mW
Cell area without fill and taps             813,992     817,979
Global route overflow, tracks               46          38
Router violations                           0           0
==========================================  ==========  ==========

The bus change took 2.06 mW off, close to the 2.5 mW that the breakdown
gave, and the setup moved by 31 ps with the new placement. The sign-off's
worst path of U27 is the table's second read step, about 40 cells from a
copy of the read requests through the group pick, the 72-way check-bit pick
and the decoder into ``entry``::

    Startpoint: u_config_store.u_read_requests.g_replica[0].bits[13]
    Endpoint:   u_config_store.entry[17]
    data arrival 6.3657 ns, required 6.4954 ns, slack +0.1297 ns

The flow's own report, about 0.06 ns more optimistic, put the tower port to
the input slices' cut flags first. A decode stage of its own (one cycle of
latency, within 240) or the check bits taken into the first step would
shorten the path, each at some power. Both goals stand open in
``signoff/pending`` for the second job, which locks the die area and closes
the level. We did not try a further RTL change for power in this job.

The project's own checks on U27 (``make check-NAME LEVEL=met_ihp_seu``):
scan shift through 16 chains of 7,754 registers, the four-state run on the
RTL and both netlists, the reset runs from three random starts, TopMetal2
empty, the resets under a held stall, the spares (55 clusters, every logic
cell within 147.81 um of one), release 1.3's bench (12 of 12), the
separation (20.51 um at the closest pair of copies, 20.88 um between two bits
of a table word), the upset sample on the final netlist (394 class A and B
upsets, none failed) and 300 strikes of 10 um on the final DEF (991 flips,
none failed) all passed. The hand-off views are in section Hand-off views
of U27.

U27's clock check put the port registers within 0.165, 0.094 and 0.070 ns
of the mean arrival at the slow, typical and fast corners (bar 0.3 ns), with
the clock slew at most 124 ps, and its static IR drop is 0.086% on VDD and
0.075% on VSS. The three path classes that the plan watches, by
``runs/seu_path_classes.tcl`` at the slow corner:

===============================  ======================  ======================
Class                            Placed (ideal clocks)   Final (extracted)
===============================  ======================  ======================
Floor copies to the input cut    +0.867 ns, 597 um       +0.534 ns, 556 um
Stall to the clock-gate enables  +0.714 ns, 1,480 um     +0.281 ns, 1,620 um
Header banks to the lanes        +1.981 ns, 332 um       +1.810 ns, 326 um
===============================  ======================  ======================

``make power-breakdown`` on U27 gives 35.739 mW, of which 8.245 mW is
clock. The table's data and check bits now draw 0.135 and 0.038 mW, against
1.636 and 0.538 mW in U25, and the write bus 0.079 mW against 0.432 mW. The
specification's Power budget compares the plan's items with U27's.

Hand-off views of U27
---------------------

``make handoff LEVEL=met_ihp_seu`` builds the product's set from U27 with
the project's hand-off scripts as they stand. The outline, the 16 chains and
the 55 spare clusters are all read from the layout, the chain file and the
insertion record, so the level needed no setting of its own. The set was
built on a copy of U27's build folder and of its source copy. U27's floorplan
stamp does not match the committed ``flow/ihp/seu.mk``, which changed in
commit 2902481 after the run, so make on an untouched copy would lay the
level out again first. The copy's stamp was written again from the committed
settings, whose layout settings U27 has (55 clusters), and make then found
every stage of the flow up to date::

    Pins: 362 signal pins on 5 edges written and read back in place
    Scan chains: 16 chains, 7754 registers
    Spare table: build/met_ihp_seu/handoff/bruchsal_met_spares.txt, 1320 free, 0 used, 0 retired
    LEF OUTLINE PASS: bruchsal_met has an OVERLAP outline of 6 corners in its SIZE (0,0;1216.32,1216.32),
      and its notch (608.16,608.16;1216.32,1216.32) holds no pin or obstruction
    TIMING VIEW PASS: slow, typical and fast
    SPARES PASS: 55 clusters of 24 cells as recorded, every input tied and every output free,
      the farthest logic cell 147.81 um from a full cluster (bound 150 um)

``check-views`` times the 1,308 port arcs of each view against the flat
layout with the SPEF of its corner. The bar is 2% or 20 ps.

==========================  ==========  ==========  ==========
View less layout, worst     Slow        Typical     Fast
==========================  ==========  ==========  ==========
Setup                       +4.81 ps    +6.22 ps    +7.75 ps
Hold                        +1.59 ps    +1.41 ps    +0.49 ps
Clock to output, latest     +2.46 ps    +2.72 ps    +1.82 ps
Clock to output, earliest   -1.72 ps    +0.91 ps    -0.74 ps
==========================  ==========  ==========  ==========

Both checks were seen to fail on broken copies of this set: the slow view
with the setup arc of ``tower_valid`` 100 ps later (``TIMING VIEW FAIL: slow:
2 of 1308 arcs differ beyond the bar, the most by 101.23 ps at tower_valid
setup rise``), and the LEF with a pin in the notch, an obstruction in it and
no OVERLAP polygon, each ending on ``LEF OUTLINE FAIL``. These are the
commands of ``make checks-demo``, taken out of it, because that target stops
earlier on this level. Its four-state case holds the product's register
``u_stream_input.ready_q``, which the derivative keeps in three copies
(``bad_netlist: no instance u_stream_input.ready_q$_SDFF_PP0_``).

Each step on 4 threads:

=====================================================  ==========
Step                                                   Wall time
=====================================================  ==========
``make handoff``, of which                             63 s
  the flow's stages found up to date                   4 s
  GDS, and the netlist in the RTL's port order         9 s
  SPEF at three extraction corners                     24 s
  three Liberty views and the abstract                 11 s
  SDC of both modes                                    6 s
  LEF outline, pins, chain table, spare table          9 s
``make handoff`` again, nothing to build               4 s
``make handoff`` with the final DEF made newer         69 s
``make check-views``                                   61 s
``make check-lef``                                     2 s
``make check-spares``                                  13 s
``make check-separation``                              5 s
=====================================================  ==========

The set that make built again once the final DEF was newer equals the first
byte for byte. The SPEF files were not compared.

Surviving mutants
-----------------

The sign-off's mutants on U27 passed their bars (86.7% of all, 85.0% of
control, by the main bench alone) with seven survivors. The main bench can
only flip a whole copy of every group at once, and only between events
(design review row 80), so none of them has a better test there. We planted
three in copies of the RTL and ran the short upset bench on each
(``make check-upsets UPSET_SHORT=1 UPSET_RTL=... UPSET_DIR=...``).

=======  ===================================================  ========================================
Number   Mutant                                               Answer
=======  ===================================================  ========================================
6        bit 6 of the write-back vote's copies 0 and 2 term   shows only when a copy is struck in a
         stuck at 0                                           write-back cycle; not planted, since
                                                              the vote module serves every group
9        copy 2 of slice 0's cut flag for row 0 inverted      the upset bench fails: a struck flip
                                                              request (``copy_flip[1]``) inverts copy
                                                              1 of every group, which with the
                                                              mutant outvotes copy 0, and a result
                                                              word changes
14       the projection's copy difference left out of the     the upset bench fails: "mismatch
         status count                                         count rose by 0 after the flip" on
                                                              the projection flags
16, 107  ``advance & control_next.first`` in the bank load    proved to change no output on the
         with either input stuck at 1                         product's RTL (``make
                                                              mutant-proofs``); the derivative
                                                              keeps that logic
91       the flip of the port reset's copy 0 loads 1          a flip cannot reach the reset
                                                              registers while they hold 1, and
                                                              ~bits is 1 otherwise
103      mask copy 1's gate not opened by a flip request      the upset bench passes: it strikes
                                                              registers by reference and never
                                                              uses the request to one group
=======  ===================================================  ========================================

So the upset bench answers two survivors, two are the product's and were
proved there, and three stay without a test (6, 91 and 103). The injection
flips every group at once, so a group that misses the flip hides behind the
others, and a strike can meet the write-back only by reference.

Changes after the freeze
------------------------

The second job took the level from run U27 (+0.1297 ns, 35.739 mW) to the
layout of record, run U44. It changed the RTL four times for power and twice
for setup, each time with a reason from a report and a review of the change
(design review rows 81 to 90), and the layout's placement, clock and routing
settings. Every run below was laid out from synthesis with ``make final``
at 8 threads (6 in U42 to U44), in about six minutes.

Gap between the flow's timer and the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

U27's ``final/timing.txt`` read +0.193 ns at the slow corner where the
sign-off read +0.130 ns. The two differ in extraction alone: both take the
same SDC, the 5% derates and 0.15 ns of uncertainty, and the final report
reads the router's own extraction, which prices IHP's vias at the platform's
2 ohms against the kit's 20 and has no corner factor. The ECO stage times
every round on the sign-off's own extraction and read +0.129 ns on U27, so
the layouts of this job were judged by the ECO's timer, which the sign-off of
U41 (+0.1638 ns, ECO +0.163 ns) and U44 confirmed within a picosecond. The
ECO's own last line also times ``scan_en`` into the gates' test pins, which
the functional mode holds at 0; the figures below are the functional mode's.

Power
~~~~~

The breakdown of U27 against the product's run 8 pointed at three causes.

The lanes' logic drew 1.77 mW against 1.03 mW. Synthesizing the product, the
saturated-tower copy and the derivative apart and simulating each netlist on
the workload showed the cause: synthesis builds each lane's two nibble
products (10 bits by 4) either from rows of AND gates or from radix-4 digits
of the weight nibble, whichever rates better on area and time, and redraws
the choice with any change of the text. Run 8 had rows in all eight lanes and
U27 digits in six. The digit form is about 10% smaller but switches about
four times as much, because the weights change with every row while the
towers stay small (products 1.004 mW in U27 against 0.293 mW in run 8). The
settings, the protection's logic and the activity were ruled out. The RTL
now writes each product as four AND rows, and U44 has rows in every lane.

The clock root drove 238 gates and 64 ungated registers against the
product's 187 and 20. One gate in front of all 72 entries' first gates (run
U28) took 0.73 mW off the root, but it needed a buffer tree of about 1 ns
over the lattice, and the tree builder delayed every other register to match
(latency 2.14 to 2.36 ns in U30 against 1.78 to 1.99 ns in U27), which cost
about 0.06 ns of setup on every path under the OCV. One gate for each read
group, in its block (U32 on), keeps the saving at 1.86 to 2.02 ns.

The class B groups whose gates open in 80 to 90% of cycles behave almost
like the free clock. A gate that stays shut when the whole group's next value
equals its vote saves almost nothing, because some bit of each group changes
in nearly every cycle its gate opens, and on the input side's state it would
have put the ports into a gate's enable (U28 measured +0.14 mW there). Only
the column source, which changes three times an event, kept such gates
(0.19 mW off in U28).

Setup
~~~~~

With the requests and the step register placed by their nets, the worst path
of U27 ran from a read-request copy 1,002 um up the west edge down to the
lattice, out to the check bits of the far blocks, and back to a decoder 400
um north of it: about 1,800 um and 40 cells. A region beside the kept word's
block, at the middle of the lattice, for the requests, the member index, the
write-back request and the step register (U30 on) shortened it, but the same
family stayed at about +0.12 ns while others came to that level, and U33's
further moves made it worse. The first read step now takes whole words, so
the second picks one of nine instead of the check bits over 72 entries
(U34 on). After that the family's launch clocks stood about 0.3 ns later than
the step register's, so the step's gate takes two buffers in front of its
clock pin, and the kept word got a gate of its own (U38 on); the first step's
gate takes one, for the stall's path into its enable (U41 on).

Global routing
~~~~~~~~~~~~~~

With the product's reserve (65% of Metal2, 15% of Metal4) the global router
stopped 27 tracks over its share in U29, about 30 edges one track over in
the lattice, all with free tracks for the detailed router. A reserve of 55%
and 10% cleared those, and one of half of Metal2 and 5% of Metal4 (U36 on)
the last few at the inner corner of the notch, where the tower pins of both
notch edges meet. From U36 on the global route's last pass ends with no
overflow: after the repair's incremental route the router reports no edge
over its share and writes no congestion report.

Runs
~~~~

Setup and hold by the ECO's timer on the sign-off's extraction (functional
mode), overflow at the end of global routing in tracks, cell area without
fill and taps.

=====  ====================================================  ==========  =========  =========  ========  ======
Run    Change                                                Setup       Hold fast  Power      Overflow  Router
=====  ====================================================  ==========  =========  =========  ========  ======
U27    frozen RTL, layout of the first job                   +0.130 ns   +0.077 ns  35.739 mW  38        0
U28    one table gate (write-back term), column source,      -0.021 ns   +0.072 ns  35.036 mW  24        0
       input state and every resettable group on change,
       read step 2 region
U29    the table gate on the request, the two dropped        n/a         n/a        n/a        27        n/a
       changes undone; global route only
U30    a smaller global-routing reserve                      +0.063 ns   +0.076 ns  n/a        0         0
U31    U30 with the tree builder's useful skew, which it     +0.063 ns   +0.076 ns  n/a        0         0
       found nothing to spend on
U32    one gate for each read group                          +0.073 ns   +0.066 ns  n/a        2         0
U33    write-enable drivers in their blocks, padding, the    +0.020 ns   +0.073 ns  n/a        12        0
       ECO's repair price raised
U34    whole words in read step 1; U33's changes undone      +0.078 ns   +0.079 ns  n/a        1         0
U35    the row flags in the read step 2 region               +0.088 ns   +0.056 ns  n/a        2         0
U36    one buffer before the step 2 gate, a smaller          +0.140 ns   +0.053 ns  n/a        0         0
       reserve again
U37    U36 with the ECO's repair price raised                +0.140 ns   +0.054 ns  n/a        0         0
U38    the kept word on a gate of its own                    +0.087 ns   +0.068 ns  n/a        0         0
U39    the kept word cleared, two buffers before the step    stopped in global placement: a cell 152.1 um from every
       2 gate                                                spare cluster centre with 55 clusters
U40    56 spare clusters                                     +0.103 ns   +0.088 ns  n/a        0         0
U41    one buffer before the step 1 gate                     +0.164 ns   +0.090 ns  36.653 mW  0         0
U42    U41 with 57 spare clusters                            +0.102 ns   +0.084 ns  n/a        0         0
U43    U41 with the spare centres placed for 144 um          +0.062 ns   +0.076 ns  n/a        0         0
U44    the lanes' products as AND rows                       +0.160 ns   +0.076 ns  35.275 mW  0         0
=====  ====================================================  ==========  =========  =========  ========  ======

U41 passed its whole sign-off (``--record``) but for the power goal, 36.653
mW, and its spare check failed by 0.95 um on two hold buffers that the repair
after global routing put at the result pins. U42 and U43 tried to give those
room by the spare placement and lost 0.06 to 0.1 ns of setup, since each
change of the spare centres moves the whole placement. U44 takes the lanes'
change on U41's settings: it draws 1.38 mW less than U41 and its farthest
logic cell stands 144.43 um from a cluster. Runs whose power is n/a were not
taken through the power check.

Tests and proofs
~~~~~~~~~~~~~~~~

The seven mutants that survive the sign-off's main bench on U44 are those
of U27. Each now has an answer. The upset bench strikes every bit of every
copy of the write-back request and index in the cycle that writes a
corrected word back, which catches mutant 6 (the write-back vote's term
stuck at 0): planted in a copy of the RTL, the struck copy and the mutant
together write the corrected word into another entry, and table word 7
ends with the wrong value. After every injection the bench checks that the
chosen copy of every group flipped, which catches mutant 103 (mask copy 1's
gate not opened by a flip request): "a flip request of copy 1 left
u_config_store.g_mask_replica unflipped". Mutants 9 and 14 were caught by
the bench before. ``make mutant-proofs`` proves mutant 91 (the port reset
copy's flip loading 1) to change no output, as it did 16 and 107 on the
product's RTL, and its two controls fail.

``make seu-proofs`` passes on the RTL of U44: the SECDED code corrects every
single error and flags every double error (8 s), and the triple register
equals a plain register for all time in each of its eight parameter
settings, 18 instances using five of them. Its six controls end FAIL. The
full upset bench on the same RTL struck 3,048 of 3,048 protected bits and
latches with 6,984 flips (48 of class A and 48 of class B in write-back
cycles), none failed.

``make seu-block-proof`` compares the derivative with no upset and no
injection against release 1.3's patched RTL from reset, with every register
at zero and scan enable low, and the injection write tied low for a stream
that never writes address 75 with its key. It fails unless every output is
proved without a bound, and on the RTL of U44 it is a listed miss
(``signoff/pending``):

=================================================  =============================  ==============================
Outputs                                            Result                         Engine and time
=================================================  =============================  ==============================
tower_ready, result_valid, result_readback,        equal for all time             dprove, under 1 s
scan_out
result_data                                        equal for 12 cycles from       dprove undecided after 545 s;
                                                   reset, not proved beyond       scorr and bmc3, 705 s
=================================================  =============================  ==============================

An unbounded proof of the result word needs two invariants that are not
written: every table entry is a codeword, and the read steps hold what the
table holds while a column is read, as the gating proof has its lemmas.
Each further frame of the bounded run costs five to ten times the last. Four
bad inputs fail as they must: the injection left free (frame 9) and a write
in reset (frame 10) on the result word, and a ready without reset (frame 1)
and a late stall (frame 3) on the handshake outputs. One counterexample of
the proof of mutant 91 also showed the first job's argument incomplete: a
reset of one cycle that takes a flip request leaves the pulse for the next
cycle while the reset copies hold 1, where the mutant changes nothing
either, because the flip of a copy holding 1 loads 0 in both forms.
