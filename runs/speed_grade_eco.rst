Timing ECO of the ASAP7 speed grade
===================================

Release 1.4 laid the speed grade out afresh and missed its power goal at
5.961 mW (run G11, record Power of the ASAP7 speed grade). Release 1.5
builds it from release 1.3's ASAP7 database instead (run H1, the
saturated-tower variant of run 8) and closes 892.8 ps by threshold-voltage
swaps in place, with ``flow/eco/timing_eco.tcl`` (specification, section
Speed grade). Run T1 is that ECO as ``make final LEVEL=met_asap7_1120``
builds it.

.. image:: ../doc/images/met_asap7_1120_routed.png
   :width: 300
   :alt: Routed layout of run T1

The routed layout of T1 (``make images LEVEL=met_asap7_1120``) is H1's:
the swaps change no place and no wire. ``doc/images/met_asap7_1120_swaps.png``
marks the 163 cells taken to LVT (blue) and the 10 taken to SLVT (green).

Start
-----

make wrote release 1.3's patch and lane table again from run 8's database
and found both equal to the committed files
(``build/met_asap7_1120/start/check.txt``)::

    Start of met_asap7_1120: build/met_asap7/eco/saturated_hard, on build/met_asap7/final/bruchsal_met.odb
    written again and equal to eco/saturated_hard/lanes_asap7.txt
    written again and equal to eco/saturated_hard/patch_asap7.txt

H1 at 892.8 ps on the router's extraction, as the stage's log gives it::

    ECO start: corner WC setup -11.1 ps (TNS -34.7) hold 29.9 ps (TNS 0.0)
    ECO start: corner BC setup 232.1 ps (TNS 0.0) hold 9.1 ps (TNS 0.0)

Of H1's endpoints, 146 were under the aim of +33 ps at the slow corner.

Rounds
------

The stage's log (``build/met_asap7_1120/flow/logs/asap7/bruchsal_met/eco/5_4_timing_eco.log``)::

    ECO LVT round: 146 endpoints under 33 ps, 159 swaps kept of 159 tried
    ECO after LVT: corner WC setup 7.6 ps (TNS 0.0) hold 29.9 ps (TNS 0.0)
    ECO after LVT: corner BC setup 232.1 ps (TNS 0.0) hold 9.1 ps (TNS 0.0)
    ECO SLVT round: 12 endpoints under 33 ps, 14 swaps kept of 14 tried
    ECO after SLVT: corner WC setup 33.0 ps (TNS 0.0) hold 29.9 ps (TNS 0.0)
    ECO after SLVT: corner BC setup 232.1 ps (TNS 0.0) hold 9.1 ps (TNS 0.0)
    ECO under target: 33.0 ps u_stream_input.replay_first[0]$_DFF_P_/QN -> u_column_history.g_lane[0].newer_q[34]$_DFF_P_/D
    ECO changed cells: 173 ({R to L} 163 {L to SL} 10)

The LVT round closed every endpoint but 12 whose paths had no RVT cell
left. The SLVT round swapped 4 RVT cells to LVT and 10 LVT cells to SLVT on
those. One endpoint, a lane adder path from the replay register, ends at
+32.97 ps, 0.03 ps short of the aim with every logic cell on its path at
SLVT. At sign-off the lane adder's worst path reads +39.2 ps. No swap was taken back for hold, and
sizing and buffering had nothing to do.

Two trials of the stage on H1 came first (runs T0a and T0b). T0a ended its
SLVT round with no swap tried and 12 endpoints still under the aim (+7.6 ps
at worst), because H1's database holds only the RVT and LVT libraries; the
stage now reads the level's cell LEFs that the database lacks. T0b reached
+32.9 ps but took four RVT cells straight to SLVT; the stage now swaps RVT
to LVT first on each path. Both trials kept 159 swaps in their LVT round,
as T1 did.

Worst path of each class at the slow corner (setup) and the fast corner
(hold), ``func`` with ``scan_en`` free, on the router's extraction, from the
stage's log (ps):

==========================  =======  =========  ==========  =======  =========
Class                       H1       after LVT  after SLVT  swaps    hold, T1
==========================  =======  =========  ==========  =======  =========
Projection                  -11.1    +7.6       +33.2       59       +20.9
Lane adder                  -4.2     +14.3      +33.0       63       +17.7
Column reduction            -2.7     +37.6      +37.6       19       +15.0
Weight multiply             0.0      +34.4      +34.4       26       +13.5
Port input or output        +28.8    +33.1      +33.1       6        +14.1
Control and configuration   +54.9    +54.9      +54.9       0        +10.2
Stall to clock-gate         +55.6    +55.6      +55.6       0        +40.2
Scan                        +523     +523       +523        0        +9.1
==========================  =======  =========  ==========  =======  =========

Hold is H1's in every class. Of the 10 SLVT cells, 6 are on the lane
adder and 4 on the projection.

Sign-off
--------

The whole sign-off of T1 (``signoff run signoff/met_asap7_1120.toml
--record``) passed 28 checks, caught 16 of 16 faults and met every goal.
It ended on the goals item alone, because the pending row of release 1.4's
power miss no longer covered a failure, and the row was removed::

    PASS  frozen       7 of 7 items passed, 95 s
    PASS  slack        30 of 30 items passed, 96 s
    PASS  power        3 of 3 items passed, 376 s
    PASS  faults       16 of 16 items passed, 178 s
    FAIL  goals        9 of 10 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row met_asap7_1120:goals:power_mw: remove the row
    figures: ... power_mw=5.6967 period_ns=0.8928 setup_slack_ns=0.036337

The release run (``--release``) at commit 038ce4e, with the row gone::

    PASS  frozen       7 of 7 items passed
    PASS  faults       16 of 16 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS met_asap7_1120: 30 passed; not applicable: macros, antenna, rebuilt, levels

H1, G11 and T1 side by side. Power is the sign-off's at the workload,
typical corner, with the testbench's clock at the level's period (1.0 GHz
for H1); its parts are from ``make power-breakdown``. Setup and hold are
the sign-off's worst.

======================================  ===============  ===============  ===============
Figure                                  H1, 1.0 GHz      G11, 1.12 GHz    T1, 1.12 GHz
======================================  ===============  ===============  ===============
Setup, slow corner                      +100.2 ps        +38.8 ps         +36.3 ps
Hold, fast corner, both modes           +9.1 ps          +10.3 ps         +9.1 ps
Power at the workload (goal)            5.078 (5.12) mW  5.961 (5.76) mW  5.697 (5.76) mW
Clock buffers and clock gates           1.372 mW         1.627 mW         1.538 mW
Registers                               2.543 mW         2.869 mW         2.851 mW
Hold buffers                            0.065 mW         0.070 mW         0.073 mW
Other logic                             1.098 mW         1.395 mW         1.235 mW
Leakage, typical / slow corner          4.7 / 59.3 uW    5.4 / 66.1 uW    4.9 / 60.8 uW
Placed cells (fill and taps aside)      21,438           21,793           21,438
Cell area                               4,064 um2        4,097 um2        4,064 um2
LVT / SLVT cells                        1,945 / 0        2,906 / 0        2,098 / 10
Hold buffers (on scan links)            1,251 (83)       1,209 (80)       1,251 (83)
Clock buffers (root tree)               319 (38)         392 (44)         319 (38)
Clock arrival slow / typical / fast     223 / 155 / 117  227 / 156 / 117  223 / 155 / 117 ps
Port clock skew                         12.0 ps          18.6 ps          12.0 ps
Wire, clock wire                        104.6, 12.0 mm   102.9, 7.6 mm    104.6, 12.0 mm
======================================  ===============  ===============  ===============

H1 at 1.0 GHz scaled to 1.12 GHz gives (5.078 - 0.005) x 1.12 + 0.005 =
5.687 mW. T1 reads 0.010 mW more: the clock, register and hold parts scale
within 0.003 mW each, and the other logic reads 1.235 mW against 1.230 mW
scaled, the cost of the swaps' larger internal energy and input
capacitance. G11's excess over T1, 0.264 mW, lies in the clock tree (73
more buffers) and in the logic of its fresh netlist and repair.

Threshold voltage by unit (``make power-breakdown``, cells without fill and
taps):

========================  ============  =============  =============
Unit                      H1 LVT        G11 LVT        T1 LVT (SLVT)
========================  ============  =============  =============
Window lanes              384 (8.5%)    629 (14.0%)    436 (9.7%)
Column history            432 (11.0%)   646 (16.1%)    458 (5)
Projection                413 (16.9%)   625 (24.4%)    464 (3)
Column reduction          230 (18.2%)   389 (28.7%)    249
Stream input              138           175            143 (1)
Configuration store       109           107            108 (1)
Top level                 197           258            198
Other units               42            77             42
All                       1,945 (9.1%)  2,906 (13.3%)  2,098 (10)
========================  ============  =============  =============

Clean rebuild
-------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` in a clean clone of the
release commit bca6a5a rebuilt H1 and then T1 at 8 threads. The start
check passed, the stage changed the same 173 cells, and T1's DEF equals
the one above (sha256 b55d585d...)::

    SIGNOFF PASS met_asap7_1120: 30 passed; not applicable: macros, antenna, rebuilt, levels
    make signoff: every level, ECO, check and proof passed

Masks
-----

``make masks LEVEL=met_asap7_1120`` compares T1's GDS with H1's, layer by
layer, by a flat XOR (``build/met_asap7_1120/final/masks.txt``)::

    Masks: 45 layers compared, 2 differ: 97/0 SLVT drawing (-0 +10), 98/0 LVT drawing (-10 +163)

Every other layer, metal and via included, is equal, and the sign-off's
``frozen`` item found 173 cells resized, none added, removed or moved, and
no net rerouted.

Not run or not checked
----------------------

The stage was timed on the router's extraction with aims of +33 ps and
+10.6 ps, not on the sign-off's. Sizing and buffering (steps 2 and 3 of the
specification) are described and not written, because swaps closed the
level; a later ECO that needs them must add them with the LOCKED cells and
the routing that the specification gives. Chip-level flat timing of eight
instances was not run.
