ECO extraction: the IHP repair timed on the sign-off's parasitics
=================================================================

The ECO stage (``flow/eco/eco.tcl``) repairs setup and hold on the routed
database and times every round on wires extracted afresh. Until now it used
the router's own extraction, one SPEF for both corners. On IHP that
extraction read the table read's second step at +0.39 ns where the sign-off
read +0.057 ns (layout E1), so release 1.1 aimed the repair 0.6 ns past
zero. We compared the two extractions net by net on layout run 7, found where
they part, and now time the IHP ECO on the sign-off's own parasitics.

Where the two extractions differ
--------------------------------

The worst setup path at sign-off in run 7 is the table read's second step,
from ``u_column_reduce.g_copy[5].valid_q`` through the read decode into
``u_config_store.entry[6]``. Its weak link is ``u_config_store._2201_``, a
one-fold AND-OR-invert (sg13g2_a221oi_1) driving 352 um of wire on Metal2 to
Metal4. The nets of the path, in the router's SPEF as the ECO read it and in
the sign-off's SPEF of the slow corner:

==========================  ======  ====  ==============  ==============  ========  ========
Net (driver)                Wire    Vias  Router C        Sign-off C      Router R  Sign-off
                            (um)          (coupling)      x1.12           (ohm)     R (ohm)
==========================  ======  ====  ==============  ==============  ========  ========
_2483_ (valid_q/Q)          34      14    5.06 (2.04)     5.13            43        296
_2570_ (_2950_, inv_2)      50      20    6.44 (1.35)     6.57            62        423
_0143_ (_2108_, nand2_1)    290     19    36.02 (18.35)   39.89           165       506
_0144_ (_2109_, inv_1)      53      15    8.83 (3.03)     8.94            53        325
_0236_ (_2201_, a221oi_1)   352     24    61.43 (33.47)   67.44           202       638
_0240_ (_2205_, nand4_1)    98      4     16.08 (9.46)    17.94           51        124
==========================  ======  ====  ==============  ==============  ========  ========

Capacitance is in fF. The sign-off extracts 60.21 fF on ``_0236_`` and
reads it as 67.44 fF. Four things differ.

Corner factor. The sign-off reads the slow corner at maximum capacitance,
the extraction times 1.12, and the fast corner at 0.88. Its SPEF carries
the factor in its header (``*C_UNIT 1.12 PF``), and the hand-off's rcmax and
rcmin files carry the same values. The ECO read one SPEF at 1.0 for both
corners. The weak cell's delay and output slew grow with its load, and its
slew of 1.42 ns also lengthens the NAND4 behind it and the register's setup
time, so 12% more capacitance costs this path 0.26 ns. The paths from the
result_stall port to the clock gates, with strong buffers, lose 0.04 to
0.06 ns.

Vias. The platform's wire estimates give every via from Metal1 to Metal5
2 ohms. The router keeps these values in the cut layers of the database, and
its extraction prices vias from there. OpenROAD's extraction, which the
sign-off runs, takes 20 ohms from the kit's via definitions. Resistance per
length of metal agrees within about 1%, so over all nets the router's SPEF holds
1.09 Mohm and the sign-off's 5.22 Mohm, 88% of it in vias. On this path the
vias are worth only 18 ps, because the cells' drive resistance is far larger.

Capacitance. From the same rules the router reads 4% more capacitance than
OpenROAD (209.3 against 201.3 pF over all nets), most of it as a fixed amount
at each via or pin. It also keeps couplings under 0.1 fF that OpenROAD
grounds (377,600 against 261,600 coupling capacitors), which changes nothing
here, since both timers count a coupling as ground.

Reading. Both timers read either SPEF alike. The router's timer reads the
sign-off's SPEF at +0.3313 ns on this path and OpenROAD at +0.3311 ns. The
flow SDC, with scan_en free, and the func SDC give the same slack on the ten
worst paths.

A least-squares fit of every signal net's resistance and capacitance (28,573
nets) to its wire length on each layer and its via count in the final DEF
gives the extractions' values per layer, the sign-off's before its factor:

=====================  ======  ======  ======  ======  ==============  ===============
Extraction             Metal2  Metal3  Metal4  Metal5  Via1 to Via4    fF at each via
=====================  ======  ======  ======  ======  ==============  ===============
router, ohm/um         0.438   0.439   0.439   0.440   2.0 ohm
sign-off, ohm/um       0.439   0.443   0.435   0.440   20.0 ohm
router, fF/um          0.144   0.152   0.133   0.119                   0.049
sign-off, fF/um        0.138   0.155   0.138   0.118                   0.013
=====================  ======  ======  ======  ======  ==============  ===============

Taking the differences away one at a time on the worst path of run 7 (timed
by OpenROAD on the final DEF with the func SDC):

==============================================================  ==========
Parasitics                                                      Slack
==============================================================  ==========
router's extraction as the ECO read it (2 ohm vias, factor 1)   +0.555 ns
router's extraction with the kit's 20 ohm vias                  +0.537 ns
router's extraction, 20 ohm vias, factor 1.12                   +0.272 ns
OpenROAD's extraction, factor 1                                 +0.589 ns
OpenROAD's extraction, factor 1.12 (the sign-off's)             +0.331 ns
==============================================================  ==========

The missing factor is the cause of the gap, and the vias and the router's
extra capacitance move it by a few tens of picoseconds in opposite
directions. Correcting the router's extraction would still leave it 0.06 ns
pessimistic on this path, so the fix uses the sign-off's extraction itself.

Note that run 7's routed database already read +0.332 ns at sign-off before
the ECO. The 0.6 ns aim resized 41 cells and added 3 hold buffers without
moving the sign-off's setup (+0.331 ns) or hold (+0.058 ns).

Fix
---

Where the flow names a SPEF for each corner, which it does on IHP, every
extraction of the ECO writes a DEF of the layout and runs the hand-off's
extraction on it (``flow/common/extract_spef.tcl`` in OpenROAD, with the
kit's rules and the factors 1.12, 1.0 and 0.88). The ECO then reads rcmax for
the slow corner and rcmin for the fast one. Its rcmax file equals the
sign-off's slow SPEF, within 0.001 fF and with the same resistance on every
net. Each extraction takes about 15 s. Its command line and the SPEF of each
corner are set in ``tools/flow.mk``.

ASAP7 keeps the router's extraction. Its sign-off reads it within 3 ps, and
the kit's LEF gives the hand-off's extraction no via resistance there (see
below).

The ECO's setup margin on IHP is now 0.16 ns, 3.2% of the period. What is
left between the ECO's timing and the sign-off's is the two timers'
difference, under 1 ps on the ten worst paths, so the margin covers no
extraction any more. It is the sign-off's setup goal of +0.150 ns and 10 ps
for the nets that the last round routes again after its repair. The
repair's own estimate and the routed result were 1 ps apart in run E5. The
hold margin stays at 0.01 ns.

Runs
----

Run E4 is run 7 again from the ECO stage with this change (``make final
LEVEL=met_ihp NUM_CORES=8``, with the clock-tree stamp held back as noted
below). The ECO read setup +0.332 ns at the slow corner
and hold +0.058 ns at the fast one, both above its margins, so it passed the
routed database on unchanged. The sign-off command's slack check on its final
DEF (``signoff run signoff/met_ihp.toml --only slack``)::

    PASS  slack        30 of 30 items passed, 54 s
    figures: period_ns=5 setup_slack_ns=0.33224 hold_slack_ns=0.057742

``--only electrical`` passed 19 of 19 items. Run E5 is a trial of the repair
rounds on the same database with the setup aim raised to 0.40 ns, in a
scratch variant of the flow. The ECO resized 20 cells and added 6 hold
buffers in two rounds and reported +0.390 ns and +0.062 ns. The DEF of its
last round, extracted and timed as the sign-off does, read +0.3896 and
+0.0619 ns. The repair stopped 10 ps short of its aim, where further steps
gained less than their area. E5's layout was not kept.

Slack of the ten worst setup paths at the slow corner, by endpoint, in the
ECO's timing and at sign-off:

=====================================================  =========  =========
Run 7 (router's extraction), endpoint                  ECO        Sign-off
=====================================================  =========  =========
u_config_store.entry[6]                                +0.5551    +0.3311
u_config_store.entry[17]                               +0.6675    +0.3863
u_event_header.g_lane[4].u_active_gate                 +0.4419    +0.3938
u_column_history.g_lane[1].u_window_gate               +0.4879    +0.4045
u_column_history.g_lane[0].u_window_gate               +0.4879    +0.4050
u_column_history.g_lane[3].newer_q[34]                 +0.4875    +0.4053
u_column_history.g_lane[2].u_window_gate               +0.4913    +0.4116
u_event_header.g_lane[1].u_active_gate                 +0.4864    +0.4141
u_event_header.g_lane[0].u_active_gate                 +0.4878    +0.4149
u_stream_input.u_slot_gate                             +0.4796    +0.4187
=====================================================  =========  =========

=====================================================  =========  =========
Run E4 (sign-off's extraction), endpoint               ECO        Sign-off
=====================================================  =========  =========
u_config_store.entry[6]                                +0.3323    +0.3322
u_stream_input.header0_token                           +0.3459    +0.3465
g_lane[0].u_window_lane.u_stage3_gate                  +0.3491    +0.3489
g_lane[3].u_window_lane.stage1_hard                    +0.3512    +0.3513
g_lane[5].u_window_lane.stage1_hard                    +0.3515    +0.3519
g_lane[4].u_window_lane.stage1_hard                    +0.3554    +0.3559
g_lane[1].u_window_lane.u_stage3_gate                  +0.3565    +0.3564
g_lane[2].u_window_lane.u_stage3_gate                  +0.3629    +0.3627
u_config_store.u_group_gate                            +0.3669    +0.3671
u_event_header.g_lane[4].u_active_gate                 +0.3718    +0.3718
=====================================================  =========  =========

The ECO's figures come from the router's timer with the flow SDC on the ECO's
own SPEF, and the sign-off's from OpenROAD with the func SDC on the
sign-off's SPEF, whose worst path matches the sign-off's report. E4 lacks
the resized cells of run 7's ECO, which had lifted the header register and
the window lanes by 0.08 to 0.20 ns at sign-off, so those paths now fill
places 2 to 9, at least 0.19 ns above the goal. Its cell area is 642,934 um2
against 643,081 um2 in run 7.

What was not checked
--------------------

Only the slack and electrical checks ran on E4, so its power, clocks,
routing, DRC and LVS were not judged, and the goals were not checked by the
sign-off command. The flow's own timing report (``make final_timing``) and
the final SPEF still come from the router's extraction at one factor, and
read +0.392 ns where the sign-off reads +0.332 ns. On ASAP7 only the ECO
stage ran again, and its final DEF and netlist equal run 7's. Its sign-off
was not run. ASAP7's hand-off SPEF has 2.60 Mohm of resistance against the
sign-off's 5.74 Mohm, because the kit's LEF gives its vias none, and it
reads setup 3.2 ps better than the sign-off. The clock-tree stamp hashes the file that
holds the ECO's settings, so E4 was made with that stamp held back (``make
-o build/met_ihp/stamps/cts.sha``), which kept the clock tree and routing of
run 7. With the new margin, the repair rounds ran only in the trial E5.
