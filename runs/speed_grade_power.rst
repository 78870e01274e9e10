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
