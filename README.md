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
in `runs/signoff.csv`: the release 1.3 variants of run H1, the speed grade's
run T1 and the derivative's run W16. Floorplan, placement and spare figures
of `met_asap7`, `met_asap7_1120` and `met_ihp` are those of layout run 8
(release 1.2), which the ECOs keep. The speed grade has the targets of ASAP7
with its own period and power goal (specification, section Speed grade).

| Target | Specification | `met_asap7` H1 | `met_asap7_1120` T1 | `met_asap7_wide` W16 | `met_ihp` H1 | Measured by |
|---|---|---|---|---|---|---|
| Setup at the slow corner, func | 1.0 GHz at SS 0.63 V 100 C; 200 MHz at slow 1.08 V 125 C | +100.2 ps | 1.12 GHz: +36.3 ps | +62.8 ps | +0.294 ns | sign-off slack |
| Hold at the fast corner, func | not negative | +9.1 ps | +9.1 ps | +12.9 ps | +0.056 ns | sign-off slack |
| Scan shift, setup at slow / hold at fast | 100 MHz / 50 MHz | +4.25 ns / +9.1 ps | +4.25 ns / +9.1 ps | +4.20 ns / +12.9 ps | +7.59 ns / +0.056 ns | sign-off slack |
| Uncertainty, OCV, port budgets | 30/10 ps, 150/50 ps; 5%; 40/45/50/55% | met | met, at 892.8 ps | met | met | sign-off sdc |
| Cycles an event, random stall on a tenth of cycles | 224 plus stalls | 224 min, 224 max | 224 min, 224 max | 224 min, 224 max | 224 min, 224 max | bench, workload run |
| Latency, H0 to result, net of stalls | at most 240 cycles | 235 | 235 | 235 | 235 | bench, every run |
| Static IR drop, each rail | at most 3% | 0.30% | 0.33% | 0.34% | 0.10% | sign-off ir, block pins as sources |
| SLVT share | at most 25% of cells | 0% | 0.05% (10 cells) | 0% | not applicable | `checks/slvt_share.tcl` |
| Starting utilization of the L core | 58% at RTL freeze | 57.78% | 58.12% | 57.92% | 58.12% | floorplan script, `checks/floorplan.py` |
| Outline, bounding box of the L | 7,977 to 7,978 um²; 1,227,000 to 1,227,600 um² | 89.316 um square, 7,977.35 um² | the ASAP7 product's | 100.872 x 89.316 um box, notch 67.284 x 44.658 um, 9,009.48 um² (goal 8,999 to 9,020) | 1,107.84 um square, 1,227,309 um² | sign-off goals |
| Pins | tower stream on the notch edges, result stream on the east edge below it | met | met, the product's order | met, 9 rows on the notch's west edge and 15 on its south edge | met | `checks/floorplan.py` |
| Signal layers | M1 to M7; Metal1 to Metal5, TopMetal2 empty | met | met | met | met | sign-off routing, `checks/tm2_spacing.py` |
| Port-register clock skew | 5% or 30 ps; 2% or 300 ps | 12.0 ps | 12.0 ps | 17.9 ps | 69 ps | sign-off clocks |
| Size | planned 24,400 and 33,000 cells; synthesis at most 1.5 times that, buffers and ties aside | 18,429 synthesized, 21,438 placed | 18,429 synthesized, 21,438 placed | 18,262 synthesized, 22,133 placed | 24,780 synthesized, 30,528 placed | sign-off size, placement |
| Workload power, typical corner | release 1.3: at most 5.12 mW; 29.47 mW | 5.08 mW | 5.70 mW, goal 5.76 mW | 5.06 mW | 29.3 mW | sign-off power and goals |
| Hold buffers on scan links (ASAP7) | at most 370 | 83 | 83 | 100 | not applicable | `checks/hold_buffers.py` |
| Spare cells | release 1.2: about 2% of the placed cell area, every logic cell within 15 um; 150 um of a cluster | 32 clusters, 2.03%, 14.55 um | the product's 32 clusters, 88 used by release 1.3, 14.55 um | 32 clusters, 2.01%, 14.69 um | 43 clusters, 2.01%, 149.04 um | `checks/spares.py` |
| Rehearsal ECO, metal only | release 1.2: signed off with the base layers frozen | SIGNOFF PASS | not run | SIGNOFF PASS | SIGNOFF PASS | `signoff/LEVEL_rehearsal.toml` |
| Saturated towers hard, metal only | release 1.3: on release 1.2's base layers, ports and timing interface unchanged | 72 spares, M1 to M7 | 72 spares, in release 1.3's database | in the netlist, 64 cells | 80 spares, Metal1 to Metal5 | `signoff/LEVEL_saturated_hard.toml`, `make compare-handoff` |
| DRC and LVS | clean | clean | clean | clean | clean | sign-off drc, lvs |
| Scan | 16 chains, full scan, clock gating | 16 chains shift | 16 chains shift | 16 chains shift | 16 chains shift | scan shift simulation in `checks/` |
| Liberty views against the layout | 2% or 5 ps; 2% or 20 ps | 0.5 ps | 0.5 ps | 0.5 ps | 6.9 ps | `checks/view_timing.tcl`, on the 1.3 views |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, base and variant | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, base and variant | `signoff run --release` |

The requirements' sizes of 45,000 and 33,000 placed cells were estimates.
Trial synthesis gave 18,282 cells on ASAP7 and 24,722 on IHP, with 6,762
registers (run record Trial synthesis), and the specification plans 24,400
and 33,000 cells. The outline was derived from the trial synthesis at 58% of
the L-shaped core and is fixed from RTL freeze on. The flow builds the L
from a box of 89.316 um on ASAP7 and 1,107.84 um on IHP, whatever the
netlist, and stops when the cells do not fit (specification, section Sizes
and margins).

## Status

Status at commit 9776229. Release 1.7 (release commit 49667e1) is closed.
Both products, the speed grade and the wider derivative sign off at every
target of the specification, in the whole sign-off run and in the release
run, with the design's hazards and the own checks' broken inputs planted as
faults and caught. They are unchanged since: the released `met_ihp` and
`met_asap7` netlists synthesize equal to release 1.7's at commit b55b68b.
The hand-off set of each kit (GDS, LEF with the L outline, netlist, Liberty
for three corners, SPEF for each extraction corner, SDC for `func` and
`shift`, pin order, scan chain table and spare table) is built by `make
handoff` and checked against the layout (`check-views`, `check-lef`). The
spare cells are held to their plan and insertion record by `check-spares`,
and the metal-only ECO path is rehearsed and signed off on each level.
Release 1.3's variants sign off at the same targets with the base layers of
release 1.2 frozen, and their hand-off sets pass the same checks and equal
release 1.2's at the ports (`make compare-handoff`). The speed grade signs
off as a timing ECO of release 1.3's ASAP7 database with a [frozen] table
that keeps its placement, tree and logic, and its hand-off set equals
release 1.3's ASAP7 set in pin order, chain table, LEF pins and outline
(`make compare-slot`).

The RTL was frozen at commit a38516e. Release 1.1 changed it once, to
narrow the clock gating, with the power breakdown of release 1.0 as its
reason, a review of the new gate table before the change, and a proof that
the new RTL equals the frozen one at every output. Release 1.2's RTL is
frozen too. Release 1.3 changes it only as a patch in `eco/saturated_hard/`,
reviewed before it was written (design review rows 30 to 37), and proved to
change no lane output unless stage 2 loads a tower of 1023 (`make
saturation-proof`).

The release notes (`doc/release.rst`) hold every release with its runs,
figures and what it left open.

### `met_ihp_seu`, release 1.8: closed but for power, not released

The derivative's RTL was frozen at commit 2902481 and changed after the
freeze for power and setup, each change reviewed (specification, section
Changes after the freeze; design review rows 81 to 90). Its layout of record
is run U44 (runs record Derivative with upset protection). The whole
sign-off of U44 with `--record` gives SIGNOFF OPEN with one open goal, the
workload power, which stands in `signoff/pending` after three attempts.
The block proof against release 1.3's RTL, bounded for the result word,
stands there too.
Every other check and goal passes, and so do the project's own checks on
U44. Release 1.8 is not cut: its release runs and the clean rebuild were
not run. CI (`.ci/run` in a fresh clone with an empty environment) passed 27
of 27 steps on commit 7b4179c in 7 minutes, and a fresh clone rebuilds U44's
final DEF byte for byte at 6 and at 8 threads.

| Goal | Limit | U44 |
|---|---|---|
| Setup at the slow corner, func | at least +0.15 ns | +0.1598 ns |
| Workload power at the typical corner | at most 34.0 mW | 35.275 mW, open |
| Die area | 1,479,100 to 1,479,800 um², locked | 1,479,434 um² (box side 1,216.32 um) |
| Hold at the fast corner, func and shift | at least +0.0403 ns | +0.0769 ns |
| Cycles an event under random stalls, latency | 224, at most 240 | 224, 235 |
| Static IR drop | at most 3% per rail | 0.089% |
| Separation of protected pairs (own check) | at least 20 um | 20.51 um |
| Upset bench on the RTL, sample on the final netlist (own checks) | every protected bit and latch; at least 200 | 3,048 of 3,048; 406, none failed |

## Open items

`met_ihp_seu`:

- Workload power is 35.275 mW against 34.0 mW (U44). The three attempts
  (the lanes' products as AND rows, one gate for each read group in front
  of the table, the column source on change-only gates) took 1.40 mW off
  the items they aimed at, and the setup fixes added about 0.45 mW. What
  stays over the product is mostly the copies of the class B groups whose
  gates open in 80 to 90% of cycles.
- Setup has 9.8 ps over its goal. The layouts of this job moved the worst
  setup by up to 0.1 ns from one run to the next with small changes of the
  spare centres (runs U41 to U43), so any later change of the placement
  should be judged on a whole run.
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
- The proof of the derivative against release 1.3's RTL (`make
  seu-block-proof`) proves the handshake outputs for all time but the
  result word only for 12 cycles from reset, and stands in
  `signoff/pending`.
- Release 1.8's `--release` runs of the ten configurations and the clean
  rebuild (`make signoff` in a fresh clone) were not run.

Released levels:

- `met_asap7_wide` keeps its port registers within 17.9 ps of the mean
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
- The wider derivative's rehearsal takes the result stall's buffer and
  gates from RVT spares up to 19 um away, so the stall's setup falls to
  +43.9 ps (goal +30 ps). A real fix should use the cluster's buffer.
- The speed grade's timing ECO was timed on the router's extraction (aims
  +33 ps and +10.6 ps), not on the sign-off's. Its sizing and buffering
  steps are specified but not written, because swaps closed the level. The
  chip's rule of zero spare cycles at 1.12 GHz (no merger stall and no gap
  from the link receiver during a run) is tested only on the block's side,
  and flat timing of a chip with eight speed-grade instances was not run.
- CI does not build the speed grade, whose start is release 1.3's routed
  database. It synthesizes the level and runs the early sign-off on that
  netlist, and `make signoff` builds and signs off the rest.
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
- Release 1.3 spent the ASAP7 lanes' NAND, NOR, AND, OR, majority, AOI21
  and AO22 spares, and lane cluster c13 of the column history, so a later
  fix there takes them from the other column-history clusters. On IHP 8 of
  the 11 lane clusters lost the same and their inverter.
- `make eco` starts from the released layout, so a later ECO of release 1.3
  must carry this ECO's edits in its own patch. Each changed net is routed
  again whole, so release 1.3 needs new masks up to M7 on ASAP7.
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
floorplan and scan targets, on both products. Both derivatives are placed
and get the early sign-off and the floorplan check, and the derivative with
upset protection also runs release 1.3's bench, the short upset bench and
the separation check. For release 1.3 it builds the ECO's patched copy,
runs its bench on both levels and runs the confinement proof, and for the
speed grade it synthesizes the level and runs the early sign-off on that
netlist. It ends with a count of passed and failed steps.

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
    make eco-source ECO=saturated_hard             # the ECO's patched copy of RTL, model, testbench and cases
    make eco-synth LEVEL=met_asap7 ECO=saturated_hard   # the copy's RTL through the frozen synthesis script
    make handoff LEVEL=met_asap7 VARIANT=saturated_hard # release 1.3 hand-off set from the ECO's variant
    make place LEVEL=met_asap7_1120   # the speed grade, on the patched copy that make builds first
    make compare-slot LEVEL=met_asap7_1120 SLOT=met_asap7/handoff_saturated_hard  # its pins and outline against the product's
    make mutant-proofs                # proofs that the surviving mutants change no output
    make gating-proof                 # proof that the RTL equals the frozen RTL of commit a38516e
    make saturation-proof             # proof that the release 1.3 lane changes nothing but saturated towers
    make eco-source ECO=seu           # the derivative's copy: the saturated-tower and protection patches
    make final LEVEL=met_ihp_seu      # the derivative with upset protection, to GDS
    make check-upsets LEVEL=met_ihp_seu          # upset bench on the RTL (UPSET_SHORT=1 for CI's form)
    make check-upsets-netlist LEVEL=met_ihp_seu  # upset sample on the final netlist
    make check-upsets-layout LEVEL=met_ihp_seu   # strikes on neighbours of the final DEF
    make check-separation LEVEL=met_ihp_seu      # 20 um between registers that one strike must not upset together
    make check-locked-bench LEVEL=met_ihp_seu    # release 1.3's testbench, unchanged, on the derivative
    make seu-proofs                   # proofs of the derivative's code and triple register, with controls
    make seu-block-proof              # the derivative without upsets against release 1.3's RTL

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
