Saturated towers classified by the block sum
============================================

Release 1.3 made a tower whose ET field is 1023 hard at every threshold, as a
metal-only ECO of both products (``eco/saturated_hard``). The requirements
classify every tower by its block sum alone: it is hard when the sum reaches
the threshold and soft otherwise. The rule of release 1.3 broke that wherever
a tower of 1023 had a block sum below the threshold, which happens at every
threshold from 1,024 up, and for every such tower from 9,208 up.

Every level built on release 1.3 carried the rule: the two metal-only
variants, the speed grade (a timing ECO of the ASAP7 variant's database),
the wider derivative (the product's netlist with the saturation term added
as 64 ordinary cells) and the derivative with upset protection (its source
copy started from the saturated-tower copy). The products themselves,
``met_asap7`` and ``met_ihp`` with release 1.2's RTL and layout run 8,
classify as required.

The case
--------

One event shows it. Table entry 40 holds cosine 1,024 and sine 0, every
other entry, the mask and the floor are zero. H0 gives row 5 a hard weight
of 128, the threshold 1,024 and the tag 0x5A, H1 gives row 5 a soft weight
of 64, and every tower is zero but row 5 of column 40, which is 1023. Its
block sum of 1,023 is below the threshold, so the tower is soft. This is
now the run ``saturated_tower`` of ``tests/gen_cases.py``, which the
unchanged testbench plays with ``+test=saturated_tower``::

    rtl/ (release 1.2):        BENCH PASS, latency 235
    saturated-tower copy:      result mismatch
      expected tag 90 met_x -1023 met_y 0 hard_et 0 soft_et 1023
      seen     tag 90 met_x -2046 met_y 0 hard_et 1023 soft_et 0

The fix
-------

No level is built from the saturated-tower copy any more.

- The speed grade starts its timing ECO from the ASAP7 product's routed
  database (run 8) and uses the product's RTL, testbench, model and cases
  (run T2).
- The wider derivative synthesizes ``rtl/``, which gives the product's
  netlist byte for byte (md5 6371074b), and is laid out afresh in its own
  outline with the same settings (run W17). Its rehearsal ECO was written
  again on W17 (run R4).
- The derivative with upset protection builds its copy from ``rtl/`` and the
  patches in ``seu/`` alone. Only the hunk offsets of ``window_lane`` in
  ``seu/rtl.patch`` changed, the model patch lost the saturated constant,
  and the cases patch adds the protection run to release 1.2's generator.
  Its check of the locked bench runs the product's bench, and its block
  proof compares it with the IHP product's RTL.
- The two metal-only variants, their patches, the saturation proof and
  ``flow/asap7/saturation_gates.py`` stay in the tree outside the build and
  CI. Commit 4ddf2a0 builds and signs them off.

Each of the three levels runs the directed event as an extra bench in its
sign-off and in ``make check-saturated-tower``, and has a fault that plants
release 1.3's term and must make that check fail. It does, with the words
above.

Speed grade, run T2
-------------------

The timing ECO on run 8 at 892.8 ps found the same start as on release
1.3's database (setup -11.1 ps at the slow corner on the router's
extraction, 143 endpoints under the aim of +33 ps) and closed it with 162
cells taken from RVT to LVT and 10 from LVT to SLVT (T1: 163 and 10). The
masks that differ from ``met_asap7`` are the LVT implant (162 shapes new, 10
gone) and the SLVT implant (10 new), and the hand-off set equals the
product's in pin order, chain table, LEF pins and outline (``make
compare-slot``).

Worst setup path of each class at 892.8 ps in ``func`` at the slow corner,
by the stage's timer on the router's extraction, and the swaps by class:

================  ===========  ===========  ======  ==========
Class             Run 8        T2           Swaps   Of them SLVT
================  ===========  ===========  ======  ==========
projection        -11.1 ps     +33.2 ps     59      4
lane_adder        -3.8 ps      +33.3 ps     62      6
column_reduction  -2.5 ps      +37.8 ps     19      0
weight_multiply   +0.1 ps      +34.8 ps     26      0
port              +29.8 ps     +33.1 ps     6       0
control           +54.9 ps     +54.9 ps     0       0
stall_to_gate     +55.7 ps     +55.7 ps     0       0
================  ===========  ===========  ======  ==========

=========================  ==============  ==============
Figure                     T1 (on H1)      T2 (on run 8)
=========================  ==============  ==============
Setup, slow corner         +36.3 ps        +36.3 ps
Hold, fast corner          +9.1 ps         +9.1 ps
Workload power             5.697 mW        5.687 mW
Cells swapped              173             172
Leakage, typical / slow    n/a             4.92 / 60.80 uW
Sign-off                   SIGNOFF PASS    SIGNOFF PASS, 29 passed
=========================  ==============  ==============

Wider derivative, runs W17 and R4
---------------------------------

W17 is the product's netlist laid out with W16's settings, 64 saturation
cells fewer. The flow's timer gave +50.1 ps at the slow corner and +13.3 ps
of hold at the fast corner.

=========================  ==============  ==============
Figure                     W16             W17
=========================  ==============  ==============
Synthesized cells          18,262          18,198
Cell area                  4,106.2 um2     4,106.6 um2
Setup, slow corner         +62.8 ps        +61.5 ps
Hold, fast corner          +12.9 ps        +12.5 ps
Workload power             5.063 mW        5.054 mW
Scan-link hold buffers     100             88
Sign-off                   SIGNOFF PASS    SIGNOFF PASS, 28 passed
=========================  ==============  ==============

The farthest logic cell from a spare cluster moved, so the rehearsal's patch,
which ``make eco-patch`` writes from the layout, now rebuilds the input
buffer of ``tower_data[239]`` and the hold buffer it drives from two BUFx4f
spares about 20 um away (``eco/wide_rehearsal/notes.rst``). R4 signs off
with 30 checks passed, setup +61.5 ps, hold +12.5 ps and 5.054 mW.

The project's hold-buffer check had stopped with a ValueError on every
ASAP7 level since the power breakdown's clock trace began to return the
derivative's gates in series. It now takes the fifth value and passes (83
of 1,251 on the product, 88 of 1,596 on W17).

Derivative with upset protection, runs U45 to U49
-------------------------------------------------

U45 is the new copy through the layout settings of U44. The sign-off's
timer read +0.012 ns at the slow corner, against the goal of +0.15 ns, on
the write-back from the kept word into the entries' first gates::

    Startpoint: u_config_store.read_word[8]$_SDFF_PP0_
    Endpoint: u_config_store.g_entry[26].u_first_gate.u_cell
      2.0922 ^ u_config_store.read_word[8]$_SDFF_PP0_/CLK
      1.0271 ^ u_config_store.g_entry[26].u_first_gate.u_cell/CLK (+5 ns)
      0.0122   slack (MET)

The kept word hangs behind its own gate, about 1 ns of tree later than the
entries' first gates behind the group gates. Every other family of paths
also lay 0.05 to 0.1 ns under U44's, so most of the loss is the draw of a
new netlist through the same placement, as between U41 and U43. Two fixes
were tried on U45's placement: four ECO rounds instead of two, which ended
at +0.005 ns, and one buffer in front of each of the nine group gates (U46),
which took the write-back path to +0.203 ns and the level to +0.165 ns.

U46's spare check then failed: three cells of the input unit under the
notch, at 149.4 um from their cluster after global placement, had been
pushed 2.9 um past the specification's 150 um by the repair after the tree.
Planning the clusters for 140 or 145 um stopped in global placement, since
56 clusters could not reach either bound (as 55 could not reach 150 um in
U39). Pulling the far cells back after the tree (U47, 13 cells moved to
147 um) was undone by the later repairs: three other cells of the same
place ended 0.2 to 2.2 um past the bound, and setup fell to +0.145 ns. Two
first builds of that hook moved no cell and gave U46 again, since the
script did not find the cluster centres; the third read them from the spare
record. U48 pulled the cells back on the routed layout, after the ECO's
repair, and routed their nets again, but the legaliser put 10 of them back
beyond the bound and setup fell to +0.032 ns by the ECO's timer. U49 keeps
the bound as it was and lets the centres aim 5 um inside it, falling back to
the bound where the moves run out: the clusters then stand within 145.5 um
of every logic cell after global placement and 147.41 um on the final
layout, and the spare check passes.

=========================  ==============  ==============
Figure                     U44             U49
=========================  ==============  ==============
Synthesized cells          31,467          31,539
Setup, slow corner         +0.1598 ns      +0.1627 ns
Hold, fast corner          +0.0769 ns      +0.0557 ns
Workload power             35.275 mW       35.526 mW
Port skew, slow corner     0.163 ns        0.181 ns
Static IR drop             0.089%          0.100%
Farthest cell to a spare   144.43 um       147.41 um
Sign-off                   SIGNOFF OPEN    SIGNOFF OPEN on power

=========================  ==============  ==============

The path classes that the plan watches, placed and final, are floor to the
input cut +0.573 and +0.542 ns, stall to the gate enables +0.546 and +0.206
ns, header banks to the lanes +1.624 and +1.616 ns. On U49 the project's
own checks pass: scan shift through 16 chains of 488, four-state, random
start, resets under a stall, TopMetal2, views (within 7.23 ps), LEF, spares,
the product's bench (12 of 12), separation (20.51 um at the closest copies),
the upset bench (3,048 of 3,048 protected bits and latches, 6,984 flips), the
netlist sample (406 class A and B upsets), 300 strikes of 10 um (1,058
flips) and the directed saturated-tower event, none failed.

U49 draws 0.25 mW more than U44. The power breakdown puts the clock root at
2.38 mW (U44 2.45 mW), so the rise lies in the logic and the read steps of
the new layout; it was not traced further. The power goal stays open in
``signoff/pending``, and the block proof, against the IHP product's RTL now,
gives the same bounded verdict as before (handshake outputs for all time,
the result word for 12 cycles in 1,155 s, the unbounded proof undecided
after 718 s). The sign-off's RTL check rests 64 of 23,507 compare points on
random cycles, the lanes' ``stage1_hard`` among them (U46: 8), and passes;
its equivalence check of the final netlist against synthesis passes in
full.

Rebuild and the other configurations
------------------------------------

A fresh clone of commit 6140c06 rebuilt the final layouts of the five
levels and of R4 at 4 threads, and ``runs/compare_layouts.py`` found every
DEF, and every GDS but its write times, equal to those signed off. The
products' rehearsal ECOs, on unchanged layouts, gave SIGNOFF PASS again (29
and 30 passed), and the products' whole sign-offs wrote the figures that
``runs/signoff.csv`` held for release 1.7.

Not run
-------

The ``--release`` runs, a whole ``make signoff`` in a fresh clone (about
four hours by the stage times of this work) and a power breakdown of U49
against U44 item by item were not run.
