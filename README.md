# Bruchsal-MET

Bruchsal-MET is the missing-energy unit of a Level-1 calorimeter trigger. It
takes one event at a time, a 72-column φ ring of 24 η towers on a 240-bit
valid/ready stream, weights every tower by the jets-without-jets method,
projects the column sums with a 72-entry sine and cosine table, and returns
one 80-bit word per event (missing-energy vector, hard and soft scalar sums,
event tag) on a valid/stall stream. One SystemVerilog RTL is hardened as a
flat macro on ASAP7 at 1.0 GHz (level `met_asap7`) and on IHP SG13G2 at
200 MHz (level `met_ihp`). The die is an L: the north-east quarter of its
bounding box is left to the link receiver.

<img src="doc/images/met_asap7_routed.png" width="260" alt="Routed ASAP7 layout">

## Release 1.2

This is release 1.2 of both products. Its base layers carry spare cells, 32
clusters on ASAP7 and 43 on IHP, about 2% of the placed cell area, so that a
fault found after tape-out can be mended with metal and via masks alone
(specification, section Spare cells and ECOs). `make eco LEVEL=... ECO=NAME`
applies such a change as a patch of netlist edits to the released layout,
and a rehearsal ECO on each level, which rebuilds a lane register and five
gates of its cone from spares, is signed off with the release. The RTL, the
ports, the pins and the scan chains are those of release 1.1, and the IHP
repair after routing is now timed on the sign-off's own parasitics.

Both levels are signed off. The release sign-off (`signoff run
signoff/LEVEL.toml --release`), run at commit 866f1d7, gives SIGNOFF PASS on
`met_asap7` and on `met_ihp`, and every own check of `make checks` passes on
both, `check-spares` among them. Both rehearsal ECOs pass their whole
sign-off with `[frozen]` on the released layout. The commits after 866f1d7
up to the release commit change the documents and add the scan shift check
of an ECO variant to `make signoff`; the sign-off command reads none of
them. `make signoff` in a clean clone of the release commit,
833a8c4, rebuilt both levels and both rehearsal ECOs and passed in 73
minutes: SIGNOFF PASS on `met_asap7`, `met_ihp`, `met_asap7_rehearsal` and
`met_ihp_rehearsal`, every own check, the scan shift of both ECO variants,
the mutant proofs and the gating proof. Its DEF files equal the release
build's, every hand-off file has the same size, and the pictures came out
byte-identical. No item is open, so there is no pending list.

The figures below come from the whole sign-offs of layout run 7 (release
1.1) and layout run 8 (release 1.2, recorded at commit 754a88c), and the
rehearsal's from run record Metal-only ECO rehearsal (R1).

| Figure | ASAP7 1.1 | ASAP7 1.2 | IHP 1.1 | IHP 1.2 |
|---|---|---|---|---|
| Workload power, typical corner | 5.061 mW | 5.070 mW | 28.893 mW | 29.275 mW |
| Placed cells (spares among them) | 20,531 | 21,438 (736) | 29,651 | 30,528 (1,032) |
| Setup at slow / hold at fast | +66.5 / +10.2 ps | +102.6 / +9.1 ps | +0.331 / +0.058 ns | +0.294 / +0.056 ns |
| Mean clock arrival, slow | 227 ps | 223 ps | 1.499 ns | 1.387 ns |
| Rehearsal ECO: spares, nets rerouted, masks | | 6, 20, M1 to M6 | | 6, 22, Metal1 to Metal5 |

The mean clock arrival moved again, so release 1.2 changes the block's
timing interface; the integration notes, section Clock, give the arrival of
all three releases. They also have a section on ECOs, and the hand-off set
gains the spare table. The release notes (Bruchsal-MET release notes, in
`doc/`) give what changed, the figures of 1.1 and 1.2 side by side, the
rehearsal and the known limits.

Release 1.1 (layout run 7) stays buildable from its release commit e05ed0f,
and release 1.0 (layout run 5) from de2414b; `make signoff` rebuilt and
signed off each in a clean clone.

## Targets and results

Figures come from the whole sign-off of layout run 8, release 1.2, recorded
in `runs/signoff.csv` at commit 754a88c, unless the last column names
another source. The release sign-off gave the same figures.

| Target | Specification | met_asap7 | met_ihp | Source |
|---|---|---|---|---|
| Functional clock, setup at the slow corner | 1.0 GHz at SS 0.63 V 100 C; 200 MHz at slow 1.08 V 125 C | +102.6 ps | +0.294 ns | sign-off slack |
| Hold at the fast corner, func | not negative | +9.1 ps | +0.056 ns | sign-off slack |
| Scan shift, setup at slow / hold at fast | 100 MHz / 50 MHz | +4.61 ns / +9.1 ps | +7.88 ns / +0.056 ns | sign-off slack |
| Uncertainty, OCV, port budgets | 30/10 ps, 150/50 ps; 5%; 40/45/50/55% | met | met | sign-off sdc |
| Throughput, random stall on a tenth of cycles | 224 cycles an event plus stalls | 224 min, 224 max | 224 min, 224 max | bench, workload run |
| Latency, H0 to result, net of stalls | at most 240 cycles | 235 | 235 | bench, every run |
| Static IR drop, each rail | at most 3% | 0.30% | 0.10% | sign-off ir (block pins as sources) |
| SLVT share | at most 25% of cells | 0% | not applicable | `checks/slvt_share.tcl` |
| Starting utilization of the L core | 58% at RTL freeze | 57.78% | 58.12% | floorplan script, `checks/floorplan.py` |
| Outline | bounding box of the L fixed at RTL freeze: 7,977 to 7,978 um²; 1,227,000 to 1,227,600 um² | 89.316 um square, 7,977.35 um² | 1,107.84 um square, 1,227,309 um² | sign-off goals |
| Pins | tower stream on the notch edges, result stream on the east edge below it | met | met | `checks/floorplan.py` |
| Signal layers | M1 to M7; Metal1 to Metal5, TopMetal2 empty | met | met | sign-off routing, `checks/tm2_spacing.py` |
| Port-register clock skew | 5% or 30 ps; 2% or 300 ps | 12.0 ps | 71 ps | sign-off clocks |
| Size | planned 24,400 and 33,000 cells; synthesis at most 1.5 times that, buffers and ties aside | 18,100 synthesized, 21,438 placed | 24,107 synthesized, 30,528 placed | sign-off size, placement |
| Power, workload run, typical corner | release 1.2: at most 5.16 mW; 29.47 mW | 5.07 mW | 29.3 mW | sign-off power and goals |
| Hold buffers on scan links (ASAP7) | at most 370 | 83 | not applicable | `checks/hold_buffers.py` |
| Spare cells | release 1.2: about 2% of the placed cell area, every logic cell within 15 um; 150 um of a cluster | 32 clusters, 2.03%, 14.55 um | 43 clusters, 2.01%, 149.04 um | `checks/spares.py` |
| Rehearsal ECO, metal only | release 1.2: signed off with the base layers frozen | SIGNOFF PASS | SIGNOFF PASS | `signoff/LEVEL_rehearsal.toml` |
| DRC and LVS | clean | clean | clean | sign-off drc, lvs |
| Scan | 16 chains, full scan, clock gating | 16 chains shift | 16 chains shift | `checks/` scan shift simulation |
| Liberty views against the layout | 2% or 5 ps; 2% or 20 ps | 0.5 ps | 6.9 ps | `checks/view_timing.tcl` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `signoff run --release` |

The requirements' sizes of 45,000 and 33,000 placed cells were estimates.
Trial synthesis gave 18,282 cells on ASAP7 and 24,722 on IHP, with 6,762
registers (run record Trial synthesis), and the specification plans 24,400
and 33,000 cells. The outline was derived from the trial synthesis at 58%
of the L-shaped core, and it is fixed from RTL freeze on. The flow builds
the L from a box of 89.316 um on ASAP7 and 1,107.84 um on IHP, whatever the
netlist, and stops when the cells do not fit (specification, section Sizes
and margins).

## Status

Closed: both levels sign off at every target of the specification, in the
whole sign-off run and in the release run, with the design's hazards and
the own checks' broken inputs planted as faults and caught. The hand-off set
of each kit (GDS, LEF with the L outline, netlist, Liberty for three
corners, SPEF for each extraction corner, SDC for `func` and `shift`, pin
order, scan chain table and spare table) is built by `make handoff` and
checked against the layout (`check-views`, `check-lef`). The spare cells are
held to their plan and insertion record by `check-spares`, and the
metal-only ECO path is rehearsed and signed off on each level.

The RTL was frozen at commit a38516e. Release 1.1 changed it once, to
narrow the clock gating, with the power breakdown of release 1.0 as its
reason, a review of the new gate table before the change, and a proof that
the new RTL equals the frozen one at every output.

Open, or thin, in short:

- Three mutants survive the bench on each level.
  A proof shows that none of them changes an output in functional operation
  (run record Mutants that survive the bench, `make mutant-proofs`), but the
  sign-off command still counts them as survivors. The mutant bars are met.
- ASAP7 has no LVS deck, and its DRC deck judges 36 of 81 windows and leaves
  out the rule classes that stock blocks break.
- The IR drop is fed at the block's supply pins, so it is the block's share
  only; the chip's grid drop adds to it.
- Hold at the fast corner has 9.1 ps to spare on ASAP7, 1.1 ps less than
  in release 1.1, and its hold buffers rose from 1,045 to 1,251 with the new
  placement (run record Layout run 8, spare cells); both stay inside the
  goals.
- On IHP a spare cluster may lie up to 150 um from a logic cell, where a
  detour driven by an x1 gate costs about 0.37 ns, so a fix on a path with
  less than 0.4 ns of slack must drive it with the cluster's buffer. A bound
  of 100 um could not be met within 3% of spares (specification, section
  Spare cells and ECOs).
- The ECO rehearsal keeps the function. No functional ECO has been made,
  and an ECO on top of an ECO variant is not supported by `make eco`.
- IHP DRC: the release run leaves out the deck's extra rules, which the
  whole run passed, and no density check was run.
- The proof of the narrowed gating, like the mutant proofs, leaves scan
  mode out.
- IHP's power depends on how the tree builder clusters the registers; a
  skewed tree of the same RTL drew 1.4 mW more (run record Release 1.1), and
  the new placement of release 1.2 draws 0.38 mW more than release 1.1,
  0.19 mW inside the goal.
- On IHP the sign-off's RTL-to-netlist comparison rests 2 of its 20,369
  compare points on random cycles instead of a proof; its equivalence check
  and the project's own proof pass in full.
- The ASAP7 LEF's L outline needs a technology LEF with an OVERLAP layer,
  which the flow's platform has commented out.
- The block is flat, so flat timing across a hierarchy does not apply. The
  constraints set no clock-path slew limit, so the clock-pin slew is judged
  by the sign-off command alone (41 ps and 99 ps at the typical corner).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's checks, the bench with mutants and coverage
under the sign-off command, the flow through placement with an equivalence
proof of the placed netlist, the early sign-off on the placed layout and the
floorplan and scan targets, on both levels, and ends with a count of passed
and failed steps.

    make place LEVEL=met_asap7        # synthesis to detailed placement (or met_ihp)
    make final LEVEL=met_asap7        # clock tree, routing, ECO stage, GDS
    make handoff LEVEL=met_asap7      # GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode, pins, chains
    make checks LEVEL=met_asap7       # the own checks on the final layout and hand-off set
    make eco LEVEL=met_asap7 ECO=asap7_rehearsal   # a metal-only ECO from eco/NAME/patch.txt
    make signoff                      # both levels and their ECOs from scratch, whole sign-off and own checks
    make mutant-proofs                # proofs that the surviving mutants change no output
    make gating-proof                 # proof that the RTL equals the frozen RTL of commit a38516e

The sign-off command `signoff` is a tool the project needs: it is installed
on the design machines and configured in `signoff/`. Only its SIGNOFF PASS
counts as signed off. The synthesis, place-and-route, simulation and
equivalence tools and their versions are listed in the Tools page in
`tools/`, which also says which tool runs each step. The flow is
OpenROAD-flow-scripts in `$FLOW_HOME` with the project's own hooks, and the
ASAP7 and IHP SG13G2 kits in `$PDK_ROOT`.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | the RTL, one module a file; `rtl/asap7/` and `rtl/ihp/` hold the clock-gate wrapper of each kit |
| `tb/` | the self-checking testbench (twelve runs) |
| `model/` | the reference model and its checks |
| `tests/` | the case generators, the cases, a second testbench of resets under a held stall, the benches of the own checks, the sign-off faults in `tests/faults/` and the mutant and gating proofs in `tests/formal/` |
| `constraints/` | the SDC of each kit: the flow's, and one for each mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, placement guidance, spare cells, clock tree, routing and ECO scripts and settings |
| `checks/` | the project's own checks of what the sign-off command does not measure |
| `eco/` | the metal-only ECOs, each a folder with its patch of netlist edits, and the patch format |
| `signoff/` | the sign-off configuration of each level and of each ECO, the locked limits and the open items |
| `designs/` | the design description of each level |
| `doc/` | specification, interface, design review, integration notes, release notes, layout pictures |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
