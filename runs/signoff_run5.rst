Sign-off of layout run 5 under the final limits
===============================================

Layout run 5 is run 4 built again after the outline became a fixed setting
of the flow. The box side now comes from ``FLOORPLAN_BOX_SIDE`` (89.316 um
and 1,107.84 um) instead of from the netlist's cell area, and both levels
came out with the same DEF, netlist and SPEF as run 4, line for line apart
from the dates. The final limits plan 24,400 and 33,000 cells after trial
synthesis and hold the bounding box of the L to the outline frozen with the
RTL. The configuration now also plants 13 faults on each level: the five
design hazards of the review, and the broken inputs of the own checks.

Both whole runs were made at commit 33d4205 with ``-j 8``, one after the
other::

    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels

They took 12.0 and 15.0 minutes. The ``goals`` check passed 5 of 5 items on
both, the outline goal among them (die_area_um2 = 7,977.35 and 1,227,309),
``size`` passed with 18,265 and 23,881 logic cells against 1.5 times the
planned size, and ``faults`` passed 13 of 13 (159 s and 83 s). The
``record`` check passed 17 of 17 items against ``runs/signoff.csv``. No
figure moved from run 4, so that file is unchanged. The project's own
checks then passed on both levels (``make checks``), and ``make
checks-demo`` saw each of them fail on its broken input::

    CHECKS PASS: check-scan check-xcheck check-random-start check-slvt check-skew check-views check-lef
    CHECKS PASS: check-scan check-xcheck check-random-start check-tm2 check-skew check-views check-lef

=========================  ==========  ==========  ==========  ==========
Figure                     met_asap7   met_asap7   met_ihp     met_ihp
                           run 4       run 5       run 4       run 5
=========================  ==========  ==========  ==========  ==========
Setup, func, slow          +44.1 ps    +44.1 ps    +0.224 ns   +0.224 ns
Hold, func, fast           +7.6 ps     +7.6 ps     +0.040 ns   +0.040 ns
Setup, shift, slow         +4.24 ns    +4.24 ns    +7.44 ns    +7.44 ns
Logic cells (size check)   18,265      18,265      23,881      23,881
Placed cells               22,132      22,132      29,433      29,433
die_area_um2               7,977.35    7,977.35    1,227,309   1,227,309
Static IR drop             0.31%       0.31%       0.09%       0.09%
Power, workload            5.68 mW     5.68 mW     33.8 mW     33.8 mW
Clock slew, typical        42 ps       42 ps       75 ps       75 ps
Port-register skew         8.0 ps      8.0 ps      98 ps       98 ps
Mutants (all, control)     29/30,      29/30,      28/30,      28/30,
                           19/20       19/20       19/20       19/20
=========================  ==========  ==========  ==========  ==========

Worst paths
-----------

The excerpts below come from the sign-off's own reports of these runs
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, five paths each). Hold
in ``shift`` gives the same five paths as in ``func`` on both kits, since the
hold check does not depend on the period and the sign-off checks the scan
inputs in both modes.

ASAP7, setup in ``func`` at SS:

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 12 18

   * - Path
     - Start
     - End
     - Slack
     - Class
   * - 1
     - ``u_projection.round_first``
     - ``u_projection.total[24]``
     - +44.1 ps
     - projection
   * - 2
     - ``g_lane[3].u_window_lane.stage2_weight[2]``
     - ``g_lane[3].u_window_lane.stage3_low[13]``
     - +57.7 ps
     - weight multiply
   * - 3
     - ``g_lane[0].u_window_lane.stage2_weight[6]``
     - ``g_lane[0].u_window_lane.stage3_high[13]``
     - +62.3 ps
     - weight multiply
   * - 4
     - ``g_lane[5].u_window_lane.stage2_weight[2]``
     - ``g_lane[5].u_window_lane.stage3_low[13]``
     - +65.1 ps
     - weight multiply
   * - 5
     - ``result_stall``
     - ``u_config_store.u_group_gate`` enable
     - +65.6 ps
     - stall to clock-gate enable

Path 1 spends 120 ps in two buffers that carry ``round_first`` to 37 loads
and about 600 ps in a carry chain of fifteen adder, majority and AND-OR
cells.
Paths 2 to 4 are a lane's nibble product: ``stage2_weight`` drives 16 loads
(147 ps from the clock) and fourteen adder and majority cells follow. Path 5 is the stall
from its port, at 50% of the period after the reference register's clock,
through four buffers and the AND and OR in front of the gate's enable.

ASAP7, hold in ``func`` and ``shift`` at FF: five scan-input paths, from
+7.6 ps to +8.9 ps, each a register's QN straight to the next register's SI
(``u_event_header.g_lane[1].soft_q[16]`` to
``u_column_history.g_lane[1].energy_newer_q[7]``, +7.6 ps, then
``u_stream_input.replay_first[7]`` to ``u_column_history.g_lane[5].newer_q[35]``,
``u_event_header.g_lane[0].hard_q[18]`` to ``next_soft_q[2]``,
``u_config_store.g_entry[47].value[13]`` to ``g_entry[46].value[13]`` and
``u_event_header.g_lane[0].threshold_q[13]`` to
``u_column_history.g_lane[1].older_q[20]``). The data path is 38 ps of
clock-to-output and no wire to speak of. The margin is set by the clock: the
capturing register's gate branch arrives 23 ps after the launching one's.

IHP, setup in ``func`` at slow:

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 12 18

   * - Path
     - Start
     - End
     - Slack
     - Class
   * - 1
     - ``u_config_store.entry[20]``
     - ``u_projection.slice[165]``
     - +0.224 ns
     - projection
   * - 2
     - ``u_config_store.entry[20]``
     - ``u_projection.slice[163]``
     - +0.228 ns
     - projection
   * - 3
     - ``u_config_store.entry[20]``
     - ``u_projection.slice[162]``
     - +0.248 ns
     - projection
   * - 4
     - ``u_config_store.entry[20]``
     - ``u_projection.slice[161]``
     - +0.256 ns
     - projection
   * - 5
     - ``result_stall``
     - ``u_config_store.u_group_gate`` enable
     - +0.267 ns
     - stall to clock-gate enable

Paths 1 to 4 carry one bit of the selected table entry into the projection's
multiply slices. The entry register drives 70 fF at 0.37 ns of slew (0.63 ns
from the clock), and four unit-size NOR and inverter stages of fanout 6 and
7 follow at 0.26 to 0.51 ns each, so the first 2.07 ns, the register's own 0.63 ns
included, go to fanout before the arithmetic starts. Path 5 is the stall from its port through eight
buffer, inverter and NOR stages (1.06 ns) to the gate's enable. The gate sits at
the root of the tree, so its clock arrives 0.80 ns before that of the
register that the port budget counts from.

IHP, hold in ``func`` and ``shift`` at fast: five port paths, from
+0.040 ns to +0.049 ns. The worst is ``scan_in[1]`` into the scan input of
``u_config_store.g_entry[6].value[17]``. The other four run from
``tower_data[140]``, ``[120]``, ``[160]`` and ``[130]`` through one input
buffer (0.04 ns) into the input slice registers, whose gated clock arrives
after the reference register's, with the input's earliest arrival at zero.

Worst path of each class
------------------------

``runs/path_classes.py`` sorts every endpoint of a run's timing tables
(``sta.tsv``) into the classes below by the names of its start and end, and
prints the worst of each. Its output for these runs, in ns:

==========================  ===========  ===========  ===========  ===========
Class                       ASAP7 setup  ASAP7 hold   IHP setup    IHP hold
                            func, SS     func, FF     func, slow   func, fast
==========================  ===========  ===========  ===========  ===========
stall to clock-gate enable  +0.0656      +0.0527      +0.2665      +0.3126
port input or output        +0.0685      +0.0111      +0.3462      +0.0404
scan                        +0.6662      +0.0076      +2.1123      +0.0877
lane adder                  +0.0694      +0.0168      +0.2849      +0.1662
weight multiply             +0.0577      +0.0117      +0.7093      +0.1298
column reduction            +0.0861      +0.0162      +0.5063      +0.1776
projection                  +0.0441      +0.0175      +0.2244      +0.1560
control and configuration   +0.1359      +0.0091      +0.3053      +0.1155
==========================  ===========  ===========  ===========  ===========

A path whose end is a clock gate's enable is a stall path; one that starts or
ends at a port is a port path; one that ends at a scan input is a scan path.
The lane adder holds the three-row sums of the column history and the first
lane stage (block sum and threshold). The weight multiply holds the other
lane stages, and the last class is the stream input, the header banks, the
table and the result output. The ``scan`` class in setup is the scan-input
paths that the sign-off times in ``func`` too.

The next 5%
-----------

On ASAP7, 5% more frequency takes 50 ps from every path. The projection's
rounding add (+44 ps) would fail first, followed closely by the weight
multiply (+58 ps), the stall to the gate enables (+66 ps), the input ports
(+69 ps) and the lane adder (+69 ps), so the gain is small unless several
classes move. The rounding add moves by taking ``round_first`` out of the
carry chain: register the rounding increment one stage earlier, or give the
flag its own copy for the top bits, which removes the 120 ps of fanout
buffers. The weight multiply moves by sizing or duplicating
``stage2_weight``, whose 16 loads cost about 50 ps over a lightly loaded
register.

On IHP, 5% takes 0.25 ns. The projection's table read (+0.224 ns) would
fail and the stall to the gate enables (+0.267 ns) would be left with
17 ps. The table read moves without an RTL change: the selected entry bit
drives its 70 fF and its unit-size fanout cells, which the repair left
alone because the path met the clock. A setup margin in the repair, or a
buffer tree from each entry bit, takes back part of those 2.07 ns. The
stall path moves by feeding the gates that sit at the root of the tree from
a buffer tree placed at the stall pin, so the eight stages become three or
four.

Not run
-------

The hold excerpts cover the five worst paths of each report only, and the
classes come from register and pin names, not from a trace of each path.
No change above was tried.
