Routing run 2: both levels routed clean and timed
=================================================

With the pins on their tracks (see the record of run 1), both levels went from
placement to GDS in one pass: clock tree, repair against the port budgets of
the built tree, global route with no overflow, detailed route with no
violation, fill, the ECO stage and the final views. The ECO found nothing to
repair on either level and passed the routed database on unchanged.

Clock tree
----------

=========================  ===============  ===============
Figure (slow corner)       met_asap7        met_ihp
=========================  ===============  ===============
clock buffers              322              1,337
depth (buffers)            5                7 to 8
latency                    230 to 253 ps    1.45 to 1.56 ns
skew of the tree           23 ps            113 ps
slew at a register         59 ps            140 ps
clock wire                 10.9 mm          219 mm
=========================  ===============  ===============

Repair after the tree added 1,930 hold buffers on ASAP7 and 184 on IHP, most of
them on shift paths and on inputs whose minimum delay is zero, and global
route repair another 452 and 29. scan_en kept its buffer tree from placement
(ASAP7 fanout at most 47, IHP at most 8).

Timing after routing
--------------------

The flow's own report (``make final_timing``) reads the final SPEF for each
corner and the mode's SDC.

=====  ======  =============  ==========  =============  ==========
Level  Mode    Setup, slow    TNS         Hold, fast     TNS
=====  ======  =============  ==========  =============  ==========
ASAP7  func    +46.7 ps       0           +6.7 ps        0
ASAP7  shift   +4,204 ps      0           +6.7 ps        0
IHP    func    +0.464 ns      0           +0.055 ns      0
IHP    shift   +7.655 ns      0           +0.055 ns      0
=====  ======  =============  ==========  =============  ==========

Hold at the slow corner is +18.0 ps (ASAP7) and +0.212 ns (IHP).

The sign-off command's slack, electrical and clocks checks pass on the final DEF
of both levels. Each reports only that signoff/pending still holds a row for it.

=====================  =======================  =========================
Sign-off figure        met_asap7                met_ihp
=====================  =======================  =========================
setup, slow            +52.0 ps                 +0.299 ns
hold, fast             +6.3 ps                  +0.046 ns
hold, typical          +12.6 ps                 +0.112 ns
clock slew, typical    41 ps (limit 60)         79 ps (limit 150)
port skew              7.0 ps (limit 50)        79 ps (limit 300)
clock skew             17.5 ps                  135 ps
=====================  =======================  =========================

The sign-off setup slack on IHP is 0.17 ns under the flow's, because the
sign-off extraction at the slow corner takes the wires about 11% worse than the
router's rules, which the flow report uses at both corners. On ASAP7, with one
set of rules, the two agree within 6 ps.

Layout
------

=================================  =============  ===============
Figure                             met_asap7      met_ihp
=================================  =============  ===============
cells (no fill, tap)               21,906         29,576
cell area                          4,082 um2      654,810 um2
global route overflow              0              0
router violations                  0              0
signal wire                        97.6 mm        1,472 mm
=================================  =============  ===============

The sign-off placement, routing, antenna, grid, drc and lvs checks pass on the
IHP layout, which is the final one of that level. On ASAP7 all of them passed
but drc, which found two rules in the power grid that stock blocks do not
break; the record of run 3 has the cause and the fix.
