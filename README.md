# Bruchsal-MET

Bruchsal-MET is the missing-energy unit of a Level-1 calorimeter trigger. It
takes one event at a time, a 72-column φ ring of 24 η towers on a 240-bit
valid/ready stream, weights every tower by the jets-without-jets method,
projects the column sums with a 72-entry sine and cosine table, and returns
one 80-bit word per event (missing-energy vector, hard and soft scalar sums,
event tag) on a valid/stall stream. One SystemVerilog RTL is hardened as a
flat macro on ASAP7 at 1.0 GHz (level `met_asap7`) and on IHP SG13G2 at
200 MHz (level `met_ihp`), and ASAP7 also has a speed grade at 1.12 GHz
(level `met_asap7_1120`) and a derivative for a wider link receiver (level
`met_asap7_wide`). IHP also has a derivative with upset protection for a
radiation-tolerant trigger processor (level `met_ihp_seu`), which is being
closed. The die is an L: the north-east quarter of its
bounding box is left to the link receiver, on the wider derivative two thirds of
its width and half its height.

<img src="doc/images/met_asap7_routed.png" width="260" alt="Routed ASAP7 layout">

## Release 1.8, in progress: derivative with upset protection

The IHP product goes into a radiation-tolerant trigger processor, and the
derivative `met_ihp_seu` protects it against single-event upsets. Its 72
table words carry a Hsiao (30,24) SECDED code, corrected inside the second
read step and written back in the next cycle, and each word is written only
when the latches of two clock gates in series agree. The mask, the floor
and 170 bits of control and framing state are kept in three copies with a
vote, each copy behind a clock gate of its own that opens while the copies
differ. Address 74 reads the upset status and address 75 takes keyed
injection requests (interface, section Upset status and injection). The
released `rtl/` is untouched: the derivative's source is the saturated-tower
copy with `seu/rtl.patch` applied and four modules of its own in `seu/rtl`
(specification, section Derivative with upset protection on IHP).

This is the first of the two jobs on the level: it takes the derivative from
specification to RTL freeze and a first full pass. The RTL is frozen at
commit 2902481. The box side of 1,216.32 um is derived from the frozen
netlist at 58% of the L core, so the die-area goal, which joins the locked
limits next, lies between 1,477,100 and 1,481,771 um². The layout of record
is run U27 (runs record Derivative with upset protection).

| Figure | Goal | `met_ihp_seu` U27 |
|---|---|---|
| Setup at the slow corner, func | at least +0.15 ns | +0.130 ns (U25: +0.161 ns) |
| Hold at the fast corner, func and shift | at least +0.0403 ns | +0.077 ns |
| Workload power at the typical corner | at most 34.0 mW | 35.74 mW (U25: 37.80 mW) |
| Cycles an event under random stalls, latency | 224, at most 240 | 224, 235 |
| Synthesized cells, registers, area | cells setting 36,000 | 31,171, 7,754, 612,878 um² |
| Upset bench on the RTL | every protected bit and latch, exact | 3,036 of 3,036 struck, 7,415 flips, none failed |
| Upset sample on the final netlist | at least 200 class A and B upsets | 394, none failed |
| Strikes on neighbours of the final layout | every register within 10 um flipped together, exact | 300 strikes, 991 flips, none failed |
| Separation of protected pairs | at least 20 um | 20.51 um at the closest |
| Release 1.3's bench on the derivative | 12 runs pass | 12 of 12 |
| Whole sign-off | SIGNOFF PASS | 28 checks passed; goals failed on setup and power, both in `signoff/pending` |

CI (`.ci/run` in a fresh clone with an empty environment) passed 27 of 27
steps on commit 1362c04 in 11 minutes, eight of them on this level, and
`signoff lock` passes.

Open: the power goal (35.74 mW against 34.0 mW) and the setup goal
(+0.130 ns against +0.15 ns), which stand in `signoff/pending` for the
second job, and the die-area goal, which is not yet locked. Not done in this job: the proof that the protected RTL
without upsets equals release 1.3's patched RTL at every output, the
hand-off set and its integration notes. Three of the sign-off's seven
surviving mutants on the level have no test, because an injection flips
every group at once and lands only between events (record, section
Surviving mutants).

## Release 1.7

Release 1.7 completes the hand-off of the derivative `met_asap7_wide`. The
sign-off had put its port registers up to 38.8 ps from the mean clock
arrival (bar 50 ps, the product 12.0 ps). The cause was the input slot
gate, whose 31 registers spread over the lanes and got a second tree
level, while the planned clock root hung the gate with the small ones. The
root now takes a gate spread over more than 30 um one trunk level earlier,
and the new layout (run W16) holds the port registers within 17.9, 12.4
and 9.5 ps at the slow, typical and fast corners, at 5.063 mW. It replaces
W14 and is a new set of base layers from the clock tree on, with the mean
arrival 0.5 ps later at the slow corner (integration notes). The
derivative's spares now carry a signed-off rehearsal ECO
(`met_asap7_wide_rehearsal`: the result stall's input buffer and the two
gates behind it, rebuilt from three spares with metal and vias only), and
`make eco` writes a generated patch again and compares it before applying
it. The project's own port skew check is retired, since it copied the
sign-off's clock check. The product, its variants and the speed grade are
unchanged.

| Figure | `met_asap7_wide` release 1.6 (W14) | `met_asap7_wide` release 1.7 (W16) | rehearsal (R3) |
|---|---|---|---|
| Setup at slow / hold at fast, both modes | +52.3 / +10.7 ps | +62.8 / +12.9 ps | +43.9 / +12.9 ps |
| Workload power (goal 5.12 mW) | 5.036 mW | 5.063 mW | 5.063 mW |
| Clock / registers / hold buffers / logic | 1.287 / 2.529 / 0.096 / 1.125 | 1.289 / 2.532 / 0.118 / 1.124 | 1.289 / 2.532 / 0.118 / 1.124 |
| Port skew at slow / typical / fast | 38.8 / 26.7 / 20.3 ps | 17.9 / 12.4 / 9.5 ps | 17.9 / 12.4 / 9.5 ps |
| Mean clock arrival at slow / typical / fast | 238.3 / 164.0 / 122.5 ps | 238.8 / 164.2 / 122.7 ps | as W16 |
| Nine instances | 45.33 mW | 45.57 mW | not handed off |
| Hold buffers, placed cells | 1,287, 21,743 | 1,691, 22,133 | as W16 |

The whole sign-off of W16 with `--record` gives `SIGNOFF PASS
met_asap7_wide: 28 passed` with its 15 faults caught, and that of the
rehearsal `SIGNOFF PASS met_asap7_wide_rehearsal: 29 passed` with its 8
faults caught. `make checks` passes on W16 (nine own checks, 100 hold
buffers on scan links, views within 0.5 ps). The release commit is
49667e1. On it the release sign-off (`signoff run signoff/NAME.toml
--release`) gives SIGNOFF PASS on all nine configurations: `met_asap7` 29,
`met_ihp` 30, both saturated-tower variants 30 and 31, the three
rehearsals 29, 30 and 30 (ASAP7, IHP, derivative), the speed grade 30 and
the derivative 29 passed. `make signoff NUM_CORES=8 SIGNOFF_CORES=8` in a
clean clone of 49667e1 ran 235 minutes and ended `make signoff: every level,
ECO, check and proof passed`, with every sign-off figure equal to the
release run's and the final DEF and GDS of all four levels and five ECOs
equal to the release build's (`runs/compare_layouts.py`: `LAYOUTS EQUAL`,
the GDS without its write times). The product's, its variants' and the
speed grade's DEF files equal release 1.5's. CI passed 19 of 19 steps on
49667e1 in a fresh clone with an empty environment. Release notes Release 1.7
give the runs' lines, the run record Derivative for a wider link receiver
the trace, the attempt and the rehearsal, and the integration notes both
releases' clock arrival. Release 1.6 stays buildable from 667f029.

## Release 1.6

Release 1.6 adds the ASAP7 derivative `met_asap7_wide` for a chip whose
link receiver takes two thirds of the block's box in width and half in
height. It is release 1.3's function laid out afresh at the product's
targets in a box of 100.872 x 89.316 um with the notch from x = 33.588 um
and y = 44.658 um (specification, section Derivative for a wider link
receiver), and it is signed off at every goal. The product, its variants
and the speed grade are unchanged.

Release 1.3's function laid out afresh had drawn 5.184 to 5.359 mW in the
product's L (runs G15 and G16), over the goal of 5.12 mW. The derivative
removes both known excesses. It keeps the product's netlist, whose lanes
are mapped with their full adders, and adds the saturated-tower term as 64
ordinary cells, which the sign-off's equivalence checks prove against the
patched RTL. A project script plans the clock root (the 187 gates in 15
groups by location, with 21 buffers placed before the tree builder works
behind the gates), and placement weights the clock gates' nets. One more
spare cluster leaves the root nets as they are (runs W14 and W15).

| Figure | `met_asap7` release 1.3 (H1) | G15, fresh in the product's L | control K2, product's L | `met_asap7_wide` (W14) |
|---|---|---|---|---|
| Outline | 89.316 um square | 89.316 um square | 89.316 um square | 100.872 x 89.316 um |
| Setup at slow / hold at fast | +100.2 / +9.1 ps | +52.1 / +10.3 ps | +52.6 / +13.2 ps | +52.3 / +10.7 ps |
| Workload power, typical corner (goal 5.12 mW) | 5.078 mW | 5.184 mW | 5.058 mW | 5.036 mW |
| Clock / registers / hold buffers / logic | 1.372 / 2.543 / 0.065 / 1.098 | 1.359 / 2.543 / 0.055 / 1.228 | 1.311 / 2.542 / 0.113 / 1.092 | 1.287 / 2.529 / 0.096 / 1.125 |
| Nine instances | 45.70 mW | 46.66 mW | 45.52 mW | 45.33 mW |
| Root-tree buffers, root nets to the gates | 38, 22 | 35, 22 | 21, 15 | 21, 15 |
| Placed cells, cell area | 21,438, 4,064 um² | 21,579, 4,076 um² | 21,984, 4,095 um² | 21,743, 4,078 um² |
| Mean clock arrival at slow, port skew | 223 ps, 12.0 ps | n/a | 237 ps, 16.7 ps | 238 ps, 38.8 ps |

The whole sign-off of W14 with `--record` gives `SIGNOFF PASS
met_asap7_wide: 28 passed`, with all 16 faults caught, and `make handoff
LEVEL=met_asap7_wide` builds its set, which `check-views`, `check-lef` and
`check-spares` pass, and `make checks LEVEL=met_asap7_wide` gives `CHECKS
PASS` on all ten own checks (scan shift through the 16 chains, 69 hold
buffers on scan links). The release sign-off (`signoff run signoff/NAME.toml
--release`) gives `SIGNOFF PASS met_asap7_wide: 29 passed` at the release
commit 60da49c, and SIGNOFF PASS on every configuration of release 1.5
(`met_asap7` 29, `met_ihp` 30, both saturated-tower variants 30 and 31,
both rehearsals 29 and 30, the speed grade 30 passed) at commit 6dde0e8;
the later commits add the derivative's files and records and change no file
that those runs read. `make signoff NUM_CORES=8 SIGNOFF_CORES=12` in a
clean clone of the release commit 60da49c ran 162 minutes and ended
`make signoff: failed: met_asap7_wide:signoff met_asap7_wide:checks`: the derivative's layout was made before any step made the
patched copy of the RTL that its design file names, so its sign-off and
three own checks (xcheck, random start, reset under stall) failed on the
missing files (design review row 63). Every other level, ECO, check and
proof passed, with SIGNOFF PASS on all seven configurations of release 1.5,
and the DEF files of the product, its variants and the speed grade equal
release 1.5's. Commit 667f029 makes the derivative's netlist rule build the
copy first. In a clean clone of 667f029 the derivative's steps of `make
signoff` (`make final final_timing handoff images`, the whole sign-off and
`make checks`) took 23 minutes and passed: `SIGNOFF PASS met_asap7_wide: 29
passed` and `CHECKS PASS`, with the DEF equal to W14's in both clones and the
pictures unchanged. A whole `make signoff` of 667f029 was not run. CI
(`.ci/run` in a fresh clone with an empty environment) passed 19 of 19 steps
on 667f029 in about 7 minutes. The run record Derivative for a wider link receiver
gives the layouts, the clock root and the control, and the integration
notes the new slot (outline, pins per edge, clock arrival, power of nine
instances). Release 1.5 stays buildable from its release commit bca6a5a.

## Release 1.5

Release 1.5 signs off the ASAP7 speed grade `met_asap7_1120` at 1.12 GHz.
Release 1.4 laid it out afresh and missed its power goal; release 1.5
builds it from release 1.3's ASAP7 database instead, closed again at
892.8 ps by a timing ECO that swaps the threshold voltage of 173 logic cells
in place (163 RVT to LVT, 10 LVT to SLVT) and changes nothing else (run T1,
specification, section Speed grade). The speed grade therefore has the
1.0 GHz product's placement, clock tree, arrival, chain table, pins and pin
order, and its masks differ from release 1.3's only in the LVT and SLVT
implants. The 1.0 GHz level, the IHP product and their release 1.3 variants
are unchanged.

| Figure | `met_asap7`, release 1.3 | `met_asap7_1120`, release 1.4 | `met_asap7_1120`, release 1.5 |
|---|---|---|---|
| Clock | 1.0 GHz | 1.12 GHz | 1.12 GHz |
| Layout | run H1 | fresh, run G11 | H1 with 173 swaps, run T1 |
| Setup at slow / hold at fast | +100.2 / +9.1 ps | +38.8 / +10.3 ps | +36.3 / +9.1 ps |
| Workload power, typical corner (goal) | 5.078 mW (5.12) | 5.961 mW (5.76), missed | 5.697 mW (5.76) |
| Nine / eight instances | 45.70 mW | 47.69 mW | 45.58 mW |
| Placed cells, cell area | 21,438, 4,064 um² | 21,793, 4,097 um² | 21,438, 4,064 um² |
| LVT / SLVT cells | 1,945 / 0 | 2,906 / 0 | 2,098 / 10 |
| Hold buffers, on scan links | 1,251, 83 | 1,209, 80 | 1,251, 83 |
| Mean clock arrival at slow, port skew | 223 ps, 12.0 ps | 227 ps, 18.6 ps | 223 ps, 12.0 ps |
| Leakage, typical / slow corner | 4.7 / 59.3 uW | 5.4 / 66.1 uW | 4.9 / 60.8 uW |

The release sign-off (`signoff run signoff/NAME.toml --release`), at
commit 038ce4e, gives SIGNOFF PASS on the speed grade (30 passed, the
[frozen] table against H1 among them) and on every configuration of release
1.3 (`met_asap7` 29, `met_ihp` 30, both rehearsals 29 and 30, both
saturated-tower variants 30 and 31 passed). `make signoff NUM_CORES=8
SIGNOFF_CORES=12` in a clean clone of the release commit, bca6a5a, rebuilt
every level, ECO and variant in 134 minutes and ended `make signoff: every
level, ECO, check and proof passed`: SIGNOFF PASS on all seven
configurations, every own check, both hand-off comparisons and the three
proofs. Its DEF files of `met_asap7`, `met_ihp`, the speed grade and both
saturated-tower variants equal the release build's (`met_asap7`'s is
release 1.3's), the speed grade's change list and hand-off sizes are equal,
and its figures are those above.

The release notes (Bruchsal-MET release notes, in `doc/`) give the changes
and what is still open; the run record Timing ECO of the ASAP7 speed grade
gives the ECO and its sign-off, and the record Power of the ASAP7 speed
grade the cause of release 1.4's miss. Release 1.4 stays buildable from its
release commit dea377e, with its fresh-layout settings of the speed grade,
which main no longer keeps.

## Release 1.4

Release 1.4 adds the ASAP7 speed grade `met_asap7_1120` at 1.12 GHz, 28
times the 40 MHz machine clock. An event's 224 cycles then take 200.0 ns,
exactly eight crossings, so the collider chip needs eight instances in
place of nine. The speed grade has release 1.3's function, the ASAP7
product's outline, pins, pin order and grid, so it drops into the same
slot, and a layout of its own on every layer (run G11). At this clock the
chip's merger may not stall an instance during a run and the link receiver
may leave no gap (integration notes, section Products). The 1.0 GHz level,
the IHP product and their release 1.3 variants are unchanged.

**The speed grade is not signed off.** Its whole sign-off gives `SIGNOFF
OPEN met_asap7_1120: 27 passed; open: goals`, with every check passing and
every fault caught but the power goal: 5.961 mW at the workload against
5.76 mW, the share that would keep eight instances within nine at release
1.3's goal. A fresh layout of release 1.3's function draws 5.5% more than
release 1.3's database at the same clock, most of it in the clock tree, and
three attempts left the miss at 0.20 mW (run record Power of the ASAP7 speed
grade). The miss stands in `signoff/pending`, and the speed grade's hand-off
set comes from run G11.

| Figure | `met_asap7`, release 1.3 | `met_asap7_1120` |
|---|---|---|
| Clock | 1.0 GHz | 1.12 GHz (892.8 ps) |
| Setup at slow / hold at fast | +100.2 / +9.1 ps | +38.8 / +10.3 ps |
| Workload power, typical corner (goal) | 5.078 mW (5.12) | 5.961 mW (5.76), missed |
| Nine / eight instances | 45.70 mW | 47.69 mW |
| Placed cells, cell area | 21,438, 4,064 um² | 21,793, 4,097 um² |
| LVT / SLVT cells | 1,945 / 0 | 2,906 / 0 |
| Hold buffers, on scan links | 1,251, 83 | 1,209, 80 |
| Mean clock arrival at slow, port skew | 223 ps, 12.0 ps | 227 ps, 18.6 ps |

The release sign-off (`signoff run signoff/NAME.toml --release`), at
commits 16a3499 and f07d1cb, gives SIGNOFF PASS on every configuration of
release 1.3 (`met_asap7` 29, `met_ihp` 30, both rehearsals 29 and 30, both
saturated-tower variants 30 and 31 passed), and on the speed grade `SIGNOFF
FAIL met_asap7_1120: 28 passed; failed: goals`, the power goal alone.
`make signoff` in a clean clone of the release commit, dea377e, rebuilt
every level and ECO in 113 minutes and failed only on the speed grade's
open power goal (`SIGNOFF OPEN`, 28 passed); every other configuration gave
SIGNOFF PASS, every own check and proof passed, and its DEF files, hand-off
sizes, pictures and figures equal those above.

The release notes (Bruchsal-MET release notes, in `doc/`) give the changes,
the figures side by side and what is still open; the run records Sign-off
of the ASAP7 speed grade and Power of the ASAP7 speed grade give the
layout. Release 1.3 stays buildable from its release commit d4da105.

## Release 1.3

Release 1.3 of both products. A saturated tower (ET field 1023) now
takes its row's hard weight at every threshold and counts in `hard_et`,
whatever its 3x3 block sum (specification, section Saturated towers). The
change is a metal-only ECO on the base layers of release 1.2: each lane's
stage 2 gets a detect of 1023 and a join with the block-sum class, built
from the spare cells of one cluster, 72 spares on ASAP7 and 80 on IHP, and
new masks M1 to M7 (ASAP7) and Metal1 to Metal5 (IHP). The frozen RTL,
testbench and scripts still rebuild release 1.2, and `eco/saturated_hard/`
holds the layout patches and the patches of the RTL, model, testbench and
cases, which make applies to a copy. Nothing changes at the ports: pins,
pin order, LEF pins and outline, scan chains, clock tree and timing
interface are release 1.2's.

Both variants and both base levels are signed off. The release sign-off
(`signoff run signoff/NAME.toml --release`), run at commits d6d4064 and
b2fe3bf, gives SIGNOFF PASS on `met_asap7`, `met_ihp`,
`met_asap7_saturated_hard` and `met_ihp_saturated_hard`; the commits up to
the release commit change only documents, CI and a picture target, which
the sign-off command does not read. On each variant the frozen RTL fails
the new bench (`make eco-bench-demo`), release 1.2's bench changes exactly
the 36 of its 400 events that hold a saturated tower below the threshold
(`make eco-bench-scan`), the hand-off views equal release 1.2's at the
ports (`make compare-handoff`), and `make saturation-proof` proves that
the patched lane changes nothing else. `make signoff` in a clean clone of
the release commit, d4da105, rebuilt both levels, both rehearsal ECOs and
both variants and passed in 95 minutes, with SIGNOFF PASS on all six
configurations, every own check and all three proofs; its DEF files equal
the release build's, the hand-off files have the same sizes, and the
pictures came out byte-identical. No item was open at release 1.3.

The figures below come from the whole sign-offs of layout run 8 (release
1.2) and of the ECO variants of run H1 (release 1.3), both recorded in
`runs/signoff.csv`.

| Figure | ASAP7 1.2 | ASAP7 1.3 | IHP 1.2 | IHP 1.3 |
|---|---|---|---|---|
| Workload power, typical corner | 5.070 mW | 5.078 mW | 29.275 mW | 29.301 mW |
| Setup at slow / hold at fast | +102.6 / +9.1 ps | +100.2 / +9.1 ps | +0.294 / +0.056 ns | +0.294 / +0.056 ns |
| Mean clock arrival, slow | 223 ps | 223 ps | 1.387 ns | 1.387 ns |
| Spares used of all | 0 of 736 | 72 of 736 | 0 of 1,032 | 80 of 1,032 |
| Nets rerouted, masks | | 208, M1 to M7 | | 214, Metal1 to Metal5 |

The release notes (Bruchsal-MET release notes, in `doc/`) give what
changed, the figures of 1.2 and 1.3 side by side and what is still open.
The run record Saturated towers as a metal-only ECO gives the layout and
its sign-off, and the integration notes, section ECOs, the masks and the
spares that are left.

Release 1.2 (layout run 8) stays buildable from its release commit 833a8c4,
release 1.1 (layout run 7) from e05ed0f, and release 1.0 (layout run 5)
from de2414b; `make signoff` rebuilt and signed off each in a clean clone.

## Targets and results

Figures come from the whole sign-off of the release 1.3 variants of run
H1, of the speed grade's run T1 and of the derivative's run W16, recorded in `runs/signoff.csv`, unless
the last column names another source. Floorplan, placement and spare
figures of `met_asap7`, `met_asap7_1120` and `met_ihp` are release 1.2's
(layout run 8), which the ECOs keep. The speed grade's specification is
that of ASAP7 with its own period and power goal (specification, section
Speed grade).

| Target | Specification | met_asap7 | met_asap7_1120 | met_asap7_wide | met_ihp | Source |
|---|---|---|---|---|---|---|---|
| Functional clock, setup at the slow corner | 1.0 GHz at SS 0.63 V 100 C; 200 MHz at slow 1.08 V 125 C | +100.2 ps | 1.12 GHz: +36.3 ps | +62.8 ps | +0.294 ns | sign-off slack |
| Hold at the fast corner, func | not negative | +9.1 ps | +9.1 ps | +12.9 ps | +0.056 ns | sign-off slack |
| Scan shift, setup at slow / hold at fast | 100 MHz / 50 MHz | +4.25 ns / +9.1 ps | +4.25 ns / +9.1 ps | +4.20 ns / +12.9 ps | +7.59 ns / +0.056 ns | sign-off slack |
| Uncertainty, OCV, port budgets | 30/10 ps, 150/50 ps; 5%; 40/45/50/55% | met | met, at 892.8 ps | met | met | sign-off sdc |
| Throughput, random stall on a tenth of cycles | 224 cycles an event plus stalls | 224 min, 224 max | 224 min, 224 max | 224 min, 224 max | 224 min, 224 max | bench, workload run |
| Latency, H0 to result, net of stalls | at most 240 cycles | 235 | 235 | 235 | 235 | bench, every run |
| Static IR drop, each rail | at most 3% | 0.30% | 0.33% | 0.34% | 0.10% | sign-off ir (block pins as sources) |
| SLVT share | at most 25% of cells | 0% | 0.05% (10 cells) | 0% | not applicable | `checks/slvt_share.tcl` |
| Starting utilization of the L core | 58% at RTL freeze | 57.78% | 58.12% | 57.92% | 58.12% | floorplan script, `checks/floorplan.py` |
| Outline | bounding box of the L fixed at RTL freeze: 7,977 to 7,978 um²; 1,227,000 to 1,227,600 um² | 89.316 um square, 7,977.35 um² | the ASAP7 product's | 100.872 x 89.316 um box, notch 67.284 x 44.658 um, 9,009.48 um² (goal 8,999 to 9,020) | 1,107.84 um square, 1,227,309 um² | sign-off goals |
| Pins | tower stream on the notch edges, result stream on the east edge below it | met | met, the product's order | met, 9 rows on the notch's west edge and 15 on its south edge | met | `checks/floorplan.py` |
| Signal layers | M1 to M7; Metal1 to Metal5, TopMetal2 empty | met | met | met | met | sign-off routing, `checks/tm2_spacing.py` |
| Port-register clock skew | 5% or 30 ps; 2% or 300 ps | 12.0 ps | 12.0 ps | 17.9 ps | 69 ps | sign-off clocks |
| Size | planned 24,400 and 33,000 cells; synthesis at most 1.5 times that, buffers and ties aside | 18,429 synthesized, 21,438 placed | 18,429 synthesized, 21,438 placed | 18,262 synthesized, 22,133 placed | 24,780 synthesized, 30,528 placed | sign-off size, placement |
| Power, workload run, typical corner | release 1.3: at most 5.12 mW; 29.47 mW | 5.08 mW | 5.70 mW, goal 5.76 mW | 5.06 mW | 29.3 mW | sign-off power and goals |
| Hold buffers on scan links (ASAP7) | at most 370 | 83 | 83 | 100 | not applicable | `checks/hold_buffers.py` |
| Spare cells | release 1.2: about 2% of the placed cell area, every logic cell within 15 um; 150 um of a cluster | 32 clusters, 2.03%, 14.55 um | the product's 32 clusters, 88 used by release 1.3, 14.55 um | 32 clusters, 2.01%, 14.69 um | 43 clusters, 2.01%, 149.04 um | `checks/spares.py` |
| Rehearsal ECO, metal only | release 1.2: signed off with the base layers frozen | SIGNOFF PASS | not run | SIGNOFF PASS | SIGNOFF PASS | `signoff/LEVEL_rehearsal.toml` |
| Saturated towers hard, metal only | release 1.3: on release 1.2's base layers, ports and timing interface unchanged | 72 spares, M1 to M7 | 72 spares, in release 1.3's database | in the netlist, 64 cells | 80 spares, Metal1 to Metal5 | `signoff/LEVEL_saturated_hard.toml`, `make compare-handoff` |
| DRC and LVS | clean | clean | clean | clean | clean | sign-off drc, lvs |
| Scan | 16 chains, full scan, clock gating | 16 chains shift | 16 chains shift | 16 chains shift | 16 chains shift | `checks/` scan shift simulation |
| Liberty views against the layout | 2% or 5 ps; 2% or 20 ps | 0.5 ps | 0.5 ps | 0.5 ps | 6.9 ps | `checks/view_timing.tcl`, on the 1.3 views |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, base and variant | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, base and variant | `signoff run --release` |

The requirements' sizes of 45,000 and 33,000 placed cells were estimates.
Trial synthesis gave 18,282 cells on ASAP7 and 24,722 on IHP, with 6,762
registers (run record Trial synthesis), and the specification plans 24,400
and 33,000 cells. The outline was derived from the trial synthesis at 58%
of the L-shaped core, and it is fixed from RTL freeze on. The flow builds
the L from a box of 89.316 um on ASAP7 and 1,107.84 um on IHP, whatever the
netlist, and stops when the cells do not fit (specification, section Sizes
and margins).

## Status

Open at commit 2902481 and after: the IHP derivative with upset protection,
`met_ihp_seu`, is not signed off. Its first full pass (run U27) passes 28
checks of its whole sign-off, with its setup goal (+0.130 ns against
+0.15 ns) and power goal (35.74 mW against 34.0 mW) listed in
`signoff/pending`, and its die-area goal is not yet in the locked limits.
Release 1.7's levels and variants are unchanged: at release 1.7 each gave
SIGNOFF PASS in the release run, and the released `met_ihp` and `met_asap7`
netlists synthesize equal to release 1.7's at commit b55b68b.

Closed: both levels and the speed grade sign off at every target of the
specification, in the whole sign-off run and in the release run, with the design's hazards and
the own checks' broken inputs planted as faults and caught. The hand-off set
of each kit (GDS, LEF with the L outline, netlist, Liberty for three
corners, SPEF for each extraction corner, SDC for `func` and `shift`, pin
order, scan chain table and spare table) is built by `make handoff` and
checked against the layout (`check-views`, `check-lef`). The spare cells are
held to their plan and insertion record by `check-spares`, and the
metal-only ECO path is rehearsed and signed off on each level. Release 1.3's
variants sign off at the same targets with the base layers of release 1.2
frozen, and their hand-off sets pass the same checks and equal release 1.2's
at the ports (`make compare-handoff`). The speed grade signs off as a timing ECO of
release 1.3's ASAP7 database with a [frozen] table that keeps its placement,
tree and logic, and its hand-off set equals release 1.3's ASAP7 set in pin
order, chain table, LEF pins and outline (`make compare-slot`).

The RTL was frozen at commit a38516e. Release 1.1 changed it once, to
narrow the clock gating, with the power breakdown of release 1.0 as its
reason, a review of the new gate table before the change, and a proof that
the new RTL equals the frozen one at every output. Release 1.2's RTL is
frozen too. Release 1.3 changes it only as a patch in
`eco/saturated_hard/`, reviewed before it was written (design review rows
30 to 37), and proved to change no lane output unless stage 2 loads a tower
of 1023 (`make saturation-proof`).

Open, or thin, in short:

- The derivative `met_asap7_wide` keeps its port registers within 17.9 ps
  of the mean clock arrival at the slow corner (the product 12.0 ps). Four
  header-bank gates of 62 to 64 registers, which the tree builder drove in
  one level although the clock root counts them as large, arrive 21 to
  24 ps early in W14's trace, and one column-reduction gate 33.5 ps early.
  None holds a port register, so they were left. Seven of its release 1.6
  trial layouts (W2 to W7, W9) kept only their sign-off figures. Its
  derivative-only hooks copy most of the product's floorplan and pin
  scripts, which stay as they are so that the released levels' stamps and
  DEF files hold, and its rehearsal's patch generator repeats four small
  procedures of the saturated-tower generator.
- `make checks-demo LEVEL=met_asap7_wide` stops at its random-start
  demonstration, which plants the fault in a copy of `rtl/` while the
  derivative reads the patched copy in `build/saturated_hard/`, so the
  demonstration's run passes. The derivative's sign-off fault
  `lost_valid_reset` plants the same fault in the patched copy and is
  caught there.
- The derivative's rehearsal takes the result stall's buffer and gates
  from RVT spares up to 19 um away, and the stall's setup falls to +43.9 ps
  (goal +30 ps). A real fix on the stall should use the cluster's buffer.
- The speed grade's timing ECO was timed on the router's extraction, with
  aims of +33 ps and +10.6 ps, not on the sign-off's. Its sizing and
  buffering steps are specified but not written, because swaps closed the
  level. The chip's rule of zero spare cycles at 1.12 GHz (no merger stall
  and no gap from the link receiver during a run) is stated in the
  integration notes but tested only on the block's side. Flat timing of a
  chip with eight speed-grade instances was not run.
- CI does not build the speed grade, whose start is release 1.3's routed
  database: it synthesises the level and runs the early sign-off on that
  netlist, and `make signoff` builds and signs off the rest.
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
  detour driven by an x1 gate costs about 0.37 ns. A fix must therefore
  drive its detour with the cluster's buffer wherever its path has less
  than the setup goal plus the detour and the new gates, about 0.6 to
  0.7 ns (80 ps on ASAP7). A bound of 100 um could not be met within 3% of
  spares (specification, section Spare cells and ECOs).
- Release 1.3 spent the ASAP7 lanes' NAND, NOR, AND, OR, majority, AOI21
  and AO22 spares, and lane cluster c13 of the column history; a later fix
  there takes them from the other column-history clusters. On IHP 8 of the
  11 lane clusters lost the same and their inverter.
- `make eco` starts from the released layout, so a later ECO of release 1.3
  must carry this ECO's edits in its own patch. Each changed net is routed
  again whole, so release 1.3 needs new masks up to M7 on ASAP7.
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
floorplan and scan targets, on both levels, and on the derivative with upset
protection also release 1.3's bench, the short upset bench and the
separation check. For release 1.3 it also builds
the ECO's patched copy, runs its bench on both levels and runs the
confinement proof, and for the speed grade it synthesises the level and
runs the early sign-off on that netlist. It ends with a count of passed and
failed steps.

    make place LEVEL=met_asap7        # synthesis to detailed placement (or met_ihp)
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
    make signoff                      # every level and the ECOs from scratch, whole sign-off and own checks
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
