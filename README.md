# Bruchsal-MET

Bruchsal-MET is the missing-energy unit of a Level-1 calorimeter trigger. It
takes one event at a time, a 72-column φ ring of 24 η towers on a 240-bit
valid/ready stream, weights every tower by the jets-without-jets method,
projects the column sums with a 72-entry sine and cosine table, and returns
one 80-bit word per event (missing-energy vector, hard and soft scalar sums,
event tag) on a valid/stall stream. One SystemVerilog RTL is hardened as a
flat macro on ASAP7 at 1.0 GHz (level `met_asap7`) and on IHP SG13G2 at
200 MHz (level `met_ihp`). ASAP7 also has a speed grade at 1.12 GHz
(`met_asap7_1120`) and a derivative for a wider link receiver
(`met_asap7_wide`). IHP also has a derivative with upset protection for a
radiation-tolerant trigger processor (`met_ihp_seu`), closed but for its power goal.
The die is an L: the north-east quarter of its bounding box is left to the
link receiver, on the wider derivative two thirds of its width and half its
height.

<img src="doc/images/met_asap7_routed.png" width="200" alt="Routed ASAP7 layout, run 8">

## Targets and results

Each column names the run whose whole sign-off gave its figures, as recorded
in `runs/signoff.csv`: the products' layout run 8, the speed grade's run T2
and the derivative's run W17. Floorplan, placement and spare figures of
`met_asap7`, `met_asap7_1120` and `met_ihp` are those of layout run 8
(release 1.2), which the speed grade's ECO keeps. The speed grade has the
targets of ASAP7 with its own period and power goal (specification, section
Speed grade).

| Target | Specification | `met_asap7` 8 | `met_asap7_1120` T2 | `met_asap7_wide` W17 | `met_ihp` 8 | Measured by |
|---|---|---|---|---|---|---|
| Setup at the slow corner, func | 1.0 GHz at SS 0.63 V 100 C; 200 MHz at slow 1.08 V 125 C | +102.6 ps | 1.12 GHz: +36.3 ps | +61.5 ps | +0.294 ns | sign-off slack |
| Hold at the fast corner, func | not negative | +9.1 ps | +9.1 ps | +12.5 ps | +0.056 ns | sign-off slack |
| Scan shift, setup at slow / hold at fast | 100 MHz / 50 MHz | +4.25 ns / +9.1 ps | +4.25 ns / +9.1 ps | +4.23 ns / +12.5 ps | +7.59 ns / +0.056 ns | sign-off slack |
| Uncertainty, OCV, port budgets | 30/10 ps, 150/50 ps; 5%; 40/45/50/55% | met | met, at 892.8 ps | met | met | sign-off sdc |
| Cycles an event, random stall on a tenth of cycles | 224 plus stalls | 224 min, 224 max | 224 min, 224 max | 224 min, 224 max | 224 min, 224 max | bench, workload run |
| Latency, H0 to result, net of stalls | at most 240 cycles | 235 | 235 | 235 | 235 | bench, every run |
| Static IR drop, each rail | at most 3% | 0.30% | 0.33% | 0.32% | 0.10% | sign-off ir, block pins as sources |
| SLVT share | at most 25% of cells | 0% | 0.05% (10 cells) | 0% | not applicable | `checks/slvt_share.tcl` |
| Starting utilization of the L core | 58% at RTL freeze | 57.78% | the product's | 57.81% | 58.12% | floorplan script, `checks/floorplan.py` |
| Outline, bounding box of the L | 7,977 to 7,978 um²; 1,227,000 to 1,227,600 um² | 89.316 um square, 7,977.35 um² | the ASAP7 product's | 100.872 x 89.316 um box, notch 67.284 x 44.658 um, 9,009.48 um² (goal 8,999 to 9,020) | 1,107.84 um square, 1,227,309 um² | sign-off goals |
| Pins | tower stream on the notch edges, result stream on the east edge below it | met | met, the product's order | met, 9 rows on the notch's west edge and 15 on its south edge | met | `checks/floorplan.py` |
| Signal layers | M1 to M7; Metal1 to Metal5, TopMetal2 empty | met | met | met | met | sign-off routing, `checks/tm2_spacing.py` |
| Port-register clock skew | 5% or 30 ps; 2% or 300 ps | 12.0 ps | 12.0 ps | 13.6 ps | 69 ps | sign-off clocks |
| Size | planned 24,400 and 33,000 cells; synthesis at most 1.5 times that, buffers and ties aside | 18,198 synthesized, 21,438 placed | 18,198 synthesized, 21,438 placed | 18,198 synthesized, 22,008 placed | 24,852 synthesized, 30,528 placed | sign-off size, placement |
| Workload power, typical corner | 5.12 mW; 29.47 mW | 5.07 mW | 5.69 mW, goal 5.76 mW | 5.05 mW | 29.3 mW | sign-off power and goals |
| Hold buffers on scan links (ASAP7) | at most 370 | 83 | 83 | 88 | not applicable | `checks/hold_buffers.py` |
| Spare cells | release 1.2: about 2% of the placed cell area, every logic cell within 15 um; 150 um of a cluster | 32 clusters, 2.03%, 14.55 um | the product's 32 clusters, all free, 14.55 um | 32 clusters, 2.10%, 14.60 um | 43 clusters, 2.01%, 149.04 um | `checks/spares.py` |
| Rehearsal ECO, metal only | release 1.2: signed off with the base layers frozen | SIGNOFF PASS | not run | SIGNOFF PASS (R4) | SIGNOFF PASS | `signoff/LEVEL_rehearsal.toml` |
| Tower of 1023 below the threshold | soft, by its block sum | soft | soft | soft | soft | bench `saturated_tower`, `make check-saturated-tower` |
| DRC and LVS | clean | clean | clean | clean | clean | sign-off drc, lvs |
| Scan | 16 chains, full scan, clock gating | 16 chains shift | 16 chains shift | 16 chains shift | 16 chains shift | scan shift simulation in `checks/` |
| Liberty views against the layout | 2% or 5 ps; 2% or 20 ps | 0.5 ps | 0.5 ps | 0.5 ps | 6.9 ps | `checks/view_timing.tcl` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `signoff run` |

The requirements' sizes of 45,000 and 33,000 placed cells were estimates.
Trial synthesis gave 18,282 cells on ASAP7 and 24,722 on IHP, with 6,762
registers (run record Trial synthesis), and the specification plans 24,400
and 33,000 cells. The outline was derived from the trial synthesis at 58% of
the L-shaped core and is fixed from RTL freeze on. The flow builds the L
from a box of 89.316 um on ASAP7 and 1,107.84 um on IHP, whatever the
netlist, and stops when the cells do not fit (specification, section Sizes
and margins).

## Status

Status at commit 4270419. Every delivered level classifies a tower by
its block sum alone, as the requirements say: a tower of 1023 below the
threshold is soft (run `saturated_tower` of the bench). Both products are
release 1.2's layouts (run 8), unchanged: they rebuild to the final DEF of
commit 4ddf2a0, and their whole sign-offs at commit 4270419 give SIGNOFF
PASS with the figures that `runs/signoff.csv` held for release 1.7. The speed grade (run T2, a
timing ECO of run 8), the wider derivative (run W17) and its rehearsal ECO
(run R4) were built again on the product's RTL and each gives SIGNOFF PASS
in its whole sign-off, with the design's hazards and the own checks' broken
inputs planted as faults and caught (runs record Saturated towers classified
by the block sum). The products' rehearsal ECOs pass their sign-offs again
too. A fresh clone of commit 6140c06 rebuilt the final DEF and GDS of the
five levels and of R4 equal to those signed off (`runs/compare_layouts.py`,
GDS without their write times). The hand-off set of each level (GDS, LEF with the L
outline, netlist, Liberty for three corners, SPEF for each extraction
corner, SDC for `func` and `shift`, pin order, scan chain table and spare
table) is built by `make handoff` and checked against the layout
(`check-views`, `check-lef`), and the speed grade's equals the ASAP7
product's in pin order, chain table, LEF pins and outline (`make
compare-slot`).

Release 1.3's variants, whose rule made a tower of 1023 hard at every
threshold, are no longer built or delivered. Their patches and scripts
(`eco/saturated_hard/`, `flow/asap7/saturation_gates.py`, `make
saturation-proof`) stay in the tree outside the build and CI, and commit
4ddf2a0 builds and signs them off.

The RTL was frozen at commit a38516e. Release 1.1 changed it once, to
narrow the clock gating, with the power breakdown of release 1.0 as its
reason, a review of the new gate table before the change, and a proof that
the new RTL equals the frozen one at every output. Release 1.2's RTL is
frozen too, and every level but the derivative with upset protection uses
it unchanged.

The release notes (`doc/release.rst`) hold every release with its runs,
figures and what it left open.

### `met_ihp_seu`, release 1.8: closed but for power, not released

The derivative's RTL was frozen at commit 2902481 and changed after the
freeze for power and setup, each change reviewed (specification, section
Changes after the freeze; design review rows 81 to 90). Its source is the
product's RTL with the patches in `seu/`, so it classifies as the product
does. Its layout of record is run U49 (runs record Saturated towers
classified by the block sum). The whole sign-off of U49 with `--record`
gives SIGNOFF OPEN with one open goal, the workload power, which stands in
`signoff/pending` after three attempts. The block proof against the
product's RTL, bounded for the result word, stands there too. Every other
check and goal passes, and so do the project's own checks on U49. Release
1.8 is not cut: its release runs and the clean rebuild were not run. A
second checkout rebuilt U49's final DEF byte for byte, and CI (`.ci/run` in
a fresh clone with an empty environment) passed 26 of 26 steps on commits
d06e3f2 and 923ba7c in 9 to 10 minutes.

| Goal | Limit | U49 |
|---|---|---|
| Setup at the slow corner, func | at least +0.15 ns | +0.1627 ns |
| Workload power at the typical corner | at most 34.0 mW | 35.526 mW, open |
| Die area | 1,479,100 to 1,479,800 um², locked | 1,479,434 um² (box side 1,216.32 um) |
| Hold at the fast corner, func and shift | at least +0.0403 ns | +0.0557 ns |
| Cycles an event under random stalls, latency | 224, at most 240 | 224, 235 |
| Static IR drop | at most 3% per rail | 0.100% |
| Separation of protected pairs (own check) | at least 20 um | 20.51 um |
| Spare cells (own check) | every logic cell within 150 um of a cluster | 56 clusters, 147.41 um |
| Upset bench on the RTL, sample on the final netlist (own checks) | every protected bit and latch; at least 200 | 3,048 of 3,048; 406, none failed |

## Open items

`met_ihp_seu`:

- Workload power is 35.526 mW against 34.0 mW (U49; U44 drew 35.275 mW).
  The three attempts (the lanes' products as AND rows, one gate for each
  read group in front of the table, the column source on change-only
  gates) took 1.40 mW off the items they aimed at, and the setup fixes
  added about 0.45 mW. What stays over the product is mostly the copies of
  the class B groups whose gates open in 80 to 90% of cycles.
- Setup has 12.7 ps over its goal. A new netlist through the same settings
  fell to +0.012 ns (U45), and small changes of the spare centres moved the
  worst setup by up to 0.1 ns (U41 to U43), so any later change of the
  netlist or the placement should be judged on a whole run.
- The sign-off's RTL-to-netlist comparison of U49 rests 64 of its 23,507
  compare points on random cycles instead of a proof. Its equivalence check
  of the final netlist against synthesis passes in full.
- The upset bench's latch model cannot miss a load: a flip while the latch
  is open is overwritten. The case of design review row 90 is therefore
  answered in the RTL and not simulated. The bench flips each of the
  table's group gates in every scenario, but does not time a flip into a
  write cycle of its own group, so design review row 83 rests on its
  argument.
- The seven mutants that survive the main bench are answered outside it:
  the upset bench catches 6, 9, 14 and 103, and 16, 91 and 107 are proved to
  change no output. The sign-off still counts them as survivors; its bars
  are met.
- The proof of the derivative against the product's RTL (`make
  seu-block-proof`) proves the handshake outputs for all time but the
  result word only for 12 cycles from reset, and stands in
  `signoff/pending`.
- Release 1.8's `--release` runs of the eight configurations and the clean
  rebuild (`make signoff` in a fresh clone) were not run.

The other levels:

- `met_asap7_wide` keeps its port registers within 13.6 ps of the mean
  clock arrival at the slow corner (the product 12.0 ps). In W14's trace
  four header-bank gates of 62 to 64 registers, which the clock root counts
  as large but the tree builder drove in one level, arrive 21 to 24 ps
  early, and one column-reduction gate 33.5 ps early. None holds a port
  register, so they were left.
- Seven of release 1.6's trial layouts (W2 to W7, W9) kept only their
  sign-off figures. The wider derivative's hooks copy most of the product's
  floorplan and pin scripts, which stay as they are so that the released
  levels' stamps and DEF files hold. The two metal-only patch generators
  share their common procedures in `eco/patch_procs.tcl`.
- The wider derivative's rehearsal (R4) rebuilds an input buffer and a hold
  buffer from spares about 20 um away. The cone is chosen on the layout, so
  a new layout of the derivative needs `make eco-patch` and a review of the
  new cone before `make eco`.
- The speed grade's timing ECO was timed on the router's extraction (aims
  +33 ps and +10.6 ps), not on the sign-off's. Its sizing and buffering
  steps are specified but not written, because swaps closed the level. The
  chip's rule of zero spare cycles at 1.12 GHz (no merger stall and no gap
  from the link receiver during a run) is tested only on the block's side,
  and flat timing of a chip with eight speed-grade instances was not run.
- CI does not build the speed grade, whose start is the ASAP7 product's
  routed database. It synthesizes the level and runs the early sign-off on
  that netlist, and `make signoff` builds and signs off the rest.
- Three mutants survive the bench on each level. A proof shows that none
  changes an output in functional operation (run record Mutants that
  survive the bench, `make mutant-proofs`), but the sign-off command still
  counts them as survivors. The mutant bars are met. This proof and that of
  the narrowed gating leave scan mode out.
- ASAP7 has no LVS deck, and its DRC deck judges 36 of 81 windows and leaves
  out the rule classes that stock blocks break. The IHP release run leaves
  out the deck's extra rules, which the whole run passed, and no density
  check was run.
- The IR drop is fed at the block's supply pins, so it is the block's share
  only, and the chip's grid drop adds to it.
- Hold at the fast corner has 9.1 ps to spare on ASAP7, 1.1 ps less than in
  release 1.1, and its hold buffers rose from 1,045 to 1,251 with the new
  placement (run record Layout run 8, spare cells). Both stay inside the
  goals.
- On IHP a spare cluster may lie up to 150 um from a logic cell, where a
  detour driven by an x1 gate costs about 0.37 ns. A fix must drive its
  detour with the cluster's buffer wherever its path has less than the
  setup goal plus the detour and the new gates, about 0.6 to 0.7 ns (80 ps
  on ASAP7). A bound of 100 um could not be met within 3% of spares
  (specification, section Spare cells and ECOs).
- Release 1.7's speed grade, wider derivative and saturated-tower variants
  classified a tower of 1023 as hard below the threshold. Parts made from
  those layouts give other results on such towers than the levels of this
  commit.
- IHP's power depends on how the tree builder clusters the registers. A
  skewed tree of the same RTL drew 1.4 mW more (run record Release 1.1), and
  release 1.2's placement draws 0.38 mW more than release 1.1's, 0.19 mW
  inside the goal.
- On IHP the sign-off's RTL-to-netlist comparison rests 2 of its 20,369
  compare points on random cycles instead of a proof. Its equivalence check
  and the project's own proof pass in full.
- The ASAP7 LEF's L outline needs a technology LEF with an OVERLAP layer,
  which the flow's platform has commented out.
- The block is flat, so flat timing across a hierarchy does not apply. The
  constraints set no clock-path slew limit, so the clock-pin slew is judged
  by the sign-off command alone (41 ps and 99 ps at the typical corner).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's checks, the bench with mutants and coverage
under the sign-off command, the flow through placement with an equivalence
proof of the placed netlist, the early sign-off on the placed layout and the
floorplan and scan targets, on both products. Both derivatives are placed,
each placed netlist is proved equal to the RTL it is built from in a step of
its own, and both get the early sign-off and the floorplan check. The
derivative with upset protection also runs its bench with mutants and
coverage, the product's bench unchanged, the short upset bench and the
separation check, and the directed saturated-tower event runs through the
ASAP7 derivatives' bench. For the speed grade it synthesizes the level and
runs the early sign-off on that netlist. It ends with a count of passed and
failed steps (26).

`make signoff` rebuilds every level and the ECOs from a clean checkout to
GDS, runs the whole sign-off, the project's own checks and the proofs, and
fails unless every level and ECO ends with SIGNOFF PASS and every check
passes. It runs outside CI. Most other targets take a level
(`LEVEL=met_asap7`, `met_ihp`, `met_asap7_1120`, `met_asap7_wide`,
`met_ihp_seu`):

    make place LEVEL=met_asap7        # synthesis to detailed placement
    make final LEVEL=met_asap7        # clock tree, routing, ECO stage, GDS
    make handoff LEVEL=met_asap7      # GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode, pins, chains
    make checks LEVEL=met_asap7       # the own checks on the final layout and hand-off set
    make eco LEVEL=met_asap7 ECO=asap7_rehearsal   # a metal-only ECO from eco/NAME/patch.txt or patch_KIT.txt
    make eco-patch LEVEL=met_asap7_wide ECO=wide_rehearsal   # a generated patch, written from the released database
    make final LEVEL=met_asap7_1120   # the speed grade: the timing ECO on the product's final layout
    make compare-slot LEVEL=met_asap7_1120 SLOT=met_asap7/handoff  # its pins and outline against the product's
    make check-saturated-tower LEVEL=met_asap7_wide  # the directed event of a tower of 1023 below the threshold
    make mutant-proofs                # proofs that the surviving mutants change no output
    make gating-proof                 # proof that the RTL equals the frozen RTL of commit a38516e
    make eco-source ECO=seu           # the derivative's copy: the product's sources and its protection patches
    make final LEVEL=met_ihp_seu      # the derivative with upset protection, to GDS
    make check-upsets LEVEL=met_ihp_seu          # upset bench on the RTL (UPSET_SHORT=1 for CI's form)
    make check-upsets-netlist LEVEL=met_ihp_seu  # upset sample on the final netlist
    make check-upsets-layout LEVEL=met_ihp_seu   # strikes on neighbours of the final DEF
    make check-separation LEVEL=met_ihp_seu      # 20 um between registers that one strike must not upset together
    make check-locked-bench LEVEL=met_ihp_seu    # the product's testbench, unchanged, on the derivative
    make seu-proofs                   # proofs of the derivative's code and triple register, with controls
    make seu-block-proof              # the derivative without upsets against the product's RTL

## Tools

The sign-off command `signoff` is a tool the project needs. It is installed
on the design machines and configured in `signoff/`, and only its SIGNOFF
PASS counts as signed off. The synthesis, place-and-route, simulation and
equivalence tools, their versions and the step that each runs are listed in
the Tools page, [`tools/README.rst`](tools/README.rst). The flow is
OpenROAD-flow-scripts in `$FLOW_HOME` with the project's own hooks, and the
ASAP7 and IHP SG13G2 kits are in `$PDK_ROOT`.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | the RTL, one module a file; `rtl/asap7/` and `rtl/ihp/` hold the clock-gate wrapper of each kit |
| `tb/` | the self-checking testbench (twelve runs) |
| `model/` | the reference model and its checks |
| `tests/` | the case generators, the cases, a second testbench of resets under a held stall, the benches of the own checks, the sign-off faults in `tests/faults/` and the mutant and gating proofs in `tests/formal/` |
| `constraints/` | the SDC of each kit: the flow's, and one for each mode (`func`, `shift`); `asap7_1120/` sets the speed grade's period over the ASAP7 files |
| `flow/` | floorplan, pins, power grid, scan, placement guidance, spare cells, clock tree, routing and ECO scripts and settings |
| `checks/` | the project's own checks of what the sign-off command does not measure |
| `seu/` | the derivative with upset protection: its RTL patch and own modules, the patches of its model, testbench and cases, its faults, and the upset bench in `seu/upset/` |
| `eco/` | the metal-only ECOs, each a folder with its patch of netlist edits (and, for a change of function, the patches of the RTL and its tests), and the patch format |
| `signoff/` | the sign-off configuration of each level and of each ECO, the locked limits and the open items |
| `designs/` | the design description of each level, the speed grade's included |
| `doc/` | specification, interface, design review, integration notes, release notes, layout pictures |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
