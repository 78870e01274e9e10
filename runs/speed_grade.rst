Sign-off of the ASAP7 speed grade
=================================

``met_asap7_1120`` is the ASAP7 product at 892.8 ps (1.12 GHz) with release
1.3's function, laid out afresh in the product's outline and pins. Its
layout is run G11: the netlist that release 1.3's variant synthesises at
1.0 ns, the product's flow, 33 spare clusters, a weight of 5 on the
clock-gate nets in placement and sink clusters of up to 32 registers in the
tree (record Power of the ASAP7 speed grade). Release 1.5 replaced it by
run T1 (record Timing ECO of the ASAP7 speed grade); G11 stays buildable
from release 1.4's commit dea377e, whose ``doc/images`` holds its pictures.

The routed layout (``make images LEVEL=met_asap7_1120`` at dea377e) keeps
the product's L and pins; the clock picture beside it shows the tree that
the gate weight drew together.

Starting point
--------------

Before the first layout, release 1.3's ASAP7 database (run H1) was timed at
892.8 ps by the flow's timer on its extracted parasitics (``make
slack-table LEVEL=met_asap7 SLACK_LAYOUT=build/met_asap7/eco/saturated_hard
SLACK_CONSTRAINTS=constraints/asap7_1120``). The worst setup path of each
class in ``func`` at the slow corner, beside G11's from its whole
sign-off:

===========================  ==========  ==========
Class                        H1          G11
===========================  ==========  ==========
Stall to clock-gate enable   +55.6 ps    +56.0 ps
Port input or output         +28.8 ps    +42.2 ps
Scan                         +523 ps     +589 ps
Lane adder                   -4.2 ps     +40.5 ps
Weight multiply              0.0 ps      +38.8 ps
Column reduction             -2.7 ps     +61.7 ps
Projection                   -11.1 ps    +43.8 ps
Control and configuration    +54.9 ps    +103.1 ps
===========================  ==========  ==========

H1's worst paths were the projection's table read into ``slice[122]``, the
lane adder into ``stage1_hard`` and the soft energy into the column
reduction, as the review expected. The layout's repair at 892.8 ps, with
LVT on 2,906 cells and no SLVT, closed each class past the goal of +30 ps.
G11's worst setup path runs from ``g_lane[7].u_window_lane.stage2_weight[2]``
into ``stage3_low[13]``, the nibble product behind the weight's 16 loads,
and its worst hold path is a scan link at +10.3 ps.

Sign-off
--------

``signoff run signoff/met_asap7_1120.toml --record`` on G11's layout, built
with the settings of commit f9f17cb:

::

    PASS  faults       16 of 16 items passed, 202 s
    OPEN  goals        8 of 9 items passed, 0 s
            fail power_mw: 5.9612 (at most 5.76) [open: ...]
    SIGNOFF OPEN met_asap7_1120 (not signed off): 27 passed; open: goals;
      not applicable: frozen, macros, antenna, rebuilt, levels, record

Every check passes but the power goal, which stands in ``signoff/pending``.
``make checks LEVEL=met_asap7_1120`` passes all ten own checks: scan shift
through 16 chains of 6,762 registers, the four-state run on RTL and both
netlists, the reset runs from random starts, SLVT share 0.0%, port clock
skew within 44.6 ps at both corners, the three timing views, the LEF
outline, 80 hold buffers on scan links (bar 370), the resets under a held
stall, and 33 spare clusters with the farthest logic cell 14.53 um from one.
``checks/floorplan.py met_asap7_1120`` passes with the netlist at 58.12% of
the core (ceiling 60.5%) and the final layout at 73.8% (ceiling 76.0%).
``make compare-slot LEVEL=met_asap7_1120 SLOT=met_asap7/handoff_saturated_hard``
finds the pin order, the LEF's 364 pins and its outline equal to release
1.3's.

Figures
-------

Both columns come from whole sign-offs (H1: release 1.3's run of
``met_asap7_saturated_hard``), power at the typical corner on the workload,
slack at the slow (setup) and fast (hold) corner. Leakage at the slow
corner and the hold buffers come from ``make leakage`` and ``make
power-breakdown`` on the same layouts.

=====================================  =============  =============
Figure                                 H1, 1.0 GHz    G11, 1.12 GHz
=====================================  =============  =============
Setup, func / shift                    +100.2 ps      +38.8 ps
                                       / +4.246 ns    / +4.253 ns
Hold, func and shift                   +9.1 ps        +10.3 ps
Workload power                         5.078 mW       5.961 mW
Switching / internal                   1.776 / 3.297  2.073 / 3.881
Clock / sequential / combinational     1.372 / 2.543  1.627 / 2.869
                                       / 1.163        / 1.465
Leakage, typical / slow corner         4.7 / 59.3 uW  5.4 / 66.1 uW
Energy of the workload run             35.72 nJ       37.40 nJ
Placed cells, of them spares           21,438, 736    21,793, 759
Cell area (fill and taps aside)        4,063.9 um2    4,097.0 um2
Utilization of the core (floorplan     73.2%          73.8%
check, taps in)
LVT / SLVT cells                       1,945 / 0      2,906 / 0
Hold buffers, on scan links            1,251, 83      1,209, 80
Clock buffers, in the root tree        319, 38        392, 44
Mean clock arrival, slow / typical     223 / 155      227 / 156
/ fast                                 / 117 ps       / 117 ps
Clock skew, port registers             24.7, 12.0 ps  31.1, 18.6 ps
Clock slew, typical corner             40.7 ps        38.6 ps
Wire length, of it clock               104.6 mm,      102.9 mm,
                                       12.0 mm        7.6 mm
Static IR drop                         2.07 mV        2.24 mV
=====================================  =============  =============

SLVT is on no cell: the repair closed the clock with RVT and LVT, so the
level's share is 0% in every unit, and its leakage stays a tenth of a
percent of its power. The workload's energy rose 4.7% with the fresh
layout, and its power 17.4%, 12 points of it for the faster clock.

Not done here
-------------

The power goal is missed by 0.20 mW. The attempts on it and their figures
are in the record Power of the ASAP7 speed grade. The hold buffers on the
input ports (755 of 1,209) are the same repair as the product's and were not
revisited. The flat timing of the chip with eight instances was not run.
