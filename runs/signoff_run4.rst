Sign-off of layout run 4
========================

The whole sign-off ran on both levels on the layouts of layout run 4 (RTL at
commit a38516e), one level at a time with 10 and 12 cores. Its first ASAP7
run failed only on rows of the old open-items list under which nothing failed
any more; with the list removed both levels pass. The figures were recorded
into ``runs/signoff.csv``. The limits of that time planned 90,000 and 66,000
cells and had no goal on the outline. The planned sizes of 24,400 and 33,000
cells and the goal on the bounding box came later, and the figures below lie
within them.

Verdict lines::

    SIGNOFF PASS met_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS met_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

==========================  ===============  ===============
Figure                      met_asap7        met_ihp
==========================  ===============  ===============
setup, func, slow corner    +44.1 ps         +0.224 ns
hold, func, fast corner     +7.6 ps          +0.040 ns
setup, shift, slow corner   +4.24 ns         +7.44 ns
hold, shift, fast corner    +7.6 ps          +0.040 ns
clock latency / skew        237 / 19 ps      1.32 ns / 176 ps
port-register skew          8 ps             98 ps
clock slew, typical         42 ps            75 ps
power, workload run         5.68 mW          33.8 mW
static IR drop              0.31%            0.09%
placed cells                22,132           29,433
bounding box                89.316 um        1,107.84 um
mutants caught (control)    29/30 (19/20)    28/30 (19/20)
lines, branches covered     100%, 100%       100%, 100%
==========================  ===============  ===============

What the checks left out, from their notes:

- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins and no device was extracted. Its DRC deck ran on 36 of the die's 81
  windows of 10 um, and 30,934 markers in 14 rules that stock blocks also
  break were not judged.
- The static drop is fed at the block's own supply pins on their top layer
  (on ASAP7 8 shapes each of VDD and VSS on M9, on IHP 14 of VDD and 15 of
  VSS on TopMetal1). It is the block's share of the 3% only, and the chip's
  grid drop adds to it.
- Power comes from a simulation without cell delays, so glitch power is left
  out. One set of RC rules serves both ASAP7 corners.
- Equivalence and the netlist simulations compare with ``scan_en`` low and
  leave the scan outputs out; the shift path is covered by the project's own
  scan shift simulation.
- Two mutants survive on both levels, both on
  ``rtl/column_history.sv:136`` (``advance`` and ``control_next.first``
  stuck at 1 in the active-bank load), and on IHP a third on
  ``rtl/stream_input.sv:260`` (the H1 token held at 1). Our reading is that
  none of them changes an output: the extra bank loads copy the same header
  again, and a sequencer that does not wait for H1 waits for column 0
  instead, which keeps the same schedule because the framer still takes H1
  first (the random_gaps run puts gaps between H0 and H1). The sign-off
  command could not prove this, so all three stay listed as survivors. The
  bars (26 of 30, 14 of 20) are met.

The project's own checks (``make checks``) pass on both levels: 16 scan
chains shift 416 bits each, no control output is unknown after reset on the
RTL, the synthesized and the final netlist, 0% SLVT on ASAP7, no TopMetal2
shape on IHP, and the port registers lie within 8 ps (ASAP7) and 102 ps (IHP)
of the mean clock arrival at the slow corner.

Rebuilt from a clean checkout
-----------------------------

``make signoff`` then ran in a fresh clone of commit 8914962 with an empty
build folder. It rebuilt both levels to GDS, the ECO stage and the
hand-off views included, in 27 minutes, and gave the same layouts: every
figure above came out equal, the record check passed on both levels, and the
routed pictures were identical to the byte::

    SIGNOFF PASS met_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    CHECKS PASS: check-scan check-xcheck check-slvt check-skew
    SIGNOFF PASS met_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    CHECKS PASS: check-scan check-xcheck check-tm2 check-skew
    make signoff: every level and check passed

After the directed tests for the second review's cases were added to the
bench, the checks that run it (bench, gatesim, power, ir, goals, record) ran
again on both levels on the same layouts and passed, with the figures still
within the recorded ones.
