Saturated towers as a metal-only ECO
====================================

Release 1.3 makes a tower of 1023 hard at every threshold (specification,
section Saturated towers). The base layers of release 1.2 are taken as
made, so the change is the ECO ``saturated_hard`` on layout run 8 of both
levels (run H1 in the runs table). This record covers the layout and its
sign-off. The proof that the RTL patch changes nothing else is in run record
Confinement of the saturated-tower patch, and the locked testbench on the
ECO netlists in run record Locked testbench on the saturated-tower ECO.

Where the change goes
---------------------

We read stage 2 of every lane on run 8 first, since the detect and the join
lie in front of ``stage2_weight`` and ``stage2_hard``. The ECO stage's
endpoint report gives, before the ECO, at the slow corner in ``func``:

=========  ==============================  ==============================
Kit        ``stage2_weight``, worst lane    ``stage2_hard``, worst lane
=========  ==============================  ==============================
ASAP7      +538 ps (lane 5)                +567 ps (lane 0)
IHP        +2.550 ns (lane 1)              +2.989 ns (lane 0)
=========  ==============================  ==============================

On IHP the hand-off's rcmax extraction reads about 0.1 ns less (+2.45 ns
for lane 1). Both are far above the goal plus a detour and the new gates
(about 80 ps and 0.6 to 0.7 ns), so no detour is buffered.
``stage1_hard``, whose IHP paths had only about 0.35 ns, keeps its cone.

The patches
-----------

``eco/saturated_hard/write_patch.tcl`` wrote both layout patches from the
released database and spare record. Each lane takes one cluster: 9 cells on
ASAP7, 10 on IHP (ECO notes, section Layout). The first ASAP7 patch stopped
``make eco`` at ``unknown net lane2_e7``. In lane 2 the flow had put a hold
buffer (``hold2619``) between bit 7's QN and the inverter ahead of
``stage2_energy``, so the script found no net of the true sense. The script
now follows hold buffers to the inverter and stops with a message when a
bit has no net of the sense it needs, which it did on a spare record
without cluster c02's ``maj`` (``cluster c02 has no free maj for lane 7``).

ASAP7 has 7 lane clusters for 8 lanes. The assignment left lane 0 without
one, and it took column-history cluster c13 at 14.0 um. The farthest lane
clusters are lane 2's c05 (25.7 um) and lane 5's c03 (23.0 um). On IHP every
lane has a lane cluster, the farthest lane 5's c00 at 222 um, and c04, c06
and c09 stay untouched.

Layout
------

``make eco`` on run 8, 4 threads:

======================================  ==================  ==================
Figure                                  ASAP7               IHP
======================================  ==================  ==================
Spares used                             72                  80
Cells retired, added, moved             0                   0
Nets with new pins, routed again        207                 214
Other nets whose wires changed          1                   0
Router violations, wiring faults        0, 0                0, 0
Scan chains against the base table      equal               equal
Masks changed                           M1 to M7, V1 to V6  Metal1 to Metal5,
                                                            Via1 to Via4
Nets that reach the highest layer       17 (M7)             16 (Metal5)
Run time                                41 s                43 s
======================================  ==================  ==================

The nets on M7 belong to the lanes whose clusters lie farthest (lanes 0, 2
and 5) and to ``stage1_hard``'s QN in lanes 0, 1 and 4, which now also runs
to its cluster. On IHP the Metal5 nets are mostly ``stage1_hard`` and energy
bits of lanes 0, 1, 3, 5 and 6.

Stage 2 after the ECO, from the same endpoint report (the worst lane):

=========  ==============================  ==============================
Kit        ``stage2_weight``               ``stage2_hard``
=========  ==============================  ==============================
ASAP7      +326 ps (lane 2), was +538      +353 ps (lane 5), was +567
IHP        +1.608 ns (lane 1), was +2.550  +2.057 ns (lane 0), was +2.989
=========  ==============================  ==============================

Lane 2 on ASAP7 lost the most, 228 ps, with its cluster at 25.7 um. Hold at
these endpoints rose or stayed, since the new paths are longer.

Equivalence first
-----------------

Before any timing work we ran the sign-off's ``equiv`` and ``rtl`` items on
the first ECO database of each kit against the patched RTL, resynthesised by
the frozen script (``make eco-synth``)::

    PASS  equiv        5 of 5 items passed, 28 s        (ASAP7)
    PASS  rtl          5 of 5 items passed, 46 s
    PASS  equiv        5 of 5 items passed, 19 s        (IHP)
    PASS  rtl          6 of 6 items passed, 74 s
        note: not a full proof: 2 of 20369 compare points rest on 20000 random cycles
        (g_lane[6].u_window_lane.stage1_hard, g_lane[7].u_window_lane.stage1_hard)

``equiv`` has no undecided point on either kit. The two IHP points in
``rtl`` are the same ones as in release 1.2, since ``stage1_hard`` keeps its
cone.

Sign-off
--------

Whole sign-off of each variant (``signoff run
signoff/LEVEL_saturated_hard.toml``). The first ASAP7 run failed only the
record, which had no row for the new configuration. The runs with
``--record`` then gave::

    SIGNOFF PASS met_asap7_saturated_hard: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    SIGNOFF PASS met_ihp_saturated_hard: 30 passed; not applicable: macros, rebuilt, levels, record

Every fault of both configurations was caught (8 of 8), the two new ones on
the saturation term among them, each failing the ``directed`` run at its
event 4. ``[frozen]`` passed with the base layers, ports, pins, pin order,
outline and clock tree kept, and counted 0 cells added, removed, moved or
resized, and 208 and 214 nets rerouted. Mutants are 28 of 30 and 19 of 20
on both, with release 1.2's three survivors and none in the new lines, and
line and branch coverage is 100%.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - ASAP7, 1.2
     - ASAP7, 1.3
     - IHP, 1.2
     - IHP, 1.3
   * - Workload power, typical (goal)
     - 5.070 mW
     - 5.078 mW (5.12)
     - 29.275 mW
     - 29.301 mW (29.47)
   * - Setup, ``func``, slow
     - +102.6 ps
     - +100.2 ps
     - +0.294 ns
     - +0.294 ns
   * - Hold, both modes, fast
     - +9.1 ps
     - +9.1 ps
     - +0.056 ns
     - +0.056 ns
   * - Mean clock arrival, slow
     - 223.0 ps
     - 223.0 ps
     - 1.387 ns
     - 1.387 ns
   * - Port-register skew
     - 12.0 ps
     - 12.0 ps
     - 71 ps
     - 69 ps
   * - Wire length
     - 103.3 mm
     - 104.6 mm
     - 1,469.7 mm
     - 1,479.1 mm

Power rose by 8 uW on ASAP7 and 26 uW on IHP, the spares' new switching
and the longer wires of the energy bits, and stays inside both goals. The
worst setup path of both levels is still a tower input into the stream
input's cut flags, timed from the register clock pin that the port budgets
name. On ASAP7 it moved from ``tower_data[231]`` (+102.6 ps) to
``tower_data[141]`` (+100.2 ps). Neither path's nets were routed again, and
we did not trace which changed wire nearby moved it.

``make check-eco-scan`` shifted a pattern through all 16 chains of each
variant's netlist with the traced chain table (``SCAN SHIFT PASS: 16
chains, 6762 flops, 416 bits through each`` on both kits).

The spares left free in each unit, and the lane regions left without a
NAND, NOR, AND, OR, majority, AOI21 or AO22 cell on ASAP7, are listed in the
integration notes, section ECOs.

Hand-off
--------

``make handoff VARIANT=saturated_hard`` built both sets, ``check-views``
and ``check-lef`` passed on them, and ``make compare-handoff`` found the pin
order, the chain table and the LEF's pins and outline equal to release
1.2's. The LEF's obstructions changed on M3 to M7 (ASAP7) and Metal2 to
Metal5 (IHP), as the routed shapes did.

Not checked
-----------

- The IHP variant's release run leaves out the deck's extra rules, as the
  base level's does. The whole run passed them.
- The ECO was not tried with a buffered detour, since no path needed one.
