Scan chains ordered by clock-gate group (layout run 6)
======================================================

Release 1.0 put 2,556 hold buffers into ASAP7, 11.5% of its placed cells.
The breakdown of that layout (run record Power and hold buffers of release
1.0) found 1,477 of them on scan links between registers of two different
clock gates and only 3 on links within one gate's branch. The chains were
stitched by location along a curve, whatever the gate, so half of the 6,746
register-to-register links crossed branches. On such a link the launch and
capture clocks part at the gates or above, the QN-to-SI path has no logic,
and a capture clock that arrives 20 to 30 ps after the launch needs padding.

The stitch after global placement now finds each register's gate through
its clock net, orders the gate groups along the same curve by their middle
register, and cuts the chains again with the lengths and chain indices of
before. Inside a chain the 2-opt charges a link between groups more than any
move can save in wire, so it shortens wire only within the groups. The
chain table keeps every chain's length and index, and 2,444 registers
changed chain. IHP keeps the stitch by location (``SCAN_GROUP_BY_GATE = 0``),
because its scan registers hold their scan input across the branch skew and
not one of its scan links had a hold buffer. Its layout is unchanged, and
grouping there cost 50 mm of routed wire and 0.10 mW in a trial.

Layout run 6 is run 5 with this stitch on ASAP7. Its figures come from the
flow's final report and from ``signoff run --only slack,clocks,power`` on the
final DEF, with ``make power-breakdown`` and ``make check-hold-buffers`` on
the same data::

    Scan stitch: 181 clock-gate groups
    Scan stitch: 16 chains, 6762 flops, about 12704 um of chain wire, 1459 um of it to the pins
    Scan stitch: 179 links between clock-gate groups
    HOLD BUFFERS PASS: 68 on scan links, at most 370

========================================  ================  ================
met_asap7                                 Run 5             Run 6
========================================  ================  ================
links between gate groups                 3,426             179
hold buffers on scan links, across gates  1,477             67
hold buffers on scan links, within one    3                 1
hold buffers on input ports               770               801
functional hold buffers                   306               265
hold buffers in all                       2,556             1,134
placed cells                              22,132            20,658
clock buffers                             322               309
chain wire, the stitch's estimate         7,438 um          12,704 um
routed wire, all nets                     98,934 um         101,259 um
setup at slow, func (sign-off)            +44.1 ps          +69.9 ps
hold at fast, both modes (sign-off)       +7.6 ps           +9.6 ps
clock skew (sign-off)                     19.5 ps           28.7 ps
mean clock arrival at slow (sign-off)     236.7 ps          225.6 ps
port skew (sign-off)                      8.0 ps            13.7 ps
power_mw                                  5.678             5.494
clock network, registers, other (mW)      1.60, 2.77, 1.31  1.43, 2.77, 1.29
========================================  ================  ================

The lengths of 423 and 422 registers fell to the chain indices by where
each chain's segment lay along the curve, so they stayed as in release 1.0
only while global placement did not move. Layout run 7, on the RTL with the
narrowed gating, swapped them between eight chains on each kit. The stitch
now cuts each segment to the length that release 1.0's chain table gives
its chain (``SCAN_CHAIN_LENGTHS`` in each kit's settings), which moves a cut
by a register or two, and both chain tables of run 7 are byte-identical to
release 1.0's.

The scan shift check passes on the final netlist of run 6 (``SCAN SHIFT
PASS: 16 chains, 6762 flops``), and the hand-off chain table written from
the new chains is byte-identical to release 1.0's, as the lengths and indices
are the same. The layout repeats exactly.

The chain wire grows by 71%, because a gate's registers lie among those of
other gates, yet the routed wire grows by only 2.3%. The fewer buffers
also took 0.18 mW off the clock network's share and left the setup slack
25 ps better. The clock skew rose from 19.5 to 28.7 ps with the same tree
settings, and the port skew stays inside its bar of 30 ps. The mean arrival
moved 11 ps earlier, which the integration notes give as a change of the
timing interface together with the other changes of release 1.1. A whole
sign-off of this run alone was not made; the release 1.1 layout that
carries it was signed off (run record Release 1.1).
