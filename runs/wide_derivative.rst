Derivative for a wider link receiver
====================================

Level ``met_asap7_wide`` is release 1.3's function on ASAP7 in a box of
100.872 x 89.316 um whose notch, for a wider link receiver, takes two thirds
of the width and half the height (specification, section Derivative for a
wider link receiver). Runs W1 onwards are its layouts, each built by
``make final final_timing LEVEL=met_asap7_wide`` from the netlist on, and
K1 onwards are controls: the same netlist and flow in the product's L
(``FLOORPLAN_BOX_WIDTH=89.316 FLOORPLAN_NOTCH_X=44.658 NOTCH_WEST_ROWS=12``
on the make command line, in a build folder of their own). Every figure of
power below is the sign-off's, read on the routed layout by
``signoff run signoff/met_asap7_wide.toml --only power,slack,clocks`` with
its own ``--out``, and split by ``make power-breakdown``.

Netlist
-------

The level takes the product's synthesized netlist, run 8's, and adds the
saturated-tower term to each lane as eight ordinary cells
(``flow/asap7/saturation_gates.py``). ``runs/compare_netlists.py`` against
run 8's netlist finds every unit unchanged but the lanes, and in each lane
the same full adders, majority, XOR2 and AND2 gates as run 8's::

    unit                       base  variant  change  area base  area variant  change
    g_lane[N].u_window_lane   4,304    4,368     +64      678.5         684.8    +6.3
    total                    18,198   18,262     +64     3228.4        3234.7    +6.3

    lane       base  variant        FA     MAJ      XOR2      AND2
    g_lane[1]   533      541  78 -> 78  7 -> 7  19 -> 19  34 -> 34
    g_lane[6]   539      547  82 -> 82  2 -> 2    9 -> 9  29 -> 29

The added cells are 40 NOR2, 8 NAND2, 8 NAND3 and 8 OA21. The netlist has
18,262 cells against the planned 24,400 of the specification's limits.
The sign-off's ``equiv`` and ``rtl`` checks proved it against the patched
RTL in the whole sign-off of W1 (below).

Placement (run W1)
------------------

.. image:: ../doc/images/met_asap7_wide_placed_w1.png
   :width: 400
   :alt: Placed layout of run W1

The placed picture of W1 (``make images``) shows the lanes (green and
yellow, alternately) in bands along the notch, three on its west edge and
five under its south edge, the corner group (red) south-west of the inner
corner, the table and projection (cyan, magenta) in the free part of both
arms, and the result register at the east end. The placement log gives the
regions::

    Guides: inner corner of the core at (32.508, 43.470)
    Guides: regions at the mean density of 67.3 %
    Guides: lane_0      1144 cells,   253.0 um2 in   376.1 um2
    Guides: lane_3      1164 cells,   256.0 um2 in   380.5 um2
    Guides: lane_7      1170 cells,   258.3 um2 in   383.9 um2
    Guides: corner      1694 cells,   268.8 um2 in   399.6 um2
    Guides: result       335 cells,    54.6 um2 in    81.2 um2
    Spare cells: 32 clusters, 736 cells, 80.25 um2, 2.10% of the placed logic area of 3821.7 um2
    Spare cells: farthest logic cell input185, 14.9 um from a cluster centre (bound 15 um)

At placement, with the flow's constraints (30 ps of uncertainty and the 5%
derate) and wires estimated from the placement, the slow corner's worst
setup slack was +72.9 ps and no endpoint failed. The worst path of each
class at the slow corner, as ``make slack-table SLACK_LAYOUT=placed`` and
``runs/path_classes.py`` give them, with the distance between the path's
ends::

    stall to clock-gate enable    0.2085 ns   85.9 um apart  result_stall -> u_config_store.u_control_gate.u_cell/ENA
    port input or output          0.1349 ns   11.8 um apart  tower_data[151] -> u_stream_input.g_slice[5].cut_q[0]$_DFF_P_/D
    header banks and lanes        0.6011 ns   99.3 um apart  u_event_header.next_threshold[9]$_DFF_P_/QN -> u_event_header.g_lane[0].threshold_q[9]$_DFF_P_/D
    lane adder                    0.0965 ns   12.4 um apart  u_column_history.row_phase[0]$_DFF_P_/QN -> g_lane[3].u_window_lane.stage1_hard$_DFF_P_/D
    weight multiply               0.0819 ns    9.3 um apart  g_lane[5].u_window_lane.stage2_energy[3]$_DFF_P_/QN -> g_lane[5].u_window_lane.stage3_high[12]$_DFF_P_/D
    column reduction              0.0729 ns   10.6 um apart  u_column_reduce.partial_soft[0]$_DFF_P_/QN -> u_column_reduce.column_soft[14]$_DFF_P_/D
    projection                    0.1137 ns   20.5 um apart  u_config_store.entry[1]$_DFF_P_/QN -> u_projection.slice[22]$_DFF_P_/D
    control and configuration     0.1881 ns   45.9 um apart  u_column_reduce.g_copy[5].valid_q$_SDFF_PP0_/QN -> u_config_store.entry[22]$_DFF_P_/D

The two block-wide classes have the most slack, though their ends lie 86
and 99 um apart: the stall from the east edge to the configuration table's
gate on the far side of the south arm, and the seed threshold from its
shared register to lane 0's bank at the north end of the west arm. The
tightest classes are the column reduction and the weight multiply, which
are local. The placement was therefore routed as it stood.

First layout and control (runs W1 and K1)
-----------------------------------------

W1 routed with no overflow after the global route's extra iterations and no
router violation. Its whole sign-off (``signoff run
signoff/met_asap7_wide.toml``, not recorded) passed 27 checks, among them
``equiv``, ``rtl``, ``gatesim``, ``drc``, ``lvs``, ``ir`` and all 16 faults,
and failed only the power goal (5.1609 mW, at most 5.12) and the record,
which had no row for the level yet. K1 is the same netlist and flow in the
product's L. In mW:

==========================  ======  ======  ======
Part                        H1      W1      K1
==========================  ======  ======  ======
Clock buffers and gates     1.372   1.456   1.500
Registers                   2.543   2.529   2.538
Hold buffers                0.065   0.060   0.065
Other logic                 1.098   1.116   1.100
Total                       5.078   5.161   5.201
Root-tree buffers           38      46      61
Root nets to the gates      22      36      40
==========================  ======  ======  ======

The netlist's excess is gone: K1's other logic reads 1.100 mW against
H1's 1.098 mW and G15's 1.228 mW, with the 64 added cells. What is left is
the clock tree, whose root the tree builder made anew in each layout: 36
and 40 nets to the gates, where H1 has 22.

Clock root (runs W2 to W9)
--------------------------

``flow/asap7/wide_clock_root.tcl`` plans the root before the tree builder
runs and hands the builder only the nets behind the gates
(``-clk_nets``). The trials changed the hook for these reasons:

- W2: the hook's buffers and nets shared names, and the power check could
  not load the netlist. They were renamed ``clkbuf_root_*`` and
  ``clknet_root_*``.
- W3 (5.192 mW, clock 1.455 mW): no gain. The gates stayed where placement
  had put them, 11.5 um (median) from the centre of their registers, so the
  trees behind them took 3.7 mm more wire. From W4 the hook moves each gate
  to its registers' centre, as the tree builder does with its own root
  (1.409 mW).
- W5: the root cell of ``CTS_ARGS`` had gone to the head of every tree
  behind a gate (324 of 327 buffers). The hook now gives it to the trunk
  only (1.379 mW). The gates are grouped by their registers' centre, which
  moved at most 0.44 um between 32 and 33 clusters in a trial placement,
  where the gates themselves moved up to 1.6 um, so the groups do not
  follow the spares.
- W6 and W7: the sinks that need no tree of their own (the 20 registers'
  buffer and two small gates) take their clock one level later through a
  small buffer, and the root nets get double spacing. Port skew fell from
  42.5 to 15.1 ps and the clock to 1.367 mW. Hold at sign-off was +5.0 ps,
  on ``scan_in[14]`` to a header bank's scan input: the route took it from
  the 10 ps that the tree's repair left, and the product's ECO margin of
  3 ps let it stand.
- W8: the ECO aims at 10 ps of hold. 311 hold buffers for two endpoints
  gave +12.7 ps and 5.123 mW, still 0.003 mW over the goal. W9 is W8 with
  33 clusters: the same root nets and members, and 1.328 mW of clock.

The root of W8 drives the 187 gates through 15 nets of 3 to 14 gates, with
21 buffers in all, against W1's 36 nets of 1 to 9 and 46 buffers. The root
draws 0.402 mW against W1's 0.517 mW. The rest of the clock power is behind
the gates, where the tree builder chose larger leaf buffers than in W1 in
the lane and partial-sum groups. Steering its leaf cells did not help:
``BUFx4`` leaves alone needed 743 buffers.

Clock-gate net weight and hold aim (runs W10 to W15)
----------------------------------------------------

A gate's registers spread over their unit, so the tree behind the gate
spans it. A weight of 5 on each gate's output net in global placement
(``CLOCK_GATE_NET_WEIGHT``, which the product's guides script reads) draws
them together. With W5's root, W10 took the clock wire from 12.3 to 7.5 mm,
the trees behind the gates from 307 to 283 buffers, and the clock to
1.298 mW, at 5.047 mW in all. Hold read +5.5 ps at sign-off, so the ECO
aims 3 ps past the goal of +7.55 ps (``ECO_HOLD_MARGIN = 10.6``), the aim of
design review row 51: W11 read +13.0 ps with 324 more hold buffers, at
5.071 mW. W12 is W8's hook with the weight and the aim: 5.036 mW. W14 is
the committed flow, built by ``make final final_timing``, and its DEF
equals W12's.

The review asks for the tree at the rule's cluster count and at one more,
with the same root nets. The hook lists every root net with its driver and
loads in ``reports/.../clock_root_nets.txt``. W14 (32 clusters) and W15 (33)
give equal listings (``diff`` finds nothing): 22 nets from ``clk`` through
the trunk to the 15 nets of the gates and the registers' buffer. W15 and
W13 read the same figures.

==========================  ======  ======  ======  ======
Figure                      W1      W14     W15     K2
==========================  ======  ======  ======  ======
Spare clusters              32      32      33      32
Clock buffers and gates     1.456   1.287   1.283   1.311
Registers                   2.529   2.529   2.534   2.542
Hold buffers                0.060   0.096   0.117   0.113
Other logic                 1.116   1.125   1.123   1.092
Total power (mW)            5.161   5.036   5.057   5.058
Setup, slow corner (ps)     +50.5   +52.3   +52.2   +52.6
Hold, fast corner (ps)      +10.4   +10.7   +12.8   +13.2
Port skew, slow (ps)        12.1    38.8    39.1    16.7
Root-tree buffers           46      21      21      21
Root nets to the gates      36      15      15      15
Clock buffers in all        380     304     303     318
Clock wire (mm)             11.6    7.5     7.6     7.7
Hold buffers (count)        1,125   1,287   1,667   1,714
Placed cells                21,569  21,743  22,070  21,984
==========================  ======  ======  ======  ======

Clock power stays under G15's 1.359 mW at both cluster counts, and the
port skew under the sign-off's bar of 50 ps. The extra cluster moved 0.004
mW of clock and 0.021 mW of hold buffers (380 more: 224 on functional
paths, 121 at input ports and 35 on scan links), which follow the placement
as runs S4 to S6 showed on the product.

Cost of the outline
-------------------

K2 is W14's flow in the product's L. It reads 5.058 mW, 0.022 mW above
W14. Its other logic is 0.033 mW lower (1.092 against 1.125 mW), which is
the wire that the longer lane chain and the wider box add, and its clock
and hold buffers are 0.041 mW higher, which is the tree's own variation
between two placements. So the wider receiver's outline costs about 0.03 mW
of logic power, within what the clock root saved. The netlist's excess
(0.12 mW in G15) and the root's (0.17 mW in G16) are both gone.

In the routed W14 the block-wide classes read, by the flow's timer at the
slow corner (``make slack-table``)::

    stall to clock-gate enable    0.0813 ns   43.5 um apart  result_stall -> u_result_output.u_word_gate.u_cell/ENA
    header banks and lanes        0.5898 ns   82.3 um apart  u_event_header.next_threshold[1]$_DFF_P_/QN -> u_event_header.g_lane[2].threshold_q[1]$_DFF_P_/D

The stall's worst gate is the result word's, beside the pins, and the
gates 88 um away at the far end of the south arm keep more slack. W14's
placement read +48.2 ps at the slow corner with the placement's estimates.

Sign-off
--------

The whole sign-off of W14, with ``--record`` to write the level's row of
``runs/signoff.csv``::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       16 of 16 items passed, 167 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS met_asap7_wide: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

with power 5.0365 mW, setup +52.3 ps at the slow corner, hold +10.7 ps at the
fast corner in both modes, port registers within 38.8 ps of the mean
arrival (bar 50 ps), a static drop of 2.37 mV on VDD (0.34%), the bench's
224 cycles an event and 235 cycles of latency, and 18,262 synthesized cells.
``make handoff``, ``check-lef``, ``check-views`` and ``check-spares`` passed
on W14 (``LEF OUTLINE PASS: bruchsal_met has an OVERLAP outline of 6
corners in its SIZE (0,0;100.872,89.316)``; ``SPARES PASS: 32 clusters of 23
cells as recorded``, the farthest logic cell 14.69 um from a full cluster).

Not run or not kept: the overflow, router and flow figures of W2 to W7 and
W9, whose scratch folder kept only the sign-off's reports (see the runs
table); W2's power. The controls K1 and K2 ran only the sign-off's power,
slack and clocks checks.

Port clock skew (release 1.7)
-----------------------------

W14's port registers lay up to 38.8 ps from the mean clock arrival by the
sign-off's clock check, against the product's 12.0 ps. We read the
sign-off's own items and timing reports of W14 (``signoff run
signoff/met_asap7_wide.toml --only clocks,slack -v`` on its own folder) at
each corner in both modes::

    pass port_skew/func/SS/clk: 0.038752 ns (at most 0.05), u_stream_input.fresh_column[5]$_DFF_P_/CLK at 0.2771, mean 0.2383; 0 of 433 port registers over
    pass port_skew/func/TT/clk: 0.026733 ns (at most 0.05), u_stream_input.fresh_column[6]$_DFF_P_/CLK at 0.1907, mean 0.164; 0 of 433 port registers over
    pass port_skew/func/FF/clk: 0.020347 ns (at most 0.05), u_stream_input.fresh_column[6]$_DFF_P_/CLK at 0.1429, mean 0.1225; 0 of 433 port registers over

``shift`` reads the same figures, since the tree is the same. The
registers' arrivals in the timing reports put 31 registers more than 20 ps
after the mean at the slow corner, from 276.1 to 277.2 ps, and all of them
sit behind one clock gate, ``u_stream_input.u_slot_gate``: the slot
counter, the column source ``fresh_column`` and the replay flags
``replay_first`` and ``replay_second``, one copy of each in every lane.
Their tree in W14's database::

    u_stream_input.fresh_column[5]$_DFF_P_ at (49.3, 34.3) um
      clknet_leaf_2_u_stream_input__0016_  <- clkbuf_leaf_2_... BUFx12f at (40.5, 35.4)
      clknet_0_u_stream_input__0016_       <- clkbuf_0_...      BUFx8   at (38.8, 43.2)
      u_stream_input._0016_                <- u_stream_input.u_slot_gate.u_cell ICGx1
      clknet_root_1_9 (13 gates)           <- clkbuf_root_1_9   BUFx12f
      clknet_root_2_0                      <- clkbuf_root_2_0   BUFx12f
      clknet_root_3_0                      <- clkbuf_root_3_0   BUFx12f
      clk

The clock root hangs the 187 gates on trunk levels by the tree that the
tree builder builds behind each: one level for most, two for the 22 gates
of more than 60 registers, which take their clock one trunk level nearer
the port. The slot gate has 31 registers, so it stood with most gates on
``clknet_root_1_9``, but its registers spread over 57.8 x 34.0 um, and the
tree builder gave it two levels (a ``BUFx8`` and four leaf buffers). In
W14 every other gate of 60 registers or fewer had one level or none, over
20.2 um at most. The registers behind it thus arrive a buffer stage late,
38.8 ps at the slow corner, 26.7 ps at the typical and 20.3 ps at the fast.
The sign-off counts them as port registers because the gate's enable comes
from the input handshake (``take``, from ``tower_valid``). The retired own
check took only the registers on data paths from and to the ports, and
left out those behind a gate whose enable is a port path, so it read
-11.1 to +9.7 ps on 402 registers where the sign-off reads 433.

The early side is no port path: four header-bank gates of 62 to 64
registers (lanes 2, 3, 5 and 7), which the root takes as large but whose
registers the tree builder drove in one level, arrive 21 to 24 ps early,
and one small column-reduction gate 33.5 ps early. None of them holds a
port register, so we left them.

The fix costs no clock power. A gate whose registers spread over more than
30 um on either side also takes its clock one trunk level earlier
(``CLOCK_ROOT_WIDE_GATE``), which applies to the slot gate alone. It was
the first of the three attempts that the plan allowed, and the only one
needed. W16 is the committed flow with the rule, built by ``make final``.
Its root has the same 21 buffers and 15 nets to the gates, with the slot
gate on ``clknet_root_2_3`` beside 11 large gates. The sign-off's
``--only power,slack,clocks`` and ``make power-breakdown``:

==============================  ======  ======
Figure                          W14     W16
==============================  ======  ======
Port skew, slow (ps)            38.8    17.9
Port skew, typical (ps)         26.7    12.4
Port skew, fast (ps)            20.3    9.5
Mean arrival, slow (ps)         238.3   238.8
Clock buffers and gates (mW)    1.287   1.289
Registers (mW)                  2.529   2.532
Hold buffers (mW)               0.096   0.118
Other logic (mW)                1.125   1.124
Total power (mW)                5.036   5.063
Setup, slow corner (ps)         +52.3   +62.8
Hold, fast corner (ps)          +10.7   +12.9
Hold buffers (count)            1,287   1,691
Root-tree buffers               21      21
Root nets to the gates          15      15
Clock wire (mm)                 7.5     7.6
==============================  ======  ======

W16 holds every goal with 5.063 mW, under the 5.10 mW that a new layout
needs to replace W14, so it replaces W14 in release 1.7. Its extra
0.027 mW are hold buffers (404 more), which follow the new arrivals. The
floorplan, pins and placement are W14's, and the layout from the tree on
is new, so release 1.7's derivative is a new base-layer set.

Spare rehearsal (release 1.7)
-----------------------------

The derivative's 32 spare clusters carried no ECO before release 1.7. The
variant ``met_asap7_wide_rehearsal`` (``eco/wide_rehearsal``) rebuilds one
cone from spares at the cell that the spare check names farthest from a
full cluster on the derivative's final layout::

    Farthest logic cells from the nearest full cluster's centre (21397 logic cells, 32 full clusters)
    input27   99.41  43.34      c07        14.69

``input27`` is the input buffer of ``result_stall``. The stall has no port
register, so the cone is the buffer and the two gates on its output net.
``make eco-patch`` writes the patch from the database, the spare record and
that report, and ``make eco`` writes it again and compares before it
applies it::

    written again and equal to eco/wide_rehearsal/cone_asap7.txt
    written again and equal to eco/wide_rehearsal/patch_asap7.txt
    ECO spares used: 3 (spare_c07_buf_0, spare_c30_nor2_0, spare_c30_inv_0)
    ECO nets with new pins, routed again: 8, removed: 0
    ECO route violations: 0
    ECO scan chains: 16 chains, 6762 registers, equal to the base table in members, order and inversions

The first run, R2, was made on W14 before W16 replaced it, and took the
same three cells in another order (the inverter then lay farther than the
NOR2), so its patch differs from W16's in order and labels. The comparison
was seen to fail on R2's database, on a committed patch with one net
renamed (``net1424`` to ``net1423``)::

    make eco: the committed patch of wide_rehearsal differs from the one written again on build/met_asap7_wide/final/bruchsal_met.odb

and ``make eco LEVEL=met_asap7_wide ECO=saturated_hard`` stopped the same
way, since that patch was written on the product's layout. On the product
and IHP databases, ``make eco-patch ECO=saturated_hard`` wrote both
saturated-tower patches and lane tables again equal to the committed ones.

R3 is the rehearsal on W16. A flat XOR of the variant's GDS against the
derivative's (``flow/eco/changed_masks.py``) finds 12 of 44 layers changed,
all metal and via (M2 to M7, V1 to V6), and the sign-off's ``[frozen]``
keeps the base layers, ports, pins, pin order, outline and clock tree.
``make check-spares VARIANT=wide_rehearsal``: ``SPARES PASS: 32 clusters of
23 cells as recorded, 5 used as the spare table gives``, and the variant's
chains shift in ``make check-eco-scan``. The stall's setup falls, because
the RVT spares are weaker than the LVT cells that they replace and the
buffer's spare lies 19 um away:

==============================  ======  ======  ======
Figure                          W16     R3      R2
==============================  ======  ======  ======
Setup, slow corner (ps)         +62.8   +43.9   +49.9
Hold, fast corner, func (ps)    +12.9   +12.9   +10.7
Hold, fast corner, shift (ps)   +12.9   +12.9   +10.7
Power (mW)                      5.063   5.063   5.036
Port skew, slow (ps)            17.9    17.9    38.8
==============================  ======  ======  ======

Hold is unchanged, so the metal-only stage's lack of hold repair costs
nothing here. The whole sign-off of R3 with ``--record`` runs the variant's
faults (the design hazards planted in the patched copy, as on the
saturated-tower variants) and the derivative's goals.
