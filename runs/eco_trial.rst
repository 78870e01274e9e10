ECO trial: hold repair on the routed ASAP7 database
===================================================

The routed databases of both levels met setup and hold, so the ECO stage of the
main flow had nothing to repair. To see that its repair path works before a
run needs it, we ran ``flow/eco/eco.tcl`` on the routed ASAP7 database of run 2 in a
scratch variant of the flow, with the hold margin raised from 3 ps to 12 ps so
that the fast corner (hold +6.7 ps) fell short of it.

Each round removes the fillers, repairs timing against the margins, legalizes,
fills the rows again, strips the wires of every net whose pins changed or
moved, and routes those nets again on the incremental global route. The
parasitics are then extracted afresh and the flow SDC read again.

=====================  ========  ==============  ==============
Step                   Setup,    Hold, fast      Nets routed
                       slow                      again
=====================  ========  ==============  ==============
routed database        +46.7 ps  +6.7 ps
round 1 (749 buffers)  +46.6 ps  +12.0 ps        1,646
round 2 (337 buffers)  +46.6 ps  +12.0 ps        714
=====================  ========  ==============  ==============

Both rounds routed with no violation left, and setup lost under 0.1 ps. Cell
area rose from 4,110 to 4,192 um2 (taps included).

The second round shows a known habit of the hold repair: with two endpoints
still a few tenths of a picosecond under the margin, it added 337 buffers and
gained almost nothing. ``ECO_ROUNDS`` is therefore 2, and the ECO margins stay
at 3 ps (hold) and 5 ps (setup) on ASAP7, and 0.01 ns and 0.02 ns on IHP,
where sign-off already passes. The trial database was not kept.
