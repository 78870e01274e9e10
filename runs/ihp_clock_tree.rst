Layout run 6: the IHP clock network
===================================

In layout run 5 the IHP clock network drew 9.25 mW of the workload's 33.76 mW
and took 185 mm of routed wire for 6,762 registers. Of these, 6,742 sit behind
the 180 clock gates, and each gate has a tree of its own. Run 6 keeps the
netlist, the floorplan and the placement guides of run 5 and changes only the
placement of each gate's registers and the settings of the tree.

Cause
-----

We measured the clock nets of run 5's final layout by class, with each
segment's length and the via stacks between layers. ``make power-breakdown``
counts only the centre lines of the segments and reads 181.8 mm for the same
nets, so figures of the two differ by about 2%. In every class
the routed wire is a little shorter than the spanning trees of its nets (0.91
to 0.98 of them), so the tree has no detours for balance. The wire lies in
the trees behind the gates:

============================================  ========  =========
Class (run 5, final layout)                   Nets      Wire
============================================  ========  =========
Root trunk, clk to the last buffers           8         2.7 mm
Nets to the gates and 20 ungated registers    36        11.6 mm
Gate outputs                                  180       3.9 mm
Trunks behind the gates                       246       62.1 mm
Leaves behind the gates                       1,025     104.5 mm
============================================  ========  =========

Placement put each register beside its data, wherever the other registers
of its gate went. After placement the registers of one gate spanned a
median of 346 um (half perimeter, 592 um at the 90th percentile, 1,347 um at
most). The spanning trees over each gate's registers add up to 118 mm, where
one spanning tree over all registers is 61 mm, because the groups of
different gates lie on top of each other. The 72 table entries of 24
registers each took 66 mm and 377 buffers on their own.

The other suspects were measured too and ruled out:

* The tree builder moves every gate onto the centroid of its registers (by
  177 um on average in run 5), so where placement leaves a gate does not
  matter to the tree.
* Leaves held 6.6 registers on average, near the fewest that eight sinks per
  leaf allow within each gate's group (876 leaves against 1,025). Their span
  (median 73 um, 131 um at the 90th percentile) follows the scattered
  registers, so a limit on the cluster diameter would only add leaves.
* The trunks run on Metal4 and Metal5 as planned. The longest root net,
  1.9 mm from one 16x buffer, draws 0.12 mW with its buffer.

The table and the header banks hardly ever clock in the workload, so their
wire costs area and routing rather than power. Power goes where the clock
runs, and there the cells count more than the wire. By the sign-off's power
report of run 5, the buffers behind the gates drew 6.6 mW: every tree takes
the root cell, so a 16x buffer stood behind each gate (176 of them), and the
1,025 leaves were 4x buffers, which spend twice the energy of a 2x buffer on
each edge. The tree up to the gates drew 1.7 mW and the gates 1.0 mW.

Fix
---

* Placement (``CLOCK_GATE_NET_WEIGHT`` in the IHP settings, applied by the
  placement guides): each gate's output net gets a weight of 5 in global
  placement. The median span of a gate's registers fell to 143 um, and the
  spanning trees over the gates' groups to 68 mm in the final layout. The
  other nets took 8% more wire after placement. The setting is absent on
  ASAP7, whose placed database came out identical with and without the new
  part of the script.
* Tree (``CTS_ARGS``): the root cell, which every tree behind a gate takes
  too, is a 4x buffer, and the leaves may use 2x buffers.
* Skew bound of 300 ps, the specification's bar for port registers against
  the mean arrival, in place of 150 ps. At this bound the builder skews the
  tree for timing where that saves buffers, and repair after the tree takes
  up hold.

Trials
------

All trials start from run 5's floorplan and take the flow through the clock
tree and its repair. Power is the flow's estimate at the typical corner on
placement wires, with each gate's output activity from the workload run. It
read 9.71 mW for run 5's tree, against the sign-off's 9.25 mW on the final
layout.

=====  ================  ===========================  =======  ========  =========  =========
Trial  Placement         Tree                         Buffers  Tree      Latency    Clock
                                                               wire      at slow    power
=====  ================  ===========================  =======  ========  =========  =========
C1     run 5             run 5                        1,314    179 mm    1.26-1.38  9.71 mW
C2     run 5             4x root                      1,286    178 mm    1.43-1.54  8.85 mW
C3     run 5             skew 300 ps                  1,290    176 mm    1.21-1.40  9.25 mW
C4     run 5             4x root, 2x leaves, 300 ps   1,286    180 mm    1.43-1.55  7.90 mW
C5     weight 5          run 5                        1,304    116 mm    1.33-1.52  9.30 mW
C6     weight 5          4x root                      1,306    116 mm    1.46-1.61  8.23 mW
C7     weight 5          4x root, 2x leaves           1,360    116 mm    1.50-1.63  8.07 mW
C8     weight 5          4x root, 2x leaves, 300 ps   1,240    111 mm    1.34-1.52  6.98 mW
C9     weight 5          2x root, 2x leaves, 300 ps   1,313    113 mm    1.46-1.61  7.35 mW
C10    weight 5          1x leaves too, 300 ps        1,541    117 mm    1.44-1.62  7.64 mW
C11    weight 5          8x root, 2x leaves, 300 ps   1,280    116 mm    1.36-1.57  7.87 mW
C12    run 5             no root cell named           1,307    178 mm    1.38-1.49  8.98 mW
=====  ================  ===========================  =======  ========  =========  =========

C1 gave run 5's database again, bit for bit. C7 with a bound of 250 ps built
the same tree as with 150 ps: the builder skews on purpose only where that
pays, and at 250 ps it did not. C6 went to the final layout and the sign-off
read 32.52 mW (clock 7.88 mW). C8 is run 6. A weight of 10 (trial P4, placed
only) shrank the gates' groups to 56 mm of spanning tree but cost 13.5% more
wire on the other nets. A distance of 600 um between tree buffers on top of
C8 left the long sequencer net below whole.

Run 6
-----

``make final LEVEL=met_ihp`` built run 6 from the floorplan on, and gave C8's
database again. Sign-off figures come from ``signoff run --only`` with the
checks power, slack, clocks, electrical, placement, routing and antenna,
which all passed on the final DEF. Run 5's come from its whole sign-off.
The level's steps of CI passed too: ``make place equivalence`` (the placed
netlist is proved equal to the RTL), ``checks/floorplan.py`` and the early
sign-off on the placed DEF.

=============================================  ===============  ===============
Figure                                         Run 5            Run 6
=============================================  ===============  ===============
Power, workload (sign-off)                     33.76 mW         31.13 mW
Clock network power (sign-off)                 9.25 mW          6.65 mW
Register and logic power (sign-off)            19.15, 5.36 mW   19.06, 5.41 mW
Clock buffers, 16x/8x/4x/2x                    196/142/976/0    10/56/183/991
Clock wire, routed                             184.8 mm         115.7 mm
... root trunk                                 2.7 mm           2.1 mm
... nets to the gates and ungated registers    11.6 mm          13.1 mm
... gate outputs                               3.9 mm           4.5 mm
... trunks behind the gates                    62.1 mm          33.6 mm
... leaves behind the gates                    104.5 mm         62.4 mm
Mean clock arrival, slow/typical/fast          1.32/0.85/0.58   1.42/0.89/0.59
(sign-off)                                     ns               ns
Clock skew; port registers from the mean       176 ps; 98 ps    193 ps; 106 ps
(sign-off)
Clock slew at the registers, typical           75 ps            96 ps
Setup, slow, func/shift (flow)                 +0.291/+7.442    +0.299/+7.525
                                               ns               ns
Hold, fast, func/shift (flow)                  +0.048/+0.048    +0.051/+0.051
                                               ns               ns
Setup, slow; hold, fast (sign-off)             +0.224; +0.040   +0.205; +0.050
                                               ns               ns
Placed cells; hold buffers                     29,433; 105      29,460; 227
Cell area                                      651,986 um2      639,772 um2
Wire of all nets (sign-off routing)            1,454.6 mm       1,465.7 mm
=============================================  ===============  ===============

The clock nets of run 5 (left) and run 6 (right), drawn from the final DEF
by ``flow/common/clock_image.tcl``, with the tree up to the gates in yellow
and the trees behind the gates in purple:

.. image:: ../doc/images/met_ihp_clock_run5.png
   :width: 45%

.. image:: ../doc/images/met_ihp_clock_run6.png
   :width: 45%

The port check (``make check-skew``) puts the port registers within 76 ps
of the mean at the slow corner and 36 ps at the fast one, against the bar of
300 ps. The clock tree is now 0.10 ns later at the slow corner, and the port
budgets follow it, as the constraints count from the mean arrival.

Layout run 7, on the RTL with the narrowed gating, showed that the bound
of 300 ps does not always pay. There the builder skewed the tree on purpose
and made 1,757 clock buffers with 7.67 mW of clock power, where the balanced
tree that it builds at 250 ps has 1,339 and the workload drew 1.4 mW less.
The bound is 250 ps from run 7 on (run record Release 1.1).

Open points
-----------

* The sequencer gate clocks the column-select copies of all eight lanes,
  35 registers spread across the die. Its 4x root now drives a 1.05 mm net,
  and the slew at the five leaf buffers there is 0.227 ns at the slow corner
  and 0.149 ns at the typical one (the flow's SPEF). The register clock pins
  see at most 0.149 ns at slow and 0.100 ns at typical, within the tree's
  aim of 0.2 ns, and the sign-off's clock-pin slew is 96 ps. An 8x root on
  every tree (C11) kept every pin of the tree under 0.17 ns in the estimate
  after the tree, for 0.9 mW more.
* Repair after the skewed tree added 127 hold buffers (88 in run 5) and
  repair at global route another 100 (17), 227 in all against 105.
* The whole sign-off, the drc, lvs, ir and netlist checks, the hand-off
  views and ``make checks`` other than ``check-skew`` were not run on
  run 6. The integration notes and the README still give run 5's mean
  arrival, port-register skew and power.
