Power of the ASAP7 speed grade
==============================

The speed grade's power goal is 5.76 mW at the workload, typical corner,
with the testbench's clock at 892.8 ps. The plan derived it from release
1.3's database (run H1, 5.078 mW at 1.0 GHz), which at the same energy per
event gives 5.078 x 1.12 = 5.69 mW. The first layout of the level read
5.999 mW, 0.24 mW over the goal, while setup and hold had room to spare.
Every figure below comes from ``signoff run signoff/met_asap7_1120.toml
--only power,slack`` (with ``clocks`` from run G6 on) on the run's final
layout, except run G5, whose configuration was set to 1.0 ns in a scratch
worktree.

Cause
-----

Run G2 took the netlist of release 1.3's variant (synthesis at the
product's period) and still read 5.998 mW, so the synthesis period is not
the cause (run G1, synthesised at 892.8 ps, read 5.999 mW). Run G5 laid the
same netlist out with the level's flow at 1.0 ns. It read 5.359 mW at
1.0 GHz, 0.281 mW over H1 at the same clock, and 5.359 x 1.12 = 6.00 mW.
The speed grade's period therefore costs no power of its own. The gap lies
between a fresh layout of release 1.3's function and H1, which is run 8
with a metal-only ECO and keeps run 8's placement, tree and netlist.

``make power-breakdown`` on H1 and G5, both at 1.0 GHz (mW):

====================================  ==========  ==========  =========
Part                                  H1          G5          Change
====================================  ==========  ==========  =========
Clock buffers and clock gates         1.372       1.533       +0.161
Registers                             2.543       2.546       +0.003
Hold buffers                          0.065       0.059       -0.006
Other logic                           1.098       1.221       +0.123
Total                                 5.078       5.359       +0.281
====================================  ==========  ==========  =========

By instance, the tree of G5 has 270 BUFx12f against H1's 212 (+0.221 mW),
while its BUFx8 and BUFx4 fell by 32 (-0.060 mW). Its clock root tree, from
``clk`` to the 187 gates, has 63 buffers against 38, and drives the gates in
clusters of four or five where H1 drives ten or more. The window lanes'
logic reads +0.119 mW and the repair buffers -0.067 mW. The synthesised
netlist of the patched RTL has 231 cells more than run 8's, although the
patch adds one AND of ten bits and an OR in each lane. The routed wire is
about the same (103.2 mm against 104.6 mm, clock leaves 10.6 mm against
10.9 mm), so the tree's extra buffers, not longer wires, take most of the
power.

Attempts
--------

Each run changes the level's flow configuration alone, from G2.

====  ==========================================================  ==========  =========  ========
Run   Change                                                      Power       Setup      Hold
====  ==========================================================  ==========  =========  ========
G1    synthesis at 892.8 ps, 32 spare clusters                    5.999 mW    +52.8 ps   +8.9 ps
G2    synthesis at 1.0 ns, 33 spare clusters                      5.998 mW    +37.2 ps   +8.6 ps
G3    G2 without the last steps of the setup repair               5.998 mW    as G2      as G2
G4    power recovery after the tree's repair                      5.998 mW    +31.5 ps   +8.9 ps
G5    control: G2 at 1.0 ns                                       5.359 mW    +49.4 ps   +9.2 ps
                                                                  at 1.0 GHz
G6    BUFx8 for the sink clusters                                 6.012 mW    +40.8 ps   +10.0 ps
G7    weight 5 on the clock-gate nets in placement                5.976 mW    +43.5 ps   +10.0 ps
G8    tree balanced without the gates' insertion delays           5.937 mW    +45.4 ps   +7.6 ps
G9    sink clusters of up to 32                                   6.603 mW    n/k        n/k
G10   tree of BUFx4 and BUFx8 only                                6.041 mW    +29.4 ps   +9.7 ps
G11   G7 and G9                                                   5.961 mW    +38.8 ps   +10.3 ps
G12   tree of inverters                                           6.195 mW    n/k        n/k
G13   G12 and G7                                                  6.198 mW    n/k        n/k
G14   G7 and non-default rules on every level of the tree          5.981 mW    n/k        n/k
====  ==========================================================  ==========  =========  ========

n/k: the power run did not report it and the layout was overwritten by the
next run. Setup and hold are the sign-off's worst figures at the slow and
fast corner.

The three attempts at the cause were these. Power recovery (G4) should
give back the sizes and LVT swaps that the setup repair made far beyond its
failing paths (it resized 2,657 cells, 1,798 of them to another threshold
voltage). It found nothing to give back at the margins of 10 ps. The
clock-gate net weight (G7), which with smaller tree cells took the IHP
clock from 9.25 to 6.28 mW in release 1.1, draws each gate's registers
together, and saved 0.022 mW here. Balancing
the tree without the insertion delays of the gated branches (G8) drove the
gates straight from the root, with 16 root buffers in place of 63, and
saved 0.061 mW, but 20 of the 429 port registers then lay up to 58.6 ps
from the mean arrival, over the bar of 44.6 ps, so that layout fails the
clock check. A tree of inverters (G12), whose cells switch less charge than
buffers, took 310 inverters besides 185 BUFx12f at the leaves and read
0.197 mW more. Each other change of the tree's cells or clusters (G6, G9,
G10) gave more buffers and more power.

Result
------

G11 is the level's layout: 5.961 mW, 0.20 mW (3.5%) over the goal, with
every other check passing. Eight instances draw 47.69 mW against the 46.08
mW of nine at release 1.3's goal, and against 45.70 mW of nine at its
measured 5.078 mW. The miss stands in ``signoff/pending`` with this figure.
A layout nearer the goal needs a smaller clock tree: the gates clustered by
location before the tree is built, so that the root tree drives them in
larger groups without the skew of G8, or a tree built in stages by the
project's own script, with the gates' trunk fixed first. Neither was tried.

Cause of the fresh layout's extra power
---------------------------------------

Run G15 separates the netlist from the flow settings. It lays the patched
netlist out with the product's flow, constraints and period (level
``met_asap7_saturated_hard``, built by ``make final final_timing``), so it
differs from run 8 in the netlist alone. It differs from G5 in one setting
only, because the level's flow at G5 was the product's with 33 spare clusters
in place of 32 and with the two utilization ceilings, which only the
floorplan check reads. G15 read 5.184 mW at 1.0 GHz. That is 0.106 mW over
H1 and 0.175 mW under G5, so neither the netlist nor the settings carry the
whole excess.

Two more layouts settle the split. G16 is G15 with 33 spare clusters
(``SPARE_CLUSTERS=33`` on the make command line), and it gave G5's figures
exactly: 5.359 mW, +49.4 ps and +9.2 ps at sign-off, and the same tree of
270 BUFx12f with 63 buffers in the root tree. The flow is deterministic (run
8 and G15, built again, gave DEF files identical to the byte), so the one
extra cluster of 23 spare cells changed the tree. G17 is run 8's netlist
with 33 spare clusters. Its tree took 378 buffers, 59 more than run 8's and
most of them BUFx4 behind the gates, but its root tree kept 39 buffers and
its clock power rose by only 0.021 mW. In all it read 5.103 mW against run
8's 5.070 mW.

All at 1.0 GHz (power in mW, slack from the sign-off):

==================================  ============  ============  ============  ============
Figure                              H1            G15           G16 (G5)      G17
==================================  ============  ============  ============  ============
Netlist                             run 8         patched       patched       run 8
Spare clusters                      32            32            33            33
Clock buffers and clock gates       1.372         1.359         1.533         1.392
Registers                           2.543         2.543         2.546         2.537
Hold buffers                        0.065         0.055         0.059         0.067
Other logic                         1.098         1.228         1.221         1.107
Total                               5.078         5.184         5.359         5.103
Setup, slow corner                  +100.2 ps     +52.1 ps      +49.4 ps      +51.8 ps
Hold, fast corner                   +9.1 ps       +10.3 ps      +9.2 ps       +9.6 ps
Clock buffers (root tree)           319 (38)      318 (35)      345 (63)      378 (39)
BUFx12f, BUFx8, BUFx4               212, 60, 47   210, 70, 38   270, 36, 39   203, 42, 133
Root nets to the clock gates        22            22            50            23
Placed cells                        21,438        21,579        21,639        21,451
Cell area (um2)                     4,064         4,076         4,090         4,059
Hold buffers (count)                1,251         1,189         1,154         1,078
Routed wire, clock wire (mm)        104.6, 12.0   102.9, 11.6   103.2, 11.6   103.4, 11.8
==================================  ============  ============  ============  ============

The clock part of G5's excess (+0.161 mW) therefore came with the 33rd
spare cluster and not with the netlist. In G16 the root tree drives the 187
gates through 50 nets of one to seven gates, where G15 and H1 use 22 nets of
up to 14. The other-logic part (+0.123 mW) came with the netlist, since G15
and G16 read 1.228 and 1.221 mW there against H1's 1.098 mW, while G17 on
run 8's netlist reads 1.107 mW. The registers draw the same in all four.

The patched RTL synthesises to 18,429 cells against run 8's 18,198 (+231
cells, +19.1 um2). The patch itself takes four cells in each lane (an OR3, an
OR4, an OR5 and an AND2, which form the ten-bit AND and the OR into the hard
flag), 32 in all. The other 199 are the same logic mapped differently, mostly
in units that the patch does not reach. Only the event header and the
freeze control came out unchanged. In every lane the AND2 gates of the
nibble products nearly vanish (223 to 32 over the eight lanes), and in lanes
1, 2, 6 and 7 the products of stage 3 are built with 15 to 20 fewer full
adders and more OA22 and OA332 gates. The stage 2 registers of the lanes
toggle exactly as in H1, yet these four lanes draw about twice the logic
power (0.059 to 0.065 mW each, against 0.028 to 0.032 mW), because the
inner nodes of the new product logic switch more. The projection's slice
products moved from OA332 and AO332 to OA222 and OR2 gates, and the
configuration table's read multiplexers from OA222 to OA332. The three
row-phase nets, each of about 510 pins in the lanes' row selects, are driven
through trees of BUFx24 and BUFx4 in run 8's netlist and through trees of
inverters in the patched one. Layout sized those inverters up (to INVx13 and
CKINVDCx20) and placed 57 fewer repair buffers, and the two changes about
cancel (+0.074 and -0.088 mW).

Cells of the synthesised netlists, and logic power of the routed layouts
(cells other than registers and clock gates, H1 against G15, mW):

=========================  ======  =======  ======  =======  =======  =======
Unit                       Run 8   Patched  Change  H1       G15      Change
=========================  ======  =======  ======  =======  =======  =======
g_lane[N].u_window_lane    4,304   4,350    +46     0.242    0.362    +0.120
u_projection               2,424   2,472    +48     0.238    0.260    +0.021
u_column_reduce            1,228   1,268    +40     0.091    0.097    +0.005
u_column_history           3,774   3,843    +69     0.063    0.062    0.000
u_result_output            335     363      +28     0.007    0.006    -0.001
u_stream_input             744     754      +10     0.031    0.034    +0.002
u_config_store             3,282   3,274    -8      0.062    0.057    -0.004
u_event_header             1,543   1,543    0       0.006    0.005    0.000
u_freeze_control           3       3        0       0.000    0.000    0.000
Top-level logic            561     559      -2      0.037    0.111    +0.074
Repair buffers, inverters  n/a     n/a      n/a     0.317    0.230    -0.088
Total                      18,198  18,429   +231
=========================  ======  =======  ======  =======  =======  =======

Repair buffers exist only in the layouts, and the totals of the logic
power are those of the first table.

For a later fresh layout this means that H1 is the low end of a spread
rather than a typical figure. Four layouts of one function at 1.0 GHz read
from 5.070 to 5.359 mW. The clock tree alone moved 0.17 mW on one spare
cluster, and any change of the RTL gives a netlist that synthesis maps
afresh, here +0.13 mW in logic that the change does not touch. A goal scaled
from a database that has kept its tree and netlist through ECOs should carry
that spread, about 6% on ASAP7, and a layout on another outline or kit
should be budgeted from a measured fresh layout. Two checks catch the
costly draws before sign-off. ``make power-breakdown`` gives the root tree's
buffers and its nets to the gates, and a tree that drives the gates in
groups of four or five, as in G5 and G16, should be laid out again with the
spares or placement moved. ``runs/compare_netlists.py`` compares a new netlist
with the last one by unit and lane, and lanes that lose full adders in
stage 3 cost about 0.03 mW each. For the speed grade, G15 scaled to
1.12 GHz gives 5.184 x 1.12 = 5.81 mW (an estimate by the same scaling that
G2 and G5 confirmed), so even a tree like H1's leaves the level 0.05 mW over
its goal with this netlist. Neither a layout with another tree draw at
892.8 ps nor a netlist with run 8's lane mapping was tried.

The figures come from these commands. G15 to G17 were built with
``make final final_timing LEVEL=met_asap7_saturated_hard`` (G16 with
``SPARE_CLUSTERS=33``) and ``make final final_timing LEVEL=met_asap7
SPARE_CLUSTERS=33`` (G17). Power, slack and clocks come from ``signoff run
--only power,slack,clocks``, on a scratch copy of
``signoff/met_asap7_saturated_hard.toml`` without its frozen table, goals and
faults and with its files on the level's own netlist and final layout (G15,
G16), and on ``signoff/met_asap7.toml`` (G17). The parts, buffers, root tree,
nets to the gates, wire and hold buffers come from ``make power-breakdown``
on those runs, and placed cells and area from the flow's final cell report
without fill and taps. The netlist table, the lane figures and the tree's
cell types come from ``python3 runs/compare_netlists.py --base
build/met_asap7/synth/bruchsal_met.v --variant
build/met_asap7_1120/synth/bruchsal_met.v --lef`` with the kit's RVT and LVT
cell LEF files, run on the final DEF files for the layouts and with
``--power`` on the two sign-off runs' instance tables. The sign-off ran only its power, slack and
clocks checks on G15 to G17. Placement, routing, DRC, LVS and equivalence were
not run on them, and none of them is a release candidate.

Release 1.5 took neither route. It builds the speed grade from H1 itself by
a timing ECO of threshold-voltage swaps, which keeps H1's tree and netlist
and reads 5.697 mW (run T1, record Timing ECO of the ASAP7 speed grade).
