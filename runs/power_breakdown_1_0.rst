Power and hold buffers of release 1.0, one level down
=====================================================

Release 1.0 is layout run 5 on both kits. Its workload power, as the
release sign-off of run 5 at commit 51b314c reports it (typical corner,
``func`` mode, the activity of the testbench's ``workload`` run), is
5.678 mW on ASAP7 and 33.761 mW on IHP. Release 1.1 must bring these to
5.39 mW and 30.38 mW and cut the hold buffers on ASAP7's scan links to a
quarter. Before any change we broke both figures down by the clock-gate
groups of the specification (section Clocking and scan), by unit and by
cell class, counted the hold buffers by the path they repair, and measured
the routed clock wire.

``runs/power_breakdown.py`` reads the sign-off's per-instance power
(``power/instances.tsv``), its activity (``activity/activity.tcl``) and its
``report.json``, and takes connectivity and wire from the final DEF and cell
pins and sizes from the LEF files. It traces the clock from its port through
the buffers to every gate and register, so each register belongs to the
gate whose output reaches its clock pin, or to the free clock. Each gate is
put into its group by its instance name. Logic and hold buffers are shared
out equally among the groups whose registers or gate enables their outputs
reach. The inputs were release 1.0's own build, read in place::

    make power-breakdown LEVEL=met_asap7 POWER_SIGNOFF=$RELEASE/build/signoff/met_asap7 \
      POWER_LAYOUT=$RELEASE/build/met_asap7/final
    make power-breakdown LEVEL=met_ihp POWER_SIGNOFF=$RELEASE/build/signoff/met_ihp \
      POWER_LAYOUT=$RELEASE/build/met_ihp/final

Here ``$RELEASE`` is the checkout whose build was signed off for the release.
The reports went to ``build/power_breakdown/LEVEL/`` as text and JSON. Each
run takes a few seconds. The DEF's hash equals the one in the sign-off's
``report.json`` on both levels, and the script stops when it does not.

Totals
------

Every breakdown adds back to the sign-off's figures, within a millionth.
The sign-off counts as clock power every instance whose output carries the
clock (the 322 and 1,314 clock buffers and the 180 gates), as sequential
power the 6,762 registers, and the rest as combinational power. The first
class below is therefore its clock power and the second its sequential
power, and the hold buffers, the other logic and the fill and tap cells
make up its combinational power (1.310 mW and 5.362 mW). The fill and tap
cells draw nothing. Cell counts less the fill and tap cells are the placed
counts, 22,132 and 29,433.

=======================  ===========  =====  =====  =========  =======  ======
Class                    ASAP7 cells  um2    mW     IHP cells  um2      mW
=======================  ===========  =====  =====  =========  =======  ======
clock buffers and gates          502    126  1.603      1,494   31,959   9.248
registers                      6,762  2,467  2.765      6,762  429,452  19.151
hold buffers                   2,556    200  0.091        105      954   0.014
other logic                   12,312  1,301  1.219     21,072  189,621   5.348
fill and tap                  17,855  1,494  0.000     26,471  220,203   0.000
total                         39,987  5,588  5.678     55,904  872,189  33.761
=======================  ===========  =====  =====  =========  =======  ======

Of the registers' power, 2.538 mW (ASAP7) and 18.303 mW (IHP) is internal
power, which holds the clock pin's energy of every clocked cycle, and only
0.226 mW and 0.843 mW is switching power of their outputs.

Clock-gate groups
-----------------

Both kits ran the same workload, so the enable duty and the toggles are the
same on both. The enable duty is the static probability of the gates'
enable pins (min to max over the group), and ``clocked`` is the same figure
averaged over the group's registers. ``Toggles`` are the transitions of a
register's output per cycle, averaged over the group, and ``unchanged`` is
the share of a register's clocked cycles that leave its bit as it was
(1 - toggles/clocked). A bit that takes new random data in every load stays
unchanged in half of them.

===================================================  =====  =========  ================  =======  =======  =========
Group                                                Gates  Registers  Enable duty       Clocked  Toggles  Unchanged
===================================================  =====  =========  ================  =======  =======  =========
Table entries, mask, floor                              74      1,762            0.0001   0.0001   0.0001       0.52
Next header bank                                        17        406            0.0037   0.0037   0.0016       0.56
Input slices, configuration copy                         9        297  0.0105 to 0.2841   0.2537   0.0412       0.84
Active header banks                                      8        496            0.0037   0.0037   0.0016       0.58
Lane stages                                             32        984            0.7985   0.7985   0.1395       0.83
Window registers, kept columns                          24      1,824  0.0037 to 0.2736   0.2025   0.0302       0.85
Partial and column sums, table read, projection          8        753  0.0037 to 0.7985   0.5327   0.0860       0.84
Row and read control, sequencer, words owed, result      8        220  0.0043 to 0.9084   0.5628   0.0657       0.88
Ungated registers                                                  20                 1   1.0000   0.0877       0.91
===================================================  =====  =========  ================  =======  =======  =========

Power in mW, ASAP7 on the left and IHP on the right. ``Clock`` is the
group's gates and the clock buffers behind them, and ``logic`` includes the
hold buffers.

===================================================  =====  =========  =====  =====  =====  =========  =====  ======
Group                                                Clock  Registers  Logic  Total  Clock  Registers  Logic  Total
===================================================  =====  =========  =====  =====  =====  =========  =====  ======
Table entries, mask, floor                           0.025      0.005  0.011  0.040  0.223      0.130  0.022   0.376
Next header bank                                     0.007      0.011  0.007  0.024  0.059      0.175  0.002   0.236
Input slices, configuration copy                     0.045      0.121  0.092  0.258  0.364      0.905  0.174   1.443
Active header banks                                  0.004      0.004  0.005  0.012  0.032      0.077  0.017   0.127
Lane stages                                          0.444      1.246  0.577  2.267  3.344      8.300  2.700  14.344
Window registers, kept columns                       0.211      0.555  0.074  0.841  1.219      3.997  0.492   5.708
Partial and column sums, table read, projection      0.241      0.622  0.494  1.356  1.565      4.192  1.810   7.567
Row and read control, sequencer, words owed, result  0.093      0.176  0.032  0.301  0.773      1.199  0.095   2.067
Ungated registers                                    0.000      0.027  0.014  0.041  0.000      0.176  0.043   0.219
Clock root tree                                      0.532      0.000  0.000  0.532  1.668      0.000  0.000   1.668
Logic in front of no register                        0.000      0.000  0.004  0.004  0.000      0.000  0.006   0.006
===================================================  =====  =========  =====  =====  =====  =========  =====  ======

Three groups take most of the power: the lane stages, the sums with the
table read and the projection, and the window registers. Together they hold
3,561 registers and draw 4.46 of 5.68 mW on ASAP7 and 27.62 of 33.76 mW on
IHP.

The lane stage gates open on row valid and not stalled, which is 80% of the
workload's cycles, and each of the 984 stage registers is clocked then. A
stage bit changes in only 14% of cycles, so 83% of its clocked cycles load
the value it already holds. The workload's towers are mostly noise of 0 to 8
with two to six jets an event (``tests/gen_cases.py``, ``workload``), so the
upper bits of the energies and products rarely move from one row to the
next.

In the second group, ``u_config_store.u_group_gate`` opens on
``stage4_valid`` and not stalled, in every row cycle (0.80). Its 216
registers hold the table read's first step, which picks by the low three
bits of the column index, and that index holds for the three phases of a
column. They load one new entry per column and the same entry twice more,
and toggle 0.10 times a cycle. This gate with its registers draws 0.33 mW on
ASAP7 and 2.20 mW on IHP. The 24 registers behind ``u_entry_gate`` follow
the same pattern. The partial and column sums, in contrast, take new rows in
every phase.

The window gates open once a slot (0.27) and the kept columns' gates once
an event (0.0037). The window registers take a new column each time, but
with the workload's small towers a bit changes in only 3% of cycles.

The root tree runs in every cycle. It drives the clock pins of the 180
gates and of the 20 ungated registers, and draws 0.532 mW (55 buffers) on
ASAP7 and 1.668 mW (43 buffers) on IHP. Of the 180 gates, 117 open in less
than 1% of cycles (the table, both header banks, the kept columns, the
event tag and the result word). They hold 3,233 registers, almost half, and
their own power is small (0.077 mW on ASAP7, 0.976 mW on IHP, gates, buffers
and registers together), but each of their clock pins loads the root tree
in every cycle.

Units
-----

A cell inserted by the layout tools goes to the unit that its loads lie in,
traced through buffers, or else to the unit of its driver. Clock buffers
behind a gate go to the gate's unit and those in front of the gates to the
root tree. ``top level`` holds the top's own output logic and the inserted
cells that serve several units from a port, among them the stall's buffer
tree.

================  ===========  =====  =========  ======
Unit              ASAP7 cells  mW     IHP cells  mW
================  ===========  =====  =========  ======
window lanes (8)        4,578  2.217      7,736  14.263
u_column_history        4,207  0.889      5,782   5.977
u_config_store          4,477  0.542      5,494   3.375
clock root tree            55  0.532         43   1.668
u_projection            2,518  0.521      4,003   2.775
u_column_reduce         1,235  0.474      2,118   2.986
u_stream_input          1,864  0.374      1,551   2.138
top level                 747  0.078        844   0.124
u_event_header          1,978  0.035      1,313   0.347
u_result_output           461  0.012        525   0.091
u_freeze_control           12  0.002         24   0.017
================  ===========  =====  =========  ======

Hold buffers
------------

The hold repair names every buffer it inserts ``hold<N>``. The DEFs hold
2,556 such cells on ASAP7 (2,095 ``BUFx2``, 461 ``BUFx4``) and 105 on IHP
(``sg13g2_buf_1``, ``_2``, ``_4`` and 23 ``sg13g2_dlygate4sd1_1``). These are
exactly the counts that the repair's logs give, 2,140 after the clock tree
and 416 after global route on ASAP7, and 88 and 17 on IHP. The ECO stage
added none. The script takes a cell as a hold buffer by that name and stops
if such a cell has more than one input or output. It follows each buffer
forward through buffers to the pins that it feeds and back to the driver of
the chain. A chain that ends only at scan inputs and starts at a register is
a scan link, across branches when a register at its end has another gate,
or the free clock, than its driver. A chain from an input port is an input
path, and every other chain is functional.

====================================  =====  =====  ===  =====
Path                                  ASAP7  um2    IHP  um2
====================================  =====  =====  ===  =====
scan link across clock-gate branches  1,477  109.7    0    0.0
scan link within one branch               3    0.2    0    0.0
input port                              770   67.2  105  954.4
functional (D or other data pin)        306   22.6    0    0.0
total                                 2,556  199.8  105  954.4
====================================  =====  =====  ===  =====

Every scan input traced back through buffers to its driver gives the links
below.

====================  ===========  ========  =========  ========
Scan link             ASAP7 links  buffered  IHP links  buffered
====================  ===========  ========  =========  ========
across gate branches        3,426     1,464      3,498         0
within one branch           3,320         3      3,248         0
from a scan_in port            16        14         16         2
====================  ===========  ========  =========  ========

The chains are stitched by location along a Hilbert curve after global
placement (``flow/common/scan_stitch.tcl``), whatever the gate branch, so
half of the links join two branches. On such a link the launch and capture
clocks part at the gates or earlier in the root tree, and each side adds its
own gate and one or two buffers that the timer cannot take as a common path.
The data path is a register's QN straight to the next register's SI. The
worst hold path of ASAP7 at the fast corner (``timing/func/FF/hold.rpt``)
shows the balance::

                        0.0192    0.0005    0.1135 ^ u_event_header.g_lane[1].soft_q[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.2221    0.0160    0.0378    0.1513 v u_event_header.g_lane[1].soft_q[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0160    0.0000    0.1513 v u_column_history.g_lane[1].energy_newer_q[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0199    0.0034    0.1364 ^ u_column_history.g_lane[1].energy_newer_q[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0100    0.1464   clock uncertainty
                                 -0.0103    0.1361   clock reconvergence pessimism
                                  0.0077    0.1438   library hold time
                                            0.0076   slack (MET)

A clock-to-output of 38 ps covers a capture clock 23 ps late with 7.6 ps to
spare, and the repair aims 10 ps above zero, so every link whose branches
differ a little more got a buffer. Within one branch the clocks share their
gate and most of its tree, and only 3 of 3,320 links needed one. On IHP the
scan register's hold time at its scan input is -93 ps at the fast corner, so
no scan link needs a buffer, although the branches there differ by more.

Of the 770 input buffers on ASAP7, 733 sit on all 240 ``tower_data`` inputs
and feed the D pins of the 240 input slice registers and the 33 registers of
the configuration copy. Another 34 are on 14 of the 16 ``scan_in`` inputs,
two on ``scan_en`` and one on ``rst_n``. The ports' minimum input delay is
zero from the mean clock arrival in the constraints, and the pins lie on the
notch edges beside the slices, so the input path itself is a short wire and
must be padded to the register's hold time plus the uncertainty and the
margin. IHP's 105 hold buffers are all of this kind, 103 of them on 92
``tower_data`` inputs and two on ``scan_in``.

The 306 functional buffers on ASAP7 lie in front of the table read's
registers (about 134, behind the selects from the table registers), the
active header banks (about 105, which load the next bank's registers
directly from behind other gates), the lanes (about 40) and the input
slices' cut flags (24). Eight buffers that feed both a D and an SI pin are
counted here too.

Clock wire
----------

The routed length of every clock net, from the DEF's wire segments
(centre lines, without vias and patches). The script's total wire over all
nets, 98,933.6 um and 1,454,584.6 um, equals the sign-off's
``wire_length_um``.

========================================  ==========  ======  ========  =======
Clock nets                                ASAP7 nets  um      IHP nets  um
========================================  ==========  ======  ========  =======
trunk and root nets (clock buffers only)          11     236         8    2,725
gate input nets                                   37     814        33   11,232
root leaf nets to ungated registers                8      24         3      289
gated leaf nets                                  447  10,377     1,451  167,574
total                                            503  11,450     1,495  181,820
========================================  ==========  ======  ========  =======

ASAP7 has 322 clock buffers, 55 in front of the gates and 267 behind them.
IHP has 1,314, 43 in front and 1,271 behind. The tree builder gives every
gate a tree of its own. On ASAP7 all but two gates (of one and three
registers) have at least one buffer behind them. On IHP, where the clock
tree settings let a leaf drive at most 8 registers, a table gate of 24
registers has three to eight. The release figures of 10.9 mm and 219 mm came
from the tree builder's estimate in run 2. Run 5's estimate was 10,874 um
and 179,282 um, and its routed wire is the table above.

===================================================  =============  =====  ===========  ======
Behind the gates of                                  ASAP7 buffers  um     IHP buffers  um
===================================================  =============  =====  ===========  ======
Table entries, mask, floor                                      74  3,808          385  66,250
Next header bank                                                17    601           84   9,842
Input slices, configuration copy                                 9    329           58   6,322
Active header banks                                             27    789           91  10,506
Lane stages                                                     32  1,188          193  19,647
Window registers, kept columns                                  64  2,016          294  30,445
Partial and column sums, table read, projection                 31  1,197          121  17,836
Row and read control, sequencer, words owed, result             13    448           45   6,726
===================================================  =============  =====  ===========  ======

The table's 74 gates open once in ten thousand cycles, yet on IHP they have
385 buffers and 66 mm of wire behind them, more than a third of the clock
wire.

Failing inputs
--------------

The script was run through ``make power-breakdown`` on each of these broken
inputs, made from ASAP7's data under ``build/power_breakdown_faults/``, and
each time it stopped with exit code 1 (make's own 2) and one line:

=================================  ==============================================================
Input                              Message
=================================  ==============================================================
DEF cut at 20 MB                   the NETS section has no end
DEF point edited to ``34479a``     ``bruchsal_met.def:118084: unparsed point in net clk``
activity line given a comma        ``activity.tcl:5000: unparsed line``
activity cut at line 60,000        ends before the lines that apply the activity
power table removed                per-instance power ... ``instances.tsv`` is missing
power table cut at line 20,000     the per-instance power and the layout differ: 19988 cells
                                   without power
one gate renamed ``u_spare_gate``  clock gate ``u_config_store.u_spare_gate.u_cell`` matches no
                                   gate group of the specification
=================================  ==============================================================

The renamed gate was put into the power table and into a copy of the
sign-off's own layout alike. In the release DEF the same rename stops the
script earlier, because the DEF is then not the layout that the sign-off
read.

What the script does not cover
------------------------------

- Power is that of one corner, one mode and one run, as the sign-off
  computed it. The activity comes from a simulation without cell delays, so
  glitch power is left out, and ``shift`` mode is not measured.
- The power table gives a total per instance, so a register's clock-pin
  energy cannot be told apart from its data energy. ``Unchanged`` points at
  wasted clocking but is not itself a power figure.
- Shared logic is split equally among the groups it feeds, not by the
  number of endpoints. The reset and ``scan_en`` trees are thus spread over
  every group.
- The enable duty is the time that the enable pin is high, not its value as
  the gate's latch takes it at the clock edge.
- Hold buffers are recognised by the repair's names only. A buffer that a
  later step renamed would count as other logic.
- The wire is the routed centre-line length. Its capacitance and the clock
  slew are left to the sign-off.
- Gate groups are matched on instance names, so a change to the clock
  gates' names or to the table in the specification needs the script's
  table changed with it.

Goals set from these counts
---------------------------

The goals of release 1.1 in each level's sign-off configuration were set
from this record. On ASAP7, a quarter of the 1,480 hold buffers on scan
links is 370, which ``make check-hold-buffers`` holds them to, and the
placed cells may be at most 22,132 less the 1,110 buffers that this
removes, 21,022 (goal ``placed_cells``). The power goals are 5% and 10%
below the totals above, 5.39 and 30.38 mW.

What the figures point to
-------------------------

ASAP7 must lose 0.29 mW and IHP 3.38 mW. The largest power that does no work
is register clocking in cycles that load nothing: the lane stages, clocked
in 80% of cycles with 83% of their bit-cycles unchanged, and the table read's
216 group registers, clocked three times per column for one new entry (0.33
and 2.20 mW). On ASAP7, 1,464 of the 1,467 buffered scan links cross gate
branches, so chains that keep to one branch wherever they can would take
most of the 1,480 scan-link buffers away. On IHP the 117 rarely opened gates
carry 666 clock buffers and the table alone 66 mm of clock wire, which is
area more than power.
