Layout run 8, spare cells
=========================

Run 8 is release 1.1's layout flow with spare-cell clusters in the base
layers (specification, section Spare cells and ECOs) and, on IHP, the ECO
timed on the sign-off's parasitics (record ECO extraction). The clusters
are inserted after global placement, once the scan chains are stitched, so
the chains and their lengths are the same as in release 1.1. Both chain
tables and both pin-order files of the hand-off set are byte-identical to
release 1.1's.

Insertion
---------

From the insertion step's report in the global placement log:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - ASAP7
     - IHP
   * - Clusters (lanes, column history, reduction, projection,
       accumulators, configuration, input and output)
     - 32 (7, 7, 2, 3, 2, 8, 3)
     - 43 (11, 9, 3, 5, 1, 11, 3)
   * - Spare cells, area
     - 736, 80.25 um²
     - 1,032, 12,951 um²
   * - Share of release 1.1's placed cell area
     - 2.03%
     - 2.01%
   * - Farthest logic cell from a cluster centre, at insertion
     - 14.6 um (bound 15 um)
     - 146.6 um (bound 150 um)
   * - Centres moved to meet the bound
     - 4, 10.7 um in all
     - 1, 6.6 um
   * - Design clock gates that clock the spares
     - 24
     - 33

Per-unit k-means alone left the port buffers and the logic along the die's
edges beyond the bound, by 3.6 um on ASAP7 and by 2 to 12 um on IHP,
so the nearest centre moves towards the farthest cell until every cell is
inside. ``make check-spares`` on the final layout measures 14.55 um and
149.04 um from each cell's centre, and finds every spare at its recorded
place, LOCKED, with its inputs on tie cells of 6 loads (36 low inputs over
six tie-low cells a cluster), 12 free low pins and 8 (ASAP7) or 15 (IHP) free
high pins in each cluster, its outputs open, and its clock from a listed
low-duty gate. The repairs after placement reported the 192 (ASAP7) tie
outputs as constant and left them, so no tie net was buffered.

A bound of 100 um on IHP, which the plan's review first proposed, was tried
and given up. With 43 clusters the step moved a centre 43 times and still
left ``u_config_store.g_entry[29].value[4]`` 120.5 um from every centre, and
with 48 clusters 110.5 um remained. A model of the same placement on release
1.1's final DEF (k-means by unit, then a cluster at the farthest cell) left
110 um even with 64 clusters, the 3% limit. The configuration table and the
lanes spread over most of the 1,100 um die, and each unit keeps its share, so
the bound stays at 150 um with the detour driven by the cluster's buffer on
paths with little slack (specification, section Spare cells and ECOs).

Figures against release 1.1
---------------------------

Whole sign-off of run 8 with the record renewed (``signoff run ... --record``):
``SIGNOFF PASS met_asap7: 28 passed`` and ``SIGNOFF PASS met_ihp: 29
passed``, record not applicable in a recording run. Power is the workload
run's at the typical corner in ``func``; buffers, hold buffers and clock
wire come from ``make power-breakdown`` on the same data.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ASAP7 1.1
     - ASAP7 1.2
     - IHP 1.1
     - IHP 1.2
   * - Power (goal of 1.2)
     - 5.061 mW
     - 5.070 mW (5.16)
     - 28.893 mW
     - 29.275 mW (29.47)
   * - Clock, registers, other logic
     - 1.38, 2.54, 1.14 mW
     - 1.37, 2.54, 1.16 mW
     - 6.28, 17.64, 4.97 mW
     - 6.60, 17.66, 5.01 mW
   * - Placed cells (goal of 1.2)
     - 20,531
     - 21,438 (21,472)
     - 29,651
     - 30,528 (30,980)
   * - Cell area without fill
     - 3,963 um²
     - 4,064 um²
     - 643,081 um²
     - 656,290 um²
   * - Hold buffers (on scan links)
     - 1,045 (66)
     - 1,251 (83)
     - 238 (0)
     - 220 (0)
   * - Clock buffers, routed clock wire
     - 352, 11.62 mm
     - 319, 11.97 mm
     - 1,339, 121.7 mm
     - 1,272, 121.4 mm
   * - Setup at slow, func
     - +66.5 ps
     - +102.6 ps
     - +0.331 ns
     - +0.294 ns
   * - Hold at fast, both modes
     - +10.2 ps
     - +9.1 ps
     - +0.058 ns
     - +0.056 ns
   * - Mean clock arrival, slow
     - 227 ps
     - 223 ps
     - 1.499 ns
     - 1.387 ns
   * - Port registers from the mean, slow
     - 10.7 ps
     - 12.0 ps
     - 59 ps
     - 71 ps

The spare cells themselves draw 0.25 uW on ASAP7 and 1.46 uW on IHP in the
sign-off's power report (the registers and clock gates 0.18 and 1.36 uW),
inside the plan's bound of 2.3 and 13 uW. The rest of the change in power
comes with the new placement. On IHP the lanes' clock branches draw 0.28 mW
more than in release 1.1 and the tree is 67 buffers smaller, and on ASAP7
the hold buffers on input ports rose from 799 to 822 and on functional paths
from 180 to 346. Control layouts on ASAP7 with 31 and 33 clusters, and with
no spare register or clock gate, gave 1,137, 1,078 and 1,152 hold buffers,
so the count moves with the placement rather than with the spare clocks.

The first IHP layout with spares still had release 1.1's ECO aim of 0.6 ns,
and its whole sign-off read 29.512 mW, over the goal, with setup at
+0.487 ns. With the ECO timed on the sign-off's parasitics and aiming at
+0.16 ns, run 8 resized fewer cells and read 29.275 mW. The first ASAP7
layout with spares is run 8 itself: the DEF came out identical when built
again.

Not checked
-----------

The spare cells were only checked as built. A functional ECO that uses
them has not been made; the rehearsal ECO (record Metal-only ECO rehearsal)
keeps the function. Timing-only sign-off of an early layout was replaced by
the whole sign-off of the first layouts with spares, which is where the
spare power was first seen. The hold-buffer rise on ASAP7 (206 more than in
release 1.1) was not reduced; it stays inside the goals.
