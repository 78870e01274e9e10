==========================
Bruchsal-MET release notes
==========================

Release 1.8, in progress
========================

Release 1.8 is not made yet: its release runs and the clean rebuild were
not run, and its power goal is open. Release 1.8 adds ``met_ihp_seu``, a
derivative of the IHP product with upset protection for the
radiation-tolerant trigger processor. Its 72 table words carry a Hsiao
(30,24) SECDED code, corrected inside the second read step and written back
in the next cycle, and each word is written only when the latches of two
clock gates in series agree. The mask, the floor and 170 bits of control and
framing state are kept in three copies with a vote, each copy behind a clock
gate of its own that opens while the copies differ. Address 74 reads the
upset status and address 75 takes keyed injection requests (interface,
section Upset status and injection). The released ``rtl/`` is untouched:
the derivative's source is a copy of it with ``seu/rtl.patch`` applied and
four modules of its own in ``seu/rtl`` (specification, section Derivative
with upset protection on IHP).

Release 1.8 also withdraws the rule of release 1.3, by which a tower of
1023 was hard at every threshold. The requirements classify a tower by its
block sum alone, and the products of release 1.2 (run 8) always did. The
speed grade is now a timing ECO of the ASAP7 product's database (run T2),
the wider derivative a layout of the product's netlist (run W17, with its
rehearsal R4), and the derivative with upset protection is built on the
product's RTL. T2, W17 and R4 give SIGNOFF PASS in their whole sign-offs.
The saturated-tower variants are no longer built or delivered, and commit
4ddf2a0 builds and signs them off. A directed event checks the rule on
every level that carried it (run ``saturated_tower``). The products are
unchanged: their final DEF and netlists rebuild equal to commit 4ddf2a0's
(runs record Saturated towers classified by the block sum).

The level had two jobs. The first took it from specification to RTL freeze
(commit 2902481) and a first full pass, run U27, which missed its setup and
power goals. The box side of 1,216.32 um is derived from the frozen netlist
at 58% of the L core, and commit fdeb7a8 locks the die area at 1,479,100 to
1,479,800 um², which holds this one outline (1,479,434 um²). The second job
changed the RTL after the freeze, each change reviewed (specification,
section Changes after the freeze; design review rows 81 to 90): nine read
group gates in front of the table's first gates, the column source on
change-only gates, the first read step taking whole 30-bit words, the kept
word on a gate of its own and cleared after its write-back, and the lanes'
nibble products written as AND rows. On the product's RTL the same
settings gave +0.012 ns of setup (run U45), so a buffer went in front of
each read group's gate, and the spare clusters now aim 5 um inside their
bound. The layout of record is run U49 (runs record Saturated towers
classified by the block sum).

Figures
-------

Whole sign-offs with ``--record`` and the project's own checks. The goals
are each level's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Goal
     - ``met_ihp_seu``, U49
   * - Setup at the slow corner, ``func``
     - at least +0.15 ns
     - +0.1627 ns (U27: +0.1297 ns)
   * - Hold at the fast corner, ``func`` and ``shift``
     - at least +0.0403 ns
     - +0.0557 ns
   * - Workload power at the typical corner
     - at most 34.0 mW
     - 35.526 mW, open (U27: 35.739 mW)
   * - Die area
     - 1,479,100 to 1,479,800 um²
     - 1,479,434 um²
   * - Cycles an event under random stalls, latency
     - 224, at most 240
     - 224, 235
   * - Port registers from the mean clock arrival, slow, typical, fast
     - at most 0.3 ns
     - 0.181, 0.106, 0.064 ns
   * - Static IR drop
     - at most 3% per rail
     - 0.100%
   * - Synthesized cells, registers, area
     - cells setting 36,000
     - 31,539, 7,808, 617,930 um²
   * - Upset bench on the RTL
     - every protected bit and latch, exact
     - 3,048 of 3,048 struck, 6,984 flips, none failed
   * - Upset sample on the final netlist
     - at least 200 class A and B upsets
     - 406, none failed
   * - Strikes on neighbours of the final layout
     - every register within 10 um flipped together, exact
     - 300 strikes, 1,058 flips, none failed
   * - Separation of protected pairs, final
     - at least 20 um
     - 20.51 um at the closest
   * - The product's bench on the derivative
     - 12 runs pass
     - 12 of 12
   * - Scan shift, four-state, random start, resets under a stall,
       TopMetal2, spares, views, LEF, saturated-tower event
     - pass
     - pass; 16 chains of 488, 56 clusters with the farthest cell at
       147.41 um, views within 7.23 ps
   * - Whole sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN: 28 checks passed, goals open on power alone

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``met_asap7_1120``, T2
     - ``met_asap7_wide``, W17
     - ``met_asap7_wide_rehearsal``, R4
   * - Setup at the slow corner, ``func``
     - +36.3 ps (goal +30 ps)
     - +61.5 ps (goal +30 ps)
     - +61.5 ps
   * - Hold at the fast corner
     - +9.1 ps
     - +12.5 ps
     - +12.5 ps
   * - Workload power at the typical corner
     - 5.687 mW (goal 5.76 mW)
     - 5.054 mW (goal 5.12 mW)
     - 5.054 mW
   * - Whole sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed

Global routing of U49 ends with no overflow after the repair's incremental
routes, and the detailed router with no violation. The three watched path
classes are, placed and final: floor to the input cut +0.573 and +0.542 ns,
stall to the gate enables +0.546 and +0.206 ns, header banks to the lanes
+1.624 and +1.616 ns.

Still open
----------

- The power goal of ``met_ihp_seu``, 35.526 mW against 34.0 mW, in
  ``signoff/pending`` after three attempts (runs record Derivative with
  upset protection, section Changes after the freeze).
- ``make seu-block-proof`` proves the handshake outputs equal to the IHP
  product's for all time but the result word only for 12 cycles from reset;
  it stands in ``signoff/pending``.
- Release 1.8's ``--release`` runs and the clean rebuild in a fresh clone
  were not run, so release 1.8 is not cut.
- The upset bench's latch model cannot miss a load, so the case of design
  review row 90 is answered in the RTL and not simulated, and no flip of a
  table group gate is timed into a write cycle of its own group (design
  review row 83).
- The seven mutants that survive the derivative's main bench are answered
  outside it: the upset bench catches 6, 9, 14 and 103, and 16, 91 and 107
  are proved to change no output (``make mutant-proofs``). ``make
  seu-proofs`` proves the SECDED code and the triple register.
- The derivative's setup has 12.7 ps over its goal, and its layouts moved by
  up to 0.15 ns with a new netlist or small changes of the spare centres.

Release 1.7
===========

Release 1.7 completes the hand-off of ``met_asap7_wide``. Its port
registers' clock arrival is traced and brought within 17.9 ps of the mean
at the slow corner (release 1.6: 38.8 ps), its spares carry a signed-off
rehearsal ECO, and the project's own copy of the sign-off's port skew check
is retired. The derivative's layout is new from the clock tree on (run W16
in place of W14), so it is a new set of base layers and a change at the
timing interface: the mean clock arrival moves by 0.5 ps at the slow
corner and 0.2 ps at the typical and fast corners (integration notes,
Derivative for a wider link receiver). Its pins, floorplan and placement
are release 1.6's. The product, its variants and the speed grade keep
their layouts, and release 1.6 stays buildable from 667f029.

What changed
------------

- ``flow/asap7/wide_clock_root.tcl`` and ``wide.mk``: a clock gate whose
  registers spread over more than 30 um on either side takes its clock one
  trunk level earlier (``CLOCK_ROOT_WIDE_GATE``), as a gate of more than 60
  registers does. The input slot gate's 31 registers, one group in each
  lane, had a second tree level behind the gate and arrived 38.8 ps late,
  because the planned clock root hung the gate with the small ones (design
  review row 69).
- ``check-skew``, ``checks/port_clock_skew.tcl``, its broken inputs in
  ``checks-demo`` and the ``late_port_clock`` fault of ``met_asap7``,
  ``met_ihp``, ``met_asap7_1120`` and ``met_asap7_wide`` are retired. The
  sign-off's clock check judges the port registers' skew at the same bars,
  and on W14 the copy had read -11.1 to +9.7 ps where the sign-off read
  38.8 ps, because it left out the registers behind a gate whose enable is
  a port path (design review row 64). The other own checks were read
  against the sign-off's list of checks and measure nothing that it judges.
- ``met_asap7_wide_rehearsal`` (``eco/wide_rehearsal``,
  ``signoff/met_asap7_wide_rehearsal.toml``): the result stall's input
  buffer and the two gates behind it, where the spare check finds the
  logic farthest from a cluster, rebuilt from three spares with metal and
  vias only. Its patch is written by ``write_patch.tcl`` from the
  derivative's database, the spare record and the spare check's report.
- ``make eco`` writes a generated patch again on the released database and
  stops when it differs from the committed one (design review row 66).
  ``make signoff`` builds and signs off the new rehearsal and runs
  ``check-spares`` on every metal-only ECO (row 68).
- Documents: specification sections Clock tree and Hand-off (release 1.7)
  of the derivative, design review rows 64 to 69, integration notes
  (arrival and port skew of both releases at each corner, power, spares),
  run record Derivative for a wider link receiver (sections Port clock
  skew and Spare rehearsal) and runs W16, R2 and R3.

Figures
-------

All at 1.0 GHz, from the whole sign-off and ``make power-breakdown``:

==============================  ================  ================  ================
Figure                          W14 (1.6)         W16 (1.7)         R3 (rehearsal)
==============================  ================  ================  ================
Clock buffers and clock gates   1.287             1.289             1.289
Registers                       2.529             2.532             2.532
Hold buffers                    0.096             0.118             0.118
Other logic                     1.125             1.124             1.124
Total (mW)                      5.036             5.063             5.063
Setup, slow corner              +52.3 ps          +62.8 ps          +43.9 ps
Hold, fast corner, both modes   +10.7 ps          +12.9 ps          +12.9 ps
Port skew, slow/typ./fast (ps)  38.8/26.7/20.3    17.9/12.4/9.5     17.9/12.4/9.5
Mean arrival, slow corner       238.3 ps          238.8 ps          238.8 ps
Mean arrival, typical corner    164.0 ps          164.2 ps          as W16
Mean arrival, fast corner       122.5 ps          122.7 ps          as W16
Nine instances (mW)             45.33             45.57             not handed off
Hold buffers (count)            1,287             1,691             1,691
Placed cells                    21,743            22,133            22,133
==============================  ================  ================  ================

Release runs
------------

The whole sign-off with ``--record`` gave ``SIGNOFF PASS met_asap7_wide: 28
passed`` on W16, with its 15 faults caught, and ``SIGNOFF PASS
met_asap7_wide_rehearsal: 29 passed`` on R3, with its 8 faults caught.
``make checks`` passes on W16: nine own checks, 100 hold buffers on scan
links, and the views within 0.5 ps of the layout.

The release commit is 49667e1. ``signoff run signoff/NAME.toml --release``
on it, for every configuration::

    SIGNOFF PASS met_asap7_wide: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS met_asap7_wide_rehearsal: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS met_asap7_1120: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS met_asap7_saturated_hard: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS met_asap7_rehearsal: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS met_ihp_saturated_hard: 31 passed; not applicable: macros, rebuilt, levels
    SIGNOFF PASS met_ihp_rehearsal: 30 passed; not applicable: macros, rebuilt, levels, faults

Each level that had the retired ``late_port_clock`` fault now plants one
fault fewer, and every fault is caught: ``met_asap7`` and ``met_ihp`` 13
(release 1.6: 14), ``met_asap7_1120`` and ``met_asap7_wide`` 15 (16). Before the release commit, ``make checks``
and ``make checks-demo`` passed on ``met_asap7`` and ``met_ihp`` without
the retired check, and ``make checks`` on ``met_asap7_wide`` (W16) and
``met_asap7_1120``.

``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a clean clone of 49667e1
(empty ``build/``) ran 235 minutes, beside the release runs, and ended::

    make signoff: every level, ECO, check and proof passed

with SIGNOFF PASS on all nine configurations, CHECKS PASS on
``met_asap7``, ``met_ihp``, ``met_asap7_wide`` and ``met_asap7_1120``, the
patches of both saturated-tower variants and of the derivative's rehearsal
written again and equal to the committed ones, ``check-eco-scan`` and
``check-spares`` on all five metal-only ECOs, the hand-off comparisons and
the three proofs. Every sign-off figure (power, setup, hold, port skew, IR
drop, cell area) equals the release run's on the same configuration.
``runs/compare_layouts.py`` compares the clone's build with the release
build::

    LAYOUTS EQUAL: every DEF, and every GDS but its write times

for the final DEF and GDS of the four levels and the five ECOs. The GDS
files are compared with the write times of the library and its cells left
out, since those change with every merge. The DEF files of ``met_asap7``,
``met_ihp``, the speed grade, both rehearsals of the products and both
saturated-tower variants equal release 1.5's, and the pictures are
unchanged. CI (``.ci/run`` in a fresh clone of 49667e1 with an empty
environment): 19 passed, 0 failed, in about 5 minutes.

The commits after 49667e1 add only records: these notes, the README's
figures and status, ``runs/compare_layouts.py``, which made the comparison
above, and a wording fix in the specification. None is read by the
sign-off or by ``make signoff``.

Still open
----------

- Four header-bank gates of the derivative, which the clock root counts as
  large but the tree builder drove in one level, arrive 21 to 24 ps early,
  and one column-reduction gate 33.5 ps early (W14's trace). None holds a
  port register.
- ``make checks-demo LEVEL=met_asap7_wide`` stops at its random-start
  demonstration, which plants the fault in a copy of ``rtl/`` while the
  derivative reads the patched copy, so the demonstration's run passes.
  The derivative's sign-off fault ``lost_valid_reset`` plants the same fault
  in the patched copy and is caught. The rest of that target was not run on
  the derivative.
- The rehearsal's RVT spares take the stall's setup to +43.9 ps (goal
  +30 ps). A real fix on the stall should drive its detour with the
  cluster's buffer.
- ``eco/wide_rehearsal/write_patch.tcl`` repeats four small procedures of
  ``eco/saturated_hard/write_patch.tcl``, which stays untouched as release
  1.3's generator.
- The flow figures of release 1.6's trials W2 to W7 and W9 stay n/k.
- Unchanged from release 1.6: the chip side of the speed grade's zero
  spare cycles, flat timing of several instances, ASAP7 without an LVS deck
  and with partial DRC, IR drop at the block's pins, IHP's RTL comparison
  resting 2 points on random cycles, proofs without scan mode, and IHP
  release runs without the deck's extra rules.

Release 1.6
===========

Release 1.6 adds ``met_asap7_wide``, the ASAP7 block for a chip whose link
receiver takes two thirds of the block's box in width and half in height.
It has release 1.3's function at the product's targets and constraints, in
a box of 100.872 x 89.316 um whose notch starts at x = 33.588 um and
y = 44.658 um, and it is a new set of base layers, laid out afresh. It is
signed off at every goal, with 5.036 mW of workload power against the goal
of 5.12 mW (run W14). The product, its variants and the speed grade are
unchanged, and release 1.5 stays buildable from bca6a5a.

Release 1.3's function laid out afresh had drawn 5.184 to 5.359 mW in the
product's L (runs G15 and G16), over the goal of 5.12 mW. The derivative
removes both known excesses. It keeps the product's netlist, whose lanes
are mapped with their full adders, and a project script plans the clock
root: the 187 gates in 15 groups by location, with 21 buffers placed before
the tree builder works behind the gates. One more spare cluster leaves the
root nets as they are (runs W14 and W15).

What changed
------------

- ``flow/asap7/saturation_gates.py`` gives the level its netlist: the
  product's synthesized netlist with the saturated-tower term added to each
  lane as eight ordinary cells (64 in all). The lanes keep run 8's mapping,
  whose logic draws about 0.12 mW less than a fresh synthesis of the
  patched RTL. make builds it from the product's netlist by content stamp
  (``NETLIST_BASE``), and the sign-off proves it against the patched RTL.
- The level's own hooks: ``flow/asap7/wide.mk`` (outline, pin split, clock
  root, placement weight on the clock gates' nets, ECO hold aim of
  10.6 ps), ``wide_floorplan.tcl`` (the L from a box and a notch corner),
  ``wide_post_floorplan.tcl`` and ``wide_pins.tcl`` (9 tower rows on the
  notch's west edge, 15 on its south edge), and ``wide_clock_root.tcl``,
  which groups the 187 clock gates by their registers' centre into groups
  of up to 14, places a driver for each and a trunk from ``clk``, and hands
  the tree builder only the nets behind the gates. Level hooks now enter the
  floorplan and placement stamps as well; the released levels have none, so
  their stamps are unchanged.
- ``checks/floorplan.py`` learns the general L (box and notch corner from
  the flow's settings, a notch item and a pins-per-edge item), with every
  line for the released levels unchanged.
- ``make slack-table SLACK_LAYOUT=placed`` times the placed layout, and
  ``runs/path_classes.py`` has a class for the header banks and their lanes
  and prints how far apart each worst path's ends lie.
- ``make signoff`` builds and signs off the derivative after the ASAP7
  product. CI places it and runs its early sign-off and floorplan check
  (19 steps).
- Documents: specification section Derivative for a wider link receiver,
  design review rows 55 to 63, integration notes section Derivative for a
  wider link receiver, run record Derivative for a wider link receiver, and
  runs W1 to W15, K1 and K2 in the runs table.

Figures
-------

All at 1.0 GHz, from the sign-off and ``make power-breakdown``:

==============================  ============  ============  ============  ============
Figure                          H1            G15           K2            W14
==============================  ============  ============  ============  ============
Outline                         product's L   product's L   product's L   derivative's
Netlist                         run 8         patched       run 8 + 64    run 8 + 64
Clock buffers and clock gates   1.372         1.359         1.311         1.287
Registers                       2.543         2.543         2.542         2.529
Hold buffers                    0.065         0.055         0.113         0.096
Other logic                     1.098         1.228         1.092         1.125
Total (mW)                      5.078         5.184         5.058         5.036
Setup, slow corner              +100.2 ps     +52.1 ps      +52.6 ps      +52.3 ps
Hold, fast corner               +9.1 ps       +10.3 ps      +13.2 ps      +10.7 ps
Root-tree buffers               38            35            21            21
Root nets to the gates          22            22            15            15
Nine instances (mW)             45.70         46.66         45.52         45.33
Placed cells                    21,438        21,579        21,984        21,743
Cell area (um2)                 4,064         4,076         4,095         4,078
Mean arrival, slow corner       223 ps        n/a           237 ps        238 ps
Port skew, slow corner          12.0 ps       n/a           16.7 ps       38.8 ps
==============================  ============  ============  ============  ============

Release runs
------------

``signoff run signoff/met_asap7_wide.toml --record`` on W14, with all 16
faults caught::

    SIGNOFF PASS met_asap7_wide: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

``make handoff LEVEL=met_asap7_wide`` with ``check-views``, ``check-lef`` and
``check-spares``, and ``make checks LEVEL=met_asap7_wide`` (scan shift
through the 16 chains, 69 hold buffers on scan links)::

    CHECKS PASS: check-scan check-xcheck check-random-start check-slvt check-skew check-views check-lef check-hold-buffers check-reset-stall check-spares

``signoff run signoff/met_asap7_wide.toml --release`` at the release commit
60da49c::

    SIGNOFF PASS met_asap7_wide: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

``signoff run signoff/NAME.toml --release`` at 6dde0e8 on every
configuration of release 1.5::

    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS met_asap7_saturated_hard: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp_saturated_hard: 31 passed; not applicable: macros, rebuilt, levels
    SIGNOFF PASS met_asap7_rehearsal: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS met_ihp_rehearsal: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS met_asap7_1120: 30 passed; not applicable: macros, antenna, rebuilt, levels

The commits after 6dde0e8 add the derivative's files, records and
pictures, the slack table of a placed layout and the derivative's steps of
``make signoff`` and CI, and change no file that those runs read.

``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` in a clean clone of the
release commit 60da49c ran 162 minutes and ended::

    make signoff: failed: met_asap7_wide:signoff met_asap7_wide:checks

The derivative was laid out before any step made the patched copy of the
RTL that its design file names, so its sign-off (design, bench, coverage,
mutants, gatesim and the checks that read the bench) and its own checks
check-xcheck, check-random-start and check-reset-stall failed on the
missing files (design review row 63). Everything else passed: SIGNOFF PASS
on ``met_asap7``, ``met_ihp``, both rehearsals, both saturated-tower
variants and the speed grade, CHECKS PASS on the two products and the speed
grade, the variants' scan, spare and hand-off checks, compare-handoff,
compare-slot and the three proofs. The DEF files of ``met_asap7``,
``met_ihp``, the speed grade, both rehearsals and both saturated-tower
variants equal release 1.5's, and the derivative's equals W14's. Commit
667f029 makes the derivative's netlist rule build the copy first. In a
clean clone of 667f029 the derivative's steps of ``make signoff`` (``make
final final_timing handoff images``, the whole sign-off and ``make
checks``) passed in 23 minutes::

    SIGNOFF PASS met_asap7_wide: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    CHECKS PASS: check-scan check-xcheck check-random-start check-slvt check-skew check-views check-lef check-hold-buffers check-reset-stall check-spares

with the DEF equal to W14's in both clones and the pictures unchanged. A
whole ``make signoff`` of 667f029 was not run. CI on 667f029, in a fresh
clone with an empty environment: 19 passed, 0 failed, in about 7 minutes.

Still open
----------

- The derivative's port registers lie up to 38.8 ps from the mean clock
  arrival by the sign-off (``u_stream_input.fresh_column[5]``), against
  12.0 ps on the product and a bar of 50 ps. The rise came with the
  placement weight on the gates' nets (15.1 ps in W7 without it, 38.9 ps in
  W10 with it); its cause in the tree was not traced. The project's own
  check of the 402 registers at ports reads -11.1 to +9.7 ps.
- The flow's figures (overflow, router and flow timing) of trials W2 to W7
  and W9 were not kept; their sign-off figures were.
- The specification's header weights "within a fifth of the edge of their
  row" cannot hold with the tower bits in order (design review row 60);
  they arrive at most two lanes from their row.
- The derivative has no rehearsal ECO of its own, and its spares are
  unused.
- The clean ``make signoff`` of the release commit failed on the derivative
  (design review row 63); after the fix only the derivative's steps were
  run again from a clean clone, not the whole target.
- Unchanged from release 1.5: the chip's side of the zero-spare-cycle rule
  of the speed grade, flat timing of a chip with several instances, ASAP7's
  missing LVS deck and partial DRC, IR at the block pins, the IHP rtl check
  on random cycles for two points, the proofs without scan mode, and the IHP
  release runs without the extra DRC rules.

Release 1.5
===========

Release 1.5 signs off the ASAP7 speed grade ``met_asap7_1120`` at
1.12 GHz, which release 1.4 left 0.20 mW over its power goal. The level is
no longer laid out afresh. It is release 1.3's ASAP7 database (run H1, the
saturated-tower variant of run 8, as make rebuilds it), closed again at
892.8 ps by a timing ECO that swaps the threshold voltage of logic cells in
place, LVT before SLVT, and times each swap for hold before it is kept
(run T1). 163 cells went from RVT to LVT and 10 from LVT to SLVT, and
nothing else changed: no cell was added, removed, moved or sized, and no net
was routed again. The level keeps the 1.0 GHz product's placement, clock
tree and arrival, scan chains, pins and pin order, and its masks differ
from release 1.3's only in the LVT and SLVT implants. The 1.0 GHz level,
the IHP product and their release 1.3 variants are unchanged, and releases
1.4 (dea377e) and 1.3 (d4da105) stay buildable from their commits.

What changed
------------

- ``flow/eco/timing_eco.tcl``, the level's ECO stage, in a script of its
  own. make first writes release 1.3's patch again from run 8's database
  and requires it to equal the committed one, then runs the stage on the
  variant's database with the level's constraints at 892.8 ps, and writes
  the list of changed cells with the class and endpoint of each.
- ``flow/asap7/speed_1120.mk`` now adds only the SLVT libraries and the
  ECO's aims (+33 ps setup, +10.6 ps hold on the router's extraction) to
  the product's settings. Release 1.4's fresh-layout settings (utilization
  ceilings, 33 spare clusters, clock-gate net weight, sink clusters) are
  not kept on main.
- ``signoff/met_asap7_1120.toml`` gains a [frozen] table from H1's DEF
  (logic, clock tree, ports, pins, pin order, outline and placement), and
  its floorplan fault reads the final DEF. The pending row of the power goal
  is gone.
- The spare check reads a variant's spare table and judges only the free
  spares; it now passes on both products' release 1.3 variants and on the
  speed grade, and ``make signoff`` runs it on the variants too.
- ``make masks`` names the GDS layers that differ from the start, and the
  power breakdown gives the threshold voltage by unit.
- ``make signoff`` builds the variants before the level that starts from
  one. CI synthesises the speed grade and runs the early sign-off on that
  netlist, since it cannot build the start.
- The specification's section Speed grade, the integration notes' section
  Speed grade 1.12 GHz, design review rows 47 to 54, the record Timing ECO of
  the ASAP7 speed grade, and a section on the cause of release 1.4's excess
  in the record Power of the ASAP7 speed grade.

Figures
-------

Whole sign-offs, workload power at the typical corner.

=====================================  ==================  ==================  ==================
Figure                                 ``met_asap7``,      ``met_asap7_1120``  ``met_asap7_1120``
                                       release 1.3 (H1)    release 1.4 (G11)   release 1.5 (T1)
=====================================  ==================  ==================  ==================
Clock                                  1.0 GHz             1.12 GHz            1.12 GHz
Setup at slow / hold at fast           +100.2 / +9.1 ps    +38.8 / +10.3 ps    +36.3 / +9.1 ps
Workload power (goal)                  5.078 mW (5.12)     5.961 mW (5.76)     5.697 mW (5.76)
Nine / eight instances                 45.70 mW            47.69 mW            45.58 mW
Clock / registers / hold / logic       1.372 / 2.543 /     1.627 / 2.869 /     1.538 / 2.851 /
                                       0.065 / 1.098 mW    0.070 / 1.395 mW    0.073 / 1.235 mW
Placed cells, cell area                21,438, 4,064 um2   21,793, 4,097 um2   21,438, 4,064 um2
LVT / SLVT cells                       1,945 / 0           2,906 / 0           2,098 / 10
Hold buffers, on scan links            1,251, 83           1,209, 80           1,251, 83
Mean clock arrival (slow), port skew   223 ps, 12.0 ps     227 ps, 18.6 ps     223 ps, 12.0 ps
Clock buffers (root tree), clock wire  319 (38), 12.0 mm   392 (44), 7.6 mm    319 (38), 12.0 mm
Leakage, typical / slow corner         4.7 / 59.3 uW       5.4 / 66.1 uW       4.9 / 60.8 uW
=====================================  ==================  ==================  ==================

Release runs
------------

The release sign-off (``signoff run signoff/NAME.toml --release``) ran at
commit 038ce4e on every configuration. The commits after it up to the
release commit add documents, records and ``runs/compare_netlists.py``,
which no sign-off run reads. It gave::

    SIGNOFF PASS met_asap7_1120: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS met_asap7_rehearsal: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS met_ihp_rehearsal: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS met_asap7_saturated_hard: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp_saturated_hard: 31 passed; not applicable: macros, rebuilt, levels

The speed grade's run judges its [frozen] table against H1's DEF (173
cells resized, none added, removed or moved, no net rerouted), catches its
16 faults and meets every goal. On IHP the release runs leave out the
deck's extra rules.

``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` in a clean clone of the
release commit, bca6a5a, with an empty ``build/``, ran for 134 minutes and
ended with ``make signoff: every level, ECO, check and proof passed``. It
built run 8 on both kits, both rehearsal ECOs and both saturated-tower
variants, then the speed grade from the ASAP7 variant (its start check
wrote release 1.3's patch again and found it equal, and the stage changed
the same 173 cells at 8 threads as at 4). Every configuration gave SIGNOFF
PASS with the counts above, and every own check of the three levels, the
variants' scan, spare and hand-off checks, the bench demonstration and scan
of release 1.3, ``compare-handoff``, ``compare-slot`` and the mutant, gating
and confinement proofs passed. The DEF files of ``met_asap7`` (release
1.3's), ``met_ihp``, both variants and the speed grade equal the release
build's, the speed grade's hand-off files have the same sizes, its pictures
are byte-identical, and its figures equal those above (5.6967 mW, +36.3 ps,
+9.1 ps).

Still open
----------

- The timing ECO was timed on the router's extraction with aims of +33 ps
  and +10.6 ps, not on the sign-off's. Sizing and buffering, the ECO's later
  steps, are specified and not written, since swaps closed the level.
- At 1.12 GHz the chip must not stall an instance during a run, and the
  link receiver must leave no gap (integration notes, section Products).
  The block's own stall behaviour is tested, but the chip's side of the
  rule is not. Flat timing of a chip with eight instances was not run.
- CI does not build the speed grade's start, so it holds only the level's
  synthesised netlist to the constraints' limits.
- The speed grade's runs G1 to G10 and G12 to G14 of release 1.4 kept their
  power and slack but not every layout figure (runs table).
- Everything open at release 1.3 stays open (below).

Release 1.4
===========

Release 1.4 adds a speed grade of the ASAP7 product at 1.12 GHz, the level
``met_asap7_1120``. At 28 times the 40 MHz machine clock an event's 224
cycles take 200.0 ns, exactly eight crossings, so the collider chip needs
eight instances in place of nine. The speed grade has release 1.3's
function (the frozen RTL, testbench, model and cases with the
saturated-tower patches, which ``make`` applies to a copy), the ASAP7
product's outline, pins, pin order, layers and grid, and a layout of its
own on every layer (run G11). The 1.0 GHz level, the IHP product and their
release 1.3 variants are unchanged, and release 1.3 (d4da105) stays
buildable from its commit.

The speed grade is not signed off. Its whole sign-off (``SIGNOFF OPEN
met_asap7_1120: 27 passed; open: goals``) passes every check but one goal:
the workload power is 5.961 mW against the 5.76 mW that would keep eight
instances within nine at release 1.3's goal. A fresh layout of
release 1.3's function draws 5.359 mW at 1.0 GHz (run G5), 5.5% more than
release 1.3's database, which is release 1.2's netlist and clock tree with
a metal-only ECO, and most of the difference is in the clock tree. Three
attempts on the repair and the tree left the miss at 0.20 mW (runs record
Power of the ASAP7 speed grade), so it stands in ``signoff/pending`` with
its figure and cause, and the hand-off set and this release go on from
run G11.

What changed
------------

- ``designs/met_asap7_1120.json``, ``signoff/met_asap7_1120.toml`` with the
  locked limits and 16 faults (the hazards and the two saturation faults in
  the patched copy, the reset fault, and the product's own-check faults on
  the level's build), ``constraints/asap7_1120/`` (the product's
  constraints at 892.8 ps) and ``flow/asap7/speed_1120.mk`` (the product's
  settings with utilization ceilings of 60.5% and 76.0%, 33 spare
  clusters, a clock-gate net weight of 5 and sink clusters of up to 32).
- ``make`` builds the patched copy before the level's synthesis, reads the
  level's flow SDC from a copy with the product's file inlined, and
  synthesises the level at the product's period (specification, section
  Speed grade).
- ``checks/floorplan.py`` holds a level with ceilings of its own to them,
  ``make compare-slot`` holds the speed grade's hand-off to the product's
  pins, pin order and outline, and ``make slack-table`` and ``make
  leakage`` give the path classes and leakage of a layout.
- ``make signoff`` and CI take the speed grade.
- The specification's section Speed grade, the integration notes' rule of
  zero spare cycles for the merger and the link receiver and their section
  Speed grade 1.12 GHz, design review rows 38 to 46, and the run records
  Sign-off of the ASAP7 speed grade and Power of the ASAP7 speed grade,
  which give the layout.

Figures of 1.0 GHz and 1.12 GHz
-------------------------------

Whole sign-offs of release 1.3's ASAP7 variant (run H1) and of run G11,
workload power at the typical corner.

=====================================  ==================  ==================
Figure                                 ``met_asap7``,      ``met_asap7_1120``
                                       release 1.3
=====================================  ==================  ==================
Clock                                  1.0 GHz             1.12 GHz (892.8 ps)
Setup at slow / hold at fast           +100.2 / +9.1 ps    +38.8 / +10.3 ps
Workload power (goal)                  5.078 mW (5.12)     5.961 mW (5.76),
                                                           missed
Nine / eight instances                 45.70 mW            47.69 mW
Placed cells, cell area                21,438, 4,064 um2   21,793, 4,097 um2
Utilization of the core                73.2%               73.8% (ceiling 76.0%)
LVT / SLVT cells                       1,945 / 0           2,906 / 0
Hold buffers, on scan links            1,251, 83           1,209, 80
Mean clock arrival (slow), port skew   223 ps, 12.0 ps     227 ps, 18.6 ps
Clock buffers, clock wire              319, 12.0 mm        392, 7.6 mm
Spare clusters                         32, 72 cells used   33, all free
Leakage, typical / slow corner         4.7 / 59.3 uW       5.4 / 66.1 uW
=====================================  ==================  ==================

Release runs
------------

The release sign-off (``signoff run signoff/NAME.toml --release``) ran at
commit 16a3499 for ``met_ihp``, ``met_ihp_saturated_hard``,
``met_ihp_rehearsal`` and ``met_asap7``, and at f07d1cb for the other three.
The commits in between set the speed grade's layout, add documents, records
and make targets, share one timing loader among the final report, the ECO's
endpoint report and the slack table, and let ``make eco-source`` stamp the
patched copy; none changes a file that the four earlier runs read. It
gave::

    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS met_asap7_rehearsal: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS met_ihp_rehearsal: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS met_asap7_saturated_hard: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp_saturated_hard: 31 passed; not applicable: macros, rebuilt, levels
    SIGNOFF FAIL met_asap7_1120 (not signed off): 28 passed; failed: goals; not applicable: frozen, macros, antenna, rebuilt, levels

The speed grade's one failure is its power goal, 5.9612 against at most
5.76 mW, which the release bars count although it is open in the pending
list.

``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` in a clean clone of the
release commit, dea377e, with an empty ``build/``, ran for 113 minutes. It
laid out all three levels, both rehearsal ECOs and both saturated-tower
variants, and ended with ``make signoff: failed: met_asap7_1120:signoff``,
the speed grade's open power goal alone: ``SIGNOFF OPEN met_asap7_1120 (not
signed off): 28 passed; open: goals``. Every other configuration gave
SIGNOFF PASS (29, 30, 29, 30, 30 and 31 passed), and every own check of the
three levels, the ECO scan checks, the bench demonstration and scan of
release 1.3, both hand-off comparisons (``compare-handoff`` and
``compare-slot``) and the mutant, gating and confinement proofs passed. Its
DEF files of the three levels equal the release build's, its hand-off files
have the same sizes, its pictures are byte-identical, and its figures are
those above (the speed grade at 5.961 mW, +38.8 ps and +10.3 ps). Every
fault was caught (14 of 14 on each base level, 8 of 8 on each variant, 16
of 16 on the speed grade), and every record check passed (17 of 17). On IHP the release runs leave out the deck's extra rules.

Still open
----------

- The speed grade's power goal, above.
- The speed grade's chain table is its own, so the chip's test program
  takes the level's file; its LEF obstructions differ from the product's
  (integration notes, section Speed grade 1.12 GHz).
- At 1.12 GHz the chip must not stall an instance during a run, and the
  link receiver must leave no gap (integration notes, section Products).
  The block's own stall behaviour is tested, but the chip's side of the
  rule is not.
- The speed grade's runs G1 to G10 and G12 to G14 kept their power and
  slack but not every layout figure (runs table).
- Everything open at release 1.3 stays open (below).

Release 1.3
===========

Release 1.3 changes the function of both products as a metal-only ECO on
release 1.2's base layers: a saturated tower (ET field 1023) takes its
row's hard weight at every threshold and counts in ``hard_et``, whatever
its block sum (specification, section Saturated towers). The products of
release 1.3 are the variants ``saturated_hard`` of layout run 8 (run H1).
The frozen RTL, testbench, cases and scripts stay as release 1.2 has them,
so ``make`` still rebuilds release 1.2's database, and the change is
``eco/saturated_hard/``: the layout patch of each kit, written from the
released database, and the patches of the RTL, the model, the testbench and
the cases, which ``make`` applies to a copy in ``build/``. Release 1.2
(833a8c4), 1.1 (e05ed0f) and 1.0 (de2414b) stay buildable from their own
commits.

The release sign-off (``signoff run signoff/NAME.toml --release``) of both
variants and both base levels ran at commits d6d4064 (``met_asap7`` and
``met_ihp_saturated_hard``) and b2fe3bf (the other two). The commits in
between, and those up to the release commit, change documents, CI and the
ECO picture target, and the sign-off command reads none of them. It gave::

    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS met_asap7_saturated_hard: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp_saturated_hard: 31 passed; not applicable: macros, rebuilt, levels

Every fault was caught (14 of 14 on each base level, 8 of 8 on each
variant), every goal of release 1.3 was met, and the record check passed
(17 of 17), so every figure equals that of the whole sign-off of run H1
(run record Saturated towers as a metal-only ECO). The counts include the
lock check, which needs the locked files beside the checkout. On IHP the
release run leaves out the deck's extra rules, which the whole run passed.

``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` in a clean clone of the
release commit, d4da105, with an empty ``build/``, laid out both levels,
both rehearsal ECOs and both variants of ``saturated_hard``, built the
patched copy and its synthesis, showed the frozen RTL failing the new bench,
ran the locked bench on both ECO netlists, wrote and compared the variants'
hand-off sets, ran the whole sign-off of each level and ECO, the own
checks, the scan shift of every ECO variant, the mutant proofs, the gating
proof and the confinement proof, and passed in 95 minutes::

    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS met_asap7_rehearsal: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS met_ihp_rehearsal: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS met_asap7_saturated_hard: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp_saturated_hard: 31 passed; not applicable: macros, rebuilt, levels
    make signoff: every level, ECO, check and proof passed

Its DEF files of both levels and of all four ECO variants equal those that
the release sign-off read, every file of the release 1.3 hand-off sets has
the same size, and the pictures came out byte-identical. No item was open
at release 1.3.

Sizes of the hand-off files of release 1.3, in bytes. The pin order, the
chain table and the mode constraints are release 1.2's files.

================================  ============  ============
File                              met_asap7     met_ihp
================================  ============  ============
``bruchsal_met.gds``                28,760,054    36,260,476
``bruchsal_met.lef``                   476,136       379,732
``bruchsal_met.v``                   4,273,294     5,950,701
``bruchsal_met_slow.lib``              952,047     1,205,381
``bruchsal_met_typical.lib``           926,121     1,208,313
``bruchsal_met_fast.lib``              936,468     1,222,291
``bruchsal_met.spef``               28,883,297
``bruchsal_met_rcmax.spef``                       31,846,253
``bruchsal_met_rcnom.spef``                       31,853,388
``bruchsal_met_rcmin.spef``                       31,863,339
``bruchsal_met_func.sdc``                3,138         3,151
``bruchsal_met_shift.sdc``               3,254         3,265
``bruchsal_met_pins.tcl``               41,417        42,012
``bruchsal_met_scan_chains.txt``         1,234         1,234
``bruchsal_met_spares.txt``             85,232       120,463
================================  ============  ============

What changed
------------

- ``rtl.patch`` joins a detect of 1023 on ``stage1_energy`` to
  ``stage1_hard`` at stage 2's weight select and at ``stage2_hard``'s input.
  ``stage1_hard`` and its sum-sign cone keep their function, and no register
  is added or renamed.
- In the layout each lane takes the detect and the join from the spares of
  one cluster: 9 cells a lane on ASAP7 (72 in all, lane 0's from a
  column-history cluster, since the 7 lane clusters serve 7 lanes) and 10
  on IHP (80). No cell is added, moved or resized, the scan chains and the
  clock tree are unchanged, and no detour needed a buffer.
- The masks to be made again are M1 to M7 and V1 to V6 on ASAP7, and
  Metal1 to Metal5 and Via1 to Via4 on IHP (integration notes, section
  ECOs).
- Nothing changes at the ports. The pins, the pin order, the LEF's pins and
  outline, the chain table and the mode constraints equal release 1.2's
  (``make compare-handoff``), and the mean clock arrival is release 1.2's.
  The LEF's obstructions follow the new wires on M3 to M7 and Metal2 to
  Metal5.
- The testbench of release 1.3, a patched copy, sends 51 saturated events
  in its ``directed`` run, and every run's expected results come from the
  patched model. The frozen RTL fails it (``make eco-bench-demo``), and
  the release 1.2 testbench on the ECO netlists changes exactly the 36 of
  400 events that hold a saturated tower below the threshold (``make
  eco-bench-scan``).
- ``make saturation-proof`` proves that the patched lane equals release
  1.2's at every output while stage 2 loads no tower of 1023.
- The specification's rule for buffering an ECO detour now counts from the
  setup goal, not from zero slack.

Figures of releases 1.2 and 1.3
-------------------------------

From the whole sign-off of each release's layout (run 8 and run H1).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - ASAP7, 1.2
     - ASAP7, 1.3
     - IHP, 1.2
     - IHP, 1.3
   * - Workload power, typical corner (goal)
     - 5.070 mW (5.16)
     - 5.078 mW (5.12)
     - 29.275 mW (29.47)
     - 29.301 mW (29.47)
   * - Setup, ``func``, slow corner
     - +102.6 ps
     - +100.2 ps
     - +0.294 ns
     - +0.294 ns
   * - Hold, ``func`` and ``shift``, fast corner
     - +9.1 ps
     - +9.1 ps
     - +0.056 ns
     - +0.056 ns
   * - Mean clock arrival, slow
     - 223 ps
     - 223 ps
     - 1.387 ns
     - 1.387 ns
   * - Port-register clock skew
     - 12.0 ps
     - 12.0 ps
     - 71 ps
     - 69 ps
   * - Placed cells, cell area
     - 21,438, 4,064 um2
     - same
     - 30,528, 656,290 um2
     - same
   * - Spares used, free
     - 0, 736
     - 72, 664
     - 0, 1,032
     - 80, 952
   * - Nets rerouted against 1.2
     -
     - 208
     -
     - 214
   * - Mutants, control mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Faults caught
     - 14 of 14
     - 8 of 8
     - 14 of 14
     - 8 of 8
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean

The variants' configurations plant the five design hazards and the lost
valid reset as in the base levels, and two faults on the new term (the
saturation term dropped, and a detect of 1,022). The base levels' faults of
the own layout checks are not repeated there.

Still open
----------

The limits of release 1.2 below still hold, with these changes:

- The lanes' spares are spent on ASAP7. Every NAND2, NOR2, AND2, OR2,
  majority, AOI21 and AO22 of the 7 lane clusters and of column-history
  cluster c13 is used, so a later fix in the lanes takes those functions
  from the other column-history clusters. On IHP 8 of 11 lane clusters have
  lost the same functions and their inverter.
- ``make eco`` still starts from the released layout. Release 1.3 is
  therefore a variant of release 1.2, and a later ECO of release 1.3 must
  carry this ECO's edits in its own patch.
- Each changed net is routed again whole, so this ECO needs new masks up to
  M7 on ASAP7, where 17 of its nets reach that layer.
- The confinement proof leaves scan mode out, as the other proofs do.
- On IHP the sign-off's rtl check still rests 2 of 20,369 compare points
  (``stage1_hard`` of lanes 6 and 7) on random cycles.


Release 1.2
===========

Release 1.2 puts spare cells into the base layers of both products and adds
a metal-only ECO path that uses them. It is layout run 8: release 1.1's RTL,
scan chains and pins, with 32 spare clusters on ASAP7 and 43 on IHP, and
with the IHP repair after routing timed on the sign-off's own parasitics.
Releases 1.1 (e05ed0f) and 1.0 (de2414b) stay buildable from their own
commits. The release sign-off (``signoff run signoff/LEVEL.toml --release
-j 12``) was run at commit 866f1d7. The commits from there to the release
commit, which carries these notes, change documents, add ``make
check-eco-scan`` and run it on each ECO in ``make signoff``; the sign-off
command reads none of them. It gave::

    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels

Every fault of both configurations was caught (14 of 14 on each level, the
dropped spare cluster among them), every goal of release 1.2 was met, and
the record check passed on both levels, so every figure equals that of the
whole sign-off of layout run 8 (run record Layout run 8, spare cells). As
before, the counts include the lock check, which needs the locked files
beside the checkout.

The release commit is 833a8c4. ``make signoff NUM_CORES=8 SIGNOFF_CORES=12``
in a clean clone of it, with an empty ``build/``, laid out both levels and
both rehearsal ECOs, wrote the hand-off sets and pictures, ran the whole
sign-off of each level and of each ECO, the own checks, the scan shift of
both ECO variants, the mutant proofs and the gating proof, and passed in 73
minutes::

    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS met_asap7_rehearsal: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS met_ihp_rehearsal: 30 passed; not applicable: macros, rebuilt, levels, faults

Its final DEF files equal those that the release sign-off read, every
hand-off file has the same size, and the pictures came out byte-identical.
In the IHP rehearsal's rtl check one compare point (lane 4's
``stage1_hard``) rests on random cycles, against two in the base layout.

What changed
------------

- Each cluster holds 16 logic cells (xor, xnor, a majority or AOI22 cell,
  AOI21, OAI21, two NAND2, two NOR2, AND2, OR2, a mux or AO22, a strong
  inverter and buffer, the design's scan register and clock gate) and seven
  (ASAP7) or eight (IHP) tie cells, with every input tied, at most 8 loads
  on a tie cell and 8 free tie pins of each polarity kept. The clusters are
  apportioned to the units by logic cells and lie within 15 um (ASAP7) or
  150 um (IHP) of every logic cell. Their registers and clock gates are
  clocked behind the design's low-duty gates, so they draw 0.25 uW and
  1.46 uW. The specification, section Spare cells and ECOs, gives the plan.
- The spares are inserted after the scan stitch, LOCKED, and kept off the
  chains. The scan chain tables and the pin-order files are byte-identical
  to release 1.1's on both kits.
- ``make eco LEVEL=... ECO=NAME`` applies a patch of netlist edits to the
  released layout, routes only the nets whose pins changed, and writes the
  variant's views, spare table, traced scan chains and changed layers. Each
  ECO has a sign-off configuration of its own with ``[frozen]`` on the
  released DEF. The integration notes, section ECOs, describe the path.
- The hand-off set gains ``bruchsal_met_spares.txt``, the spare table.
- The IHP ECO stage extracts each round's parasitics as the sign-off does
  and aims at +0.16 ns of setup instead of +0.6 ns (run record ECO
  extraction).
- The mean clock arrival moved again, to 223 ps on ASAP7 and 1.387 ns on
  IHP at the slow corner. This is a change of the timing interface, and the
  integration notes, section Clock, give the arrival of all three releases.

Sizes of the hand-off files of release 1.2, in bytes:

================================  ============  ============
File                              met_asap7     met_ihp
================================  ============  ============
``bruchsal_met.gds``                28,649,984    36,195,092
``bruchsal_met.lef``                   478,956       384,123
``bruchsal_met.v``                   4,270,030     5,946,775
``bruchsal_met_slow.lib``              952,239     1,205,232
``bruchsal_met_typical.lib``           926,802     1,208,413
``bruchsal_met_fast.lib``              936,270     1,221,584
``bruchsal_met.spef``               28,711,358
``bruchsal_met_rcmax.spef``                       31,764,276
``bruchsal_met_rcnom.spef``                       31,771,614
``bruchsal_met_rcmin.spef``                       31,781,223
``bruchsal_met_func.sdc``                3,138         3,151
``bruchsal_met_shift.sdc``               3,254         3,265
``bruchsal_met_pins.tcl``               41,417        42,012
``bruchsal_met_scan_chains.txt``         1,234         1,234
``bruchsal_met_spares.txt``             85,218       120,450
================================  ============  ============

Figures of releases 1.1 and 1.2
-------------------------------

From the whole sign-off of each release's layout, except the hold buffers,
clock buffers and clock wire, which ``make power-breakdown`` counted on the
same data.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - ASAP7, 1.1
     - ASAP7, 1.2
     - IHP, 1.1
     - IHP, 1.2
   * - Setup, ``func``, slow corner
     - +66.5 ps
     - +102.6 ps
     - +0.331 ns
     - +0.294 ns
   * - Hold, ``func`` and ``shift``, fast corner
     - +10.2 ps
     - +9.1 ps
     - +0.058 ns
     - +0.056 ns
   * - Setup, ``shift``, slow corner
     - +4.25 ns
     - +4.61 ns
     - +7.55 ns
     - +7.88 ns
   * - Power, workload run, typical (goal of 1.2)
     - 5.061 mW
     - 5.070 mW (5.16)
     - 28.893 mW
     - 29.275 mW (29.47)
   * - ... clock network, registers, other logic
     - 1.38, 2.54, 1.14 mW
     - 1.37, 2.54, 1.16 mW
     - 6.28, 17.64, 4.97 mW
     - 6.60, 17.66, 5.01 mW
   * - Placed cells (goal of 1.2)
     - 20,531
     - 21,438 (21,472)
     - 29,651
     - 30,528 (30,980)
   * - Spare clusters, spare cells
     - none
     - 32, 736
     - none
     - 43, 1,032
   * - Hold buffers, on scan links
     - 1,045, 66
     - 1,251, 83
     - 238, 0
     - 220, 0
   * - Clock buffers, routed clock wire
     - 352, 11.62 mm
     - 319, 11.97 mm
     - 1,339, 121.7 mm
     - 1,272, 121.4 mm
   * - Mean clock arrival, slow
     - 227 ps
     - 223 ps
     - 1.499 ns
     - 1.387 ns
   * - Port-register clock skew
     - 10.7 ps
     - 12.0 ps
     - 59 ps
     - 71 ps
   * - Clock slew, typical corner
     - 37 ps
     - 41 ps
     - 103 ps
     - 99 ps
   * - Static IR drop, worst rail
     - 0.31%
     - 0.30%
     - 0.09%
     - 0.10%
   * - Faults caught
     - 13 of 13
     - 14 of 14
     - 13 of 13
     - 14 of 14
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean

Rehearsal ECO
-------------

A rehearsal patch on each level rebuilds a lane register and five gates of
its cone from the spares of one cluster, with the function unchanged (run
record Metal-only ECO rehearsal). It is not a release; its patch stays as
the template for the next ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ASAP7 (``asap7_rehearsal``)
     - IHP (``ihp_rehearsal``)
   * - Register rebuilt
     - lane 6's ``product[17]``
     - lane 6's ``stage1_hard``
   * - Spares used, cells retired
     - 6, 6
     - 6, 6
   * - Nets rerouted (sign-off's ``nets_rerouted``)
     - 20
     - 22
   * - Masks changed
     - M1 to M6, V1 to V5
     - Metal1 to Metal5, Via1 to Via4
   * - Scan chains against the base table
     - equal
     - equal
   * - Worst setup at slow, before and after
     - +102.6 ps, +101.5 ps
     - +0.294 ns, +0.256 ns
   * - Run time of ``make eco``
     - 37 s
     - 39 s
   * - Whole sign-off with ``[frozen]``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed

Still open
----------

The known limits of release 1.1 below still hold, with these changes:

- Hold at the fast corner has 9.1 ps to spare on ASAP7, and its hold
  buffers rose to 1,251 with the new placement.
- On IHP a spare cluster may lie up to 150 um from a logic cell. A detour
  of that length driven by an x1 gate costs about 0.37 ns at the slow
  corner, so a fix on a path with less than 0.4 ns of slack must drive it
  with the cluster's buffer. A bound of 100 um could not be met within 3%
  of spares while each unit keeps its share.
- No functional ECO has been made. ``make eco`` starts from the released
  layout, so an ECO on top of another ECO's variant is not supported, and
  each changed net is routed again whole, so even a small ECO changes
  every signal layer up to the highest that its nets reach.
- The spare table and the check of the spares recognise the spares by the
  ``spare_`` prefix of their names.

Release 1.1
===========

Release 1.1 recovers power and area on both products and keeps every
target and margin of the specification. It is layout run 7 on the RTL with
the narrowed clock gating. Release 1.0 stays buildable from its own
commit, de2414b. The release sign-off (``signoff run signoff/LEVEL.toml
--release -j 12``) was run at commit bcfc2d2, and the commits from there to
the release commit, which carries these notes, change only documents. It
gave::

    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels

Every fault of both configurations was caught (13 of 13 on each level),
every goal of release 1.1 was met, and the record check passed 17 of 17
items on both levels, so every figure equals that of the whole sign-off of
layout run 7 (run record Release 1.1). As with release 1.0, the counts
include the lock check, which needs the locked files beside the checkout.

The release commit is e05ed0f. ``make signoff NUM_CORES=8 SIGNOFF_CORES=12``
in a clean clone of it, with an empty ``build/``, laid out both levels,
wrote the hand-off sets and pictures, ran the whole sign-off and the own
checks of each level, the mutant proofs and the gating proof, and passed in
55.0 minutes. Every hand-off file came out with the same size as in the
build that the release sign-off read, and the pictures byte-identical.

What changed
------------

- The RTL narrows the clock gating of six groups and adds seven gates, 187
  in all (specification, section Clocking and scan). The gates of the table
  read steps open on a column's first row, and those of the read requests,
  the words owed and the result valid bit only while they can change. The
  slot and the row control's column fields have gates of their own. The
  RTL is proved equal to the RTL frozen at commit a38516e at every output
  with ``scan_en`` low (``make gating-proof``). The ports, their timing
  rules and the result words are unchanged.
- On ASAP7 the scan chains are stitched by clock-gate group, then by
  location. Each chain keeps its index and its length, so the scan chain
  table is the same file as in release 1.0, and only the registers in each
  chain differ.
- On IHP each clock gate's registers are placed together, and the trees
  behind the gates use a 4x root buffer and 2x leaves. The ECO aims further
  past zero in setup.
- The mean clock arrival at the registers moved, earlier on ASAP7 and later
  on IHP. This is a change of the block's timing interface: a chip's tree
  balanced to release 1.0 must be balanced again, and the integration
  notes, section Clock, give the arrival of both releases at every corner.
- The delivered views are those of release 1.0, rebuilt from layout run 7
  by ``make handoff``. The scan chain table is byte-identical to release
  1.0's on both kits.

Sizes of the hand-off files of release 1.1, in bytes:

================================  ============  ============
File                              met_asap7     met_ihp
================================  ============  ============
``bruchsal_met.gds``                27,712,884    35,770,788
``bruchsal_met.lef``                   462,323       377,365
``bruchsal_met.v``                   4,183,212     5,856,275
``bruchsal_met_slow.lib``              951,978     1,209,630
``bruchsal_met_typical.lib``           930,755     1,213,744
``bruchsal_met_fast.lib``              938,610     1,219,293
``bruchsal_met.spef``               28,066,676
``bruchsal_met_rcmax.spef``                       31,214,640
``bruchsal_met_rcnom.spef``                       31,221,508
``bruchsal_met_rcmin.spef``                       31,231,398
``bruchsal_met_func.sdc``                3,134         3,147
``bruchsal_met_shift.sdc``               3,250         3,261
``bruchsal_met_pins.tcl``               41,417        42,012
``bruchsal_met_scan_chains.txt``         1,234         1,234
================================  ============  ============

Figures of both releases
------------------------

From the release sign-off of each release, except the hold buffers and
clock buffers, which ``make power-breakdown`` counted on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - ASAP7, 1.0
     - ASAP7, 1.1
     - IHP, 1.0
     - IHP, 1.1
   * - Setup, ``func``, slow corner
     - +44.1 ps
     - +66.5 ps
     - +0.224 ns
     - +0.331 ns
   * - Hold, ``func`` and ``shift``, fast corner
     - +7.6 ps
     - +10.2 ps
     - +0.040 ns
     - +0.058 ns
   * - Setup, ``shift``, slow corner
     - +4.24 ns
     - +4.25 ns
     - +7.44 ns
     - +7.55 ns
   * - Cycles per event; latency
     - 224; 235
     - 224; 235
     - 224; 235
     - 224; 235
   * - Power, workload run, typical
     - 5.678 mW
     - 5.061 mW
     - 33.761 mW
     - 28.893 mW
   * - ... clock network
     - 1.603 mW
     - 1.378 mW
     - 9.248 mW
     - 6.281 mW
   * - ... registers
     - 2.765 mW
     - 2.539 mW
     - 19.151 mW
     - 17.641 mW
   * - ... other logic
     - 1.310 mW
     - 1.144 mW
     - 5.362 mW
     - 4.971 mW
   * - Cells after synthesis
     - 18,282
     - 18,198
     - 24,722
     - 24,852
   * - Clock gates
     - 180
     - 187
     - 180
     - 187
   * - Placed cells
     - 22,132
     - 20,531
     - 29,433
     - 29,651
   * - Hold buffers, on scan links
     - 2,556, 1,480
     - 1,045, 66
     - 105, 0
     - 238, 0
   * - Clock buffers
     - 322
     - 352
     - 1,314
     - 1,339
   * - Clock wire, routed
     - 11.45 mm
     - 11.62 mm
     - 181.8 mm
     - 121.7 mm
   * - Mean clock arrival, slow
     - 237 ps
     - 227 ps
     - 1.319 ns
     - 1.499 ns
   * - Port-register clock skew
     - 8.0 ps
     - 10.7 ps
     - 98 ps
     - 59 ps
   * - Clock slew, typical corner
     - 42 ps
     - 37 ps
     - 75 ps
     - 103 ps
   * - Static IR drop, worst rail
     - 0.31%
     - 0.31%
     - 0.09%
     - 0.09%
   * - Mutants caught, all and control
     - 29/30, 19/20
     - 28/30, 19/20
     - 28/30, 19/20
     - 28/30, 19/20
   * - Faults caught
     - 13 of 13
     - 13 of 13
     - 13 of 13
     - 13 of 13
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean

Still open
----------

The known limits of release 1.0 below still hold, except that hold at the
fast corner now has 10.2 ps to spare on ASAP7 and the three mutants that
survive the testbench are at ``rtl/column_history.sv:142`` and
``rtl/stream_input.sv:262``. In addition:

- The proof of the narrowed gating, like the mutant proofs, leaves scan
  mode out.
- ASAP7's DRC deck judges 36 of 81 windows, and 31,270 markers lie in the
  14 rule classes that stock blocks break too. The IHP release run leaves
  out the deck's extra rules, which the whole run passed.
- On IHP the sign-off's comparison of the RTL with the synthesized netlist
  rests 2 of its 20,369 compare points (the ``stage1_hard`` registers of
  two lanes) on random cycles. Its equivalence check and the project's own
  proof of the placed netlist pass in full.
- The worst setup path leaves 66.5 ps on ASAP7 and 0.331 ns on IHP, 6.7%
  and 6.6% of the period, where release 1.0 had less than 5% on both.
- IHP's power depends on the tree that the builder makes. A tree of the
  same RTL that it skewed on purpose drew 1.4 mW more (run record Release
  1.1), which would still have met the goal by 0.05 mW.
- The second testbench (resets under a held stall) runs in the sign-off's
  coverage and mutant checks, which do not count it at a release, so at a
  release it rests on ``make checks`` (``check-reset-stall``).

Release 1.0
===========

Release 1.0 hands Bruchsal-MET to chip integration as a flat hard macro for
each product: ``met_asap7`` for the collider global-trigger ASIC on ASAP7 at
1.0 GHz and ``met_ihp`` for the fixed-target trigger processor on IHP SG13G2
at 200 MHz. Both come from one RTL, frozen at commit a38516e, and from
layout run 5. The release sign-off (``signoff run signoff/LEVEL.toml
--release -j 12``) was run at commit 51b314c, and the release commit that
carries these notes changes only them and the README. It gave, in 6.4 and
5.4 minutes::

    SIGNOFF PASS met_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS met_ihp: 30 passed; not applicable: frozen, macros, rebuilt, levels

Every figure equals that of the whole sign-off of layout run 5, and the
record check passed 17 of 17 items on both levels.

The counts of 29 and 30 include the lock check, which compares the locked
files of the specification with their copies and passes only where those
files stand beside the checkout, as they did for every run quoted here. In a
clone with nothing beside it the lock check is not applicable, so the same
layouts give 28 and 29 passed items with ``lock`` among the not applicable
ones. Both are a SIGNOFF PASS over the same checks of the design.

``make signoff`` in a clean clone of the release commit rebuilt both levels
to GDS and hand-off views and passed in 33.6 minutes, and the release
sign-off run again in that clone, on the release commit itself, passed too
(run record Release 1.0).

Views delivered
---------------

``make handoff LEVEL=met_asap7`` (or ``met_ihp``) writes each set into
``build/LEVEL/handoff/``. The integration notes, section Hand-off set, give
the corner and mode of each file and what the chip's side must provide
(a technology LEF with an OVERLAP layer on ASAP7). Sizes in bytes, from the
release commit:

================================  ============  ============
File                              met_asap7     met_ihp
================================  ============  ============
``bruchsal_met.gds``                28,335,890    36,213,188
``bruchsal_met.lef``                   481,692       383,857
``bruchsal_met.v``                   4,332,260     5,837,713
``bruchsal_met_slow.lib``              960,056     1,201,580
``bruchsal_met_typical.lib``           945,624     1,207,014
``bruchsal_met_fast.lib``              936,475     1,217,743
``bruchsal_met.spef``               28,369,062
``bruchsal_met_rcmax.spef``                       31,451,174
``bruchsal_met_rcnom.spef``                       31,458,462
``bruchsal_met_rcmin.spef``                       31,468,272
``bruchsal_met_func.sdc``                3,137         3,147
``bruchsal_met_shift.sdc``               3,253         3,261
``bruchsal_met_pins.tcl``               41,417        42,012
``bruchsal_met_scan_chains.txt``         1,234         1,234
================================  ============  ============

Figures
-------

From the release sign-off of each level, with the specification's targets.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Figure
     - Specification
     - met_asap7
     - met_ihp
   * - Setup, ``func``, slow corner
     - 1.0 GHz at SS 0.63 V 100 C; 200 MHz at slow 1.08 V 125 C
     - +44.1 ps
     - +0.224 ns
   * - Hold, ``func``, fast corner
     - not negative
     - +7.6 ps
     - +0.040 ns
   * - Setup, ``shift``, slow corner
     - 100 MHz; 50 MHz
     - +4.24 ns
     - +7.44 ns
   * - Cycles per event, workload run
     - 224 plus the stalled cycles
     - 224 to 224
     - 224 to 224
   * - Latency, H0 to result, net of stalls
     - at most 240 cycles
     - 235
     - 235
   * - Cells after synthesis (logic cells)
     - planned 24,400; 33,000
     - 18,282 (18,265)
     - 24,722 (23,881)
   * - Placed cells
     -
     - 22,132
     - 29,433
   * - Bounding box of the L
     - 7,977 to 7,978 um²; 1,227,000 to 1,227,600 um²
     - 7,977.35 um²
     - 1,227,309 um²
   * - Static IR drop, worst rail
     - at most 3%
     - 0.31%
     - 0.09%
   * - Power, workload run
     -
     - 5.68 mW
     - 33.8 mW
   * - Clock slew, typical corner
     -
     - 42 ps
     - 75 ps
   * - Port-register clock skew
     - 5% or 30 ps; 2% or 300 ps
     - 8.0 ps
     - 98 ps
   * - Coverage, lines and branches
     - 90%
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Faults caught
     - every one
     - 13 of 13
     - 13 of 13
   * - DRC, LVS
     - clean
     - clean
     - clean

Known limits
------------

- ASAP7 has no LVS deck. The sign-off traces the GDS's metal and vias to the
  cells' pins but extracts no device. Its DRC deck runs on 36 of the die's
  81 windows, and the markers of the 14 rule classes that stock blocks break
  too are not judged (30,934 of them).
- The static IR drop is fed at the block's own supply pins, so it is the
  block's share only. The chip's grid drop comes on top, and the integration
  notes give the share of the 3% budget that is left to it.
- Hold at the fast corner has 7.6 ps to spare on ASAP7, on a scan-input path
  whose margin is set by the skew between two clock-gate branches. Flat
  timing inside a chip can read a few ps worse than the block alone.
- Three mutants survive the testbench, draws 10 and 102 at
  ``rtl/column_history.sv:136`` on both levels and draw 29 at
  ``rtl/stream_input.sv:260`` on IHP. A model-checking proof shows that none
  of them changes an output with ``scan_en`` low (run record Mutants that
  survive the bench), but scan mode is outside that proof, and the sign-off
  command, whose own proof does not decide them, still counts them as
  survivors.
- On IHP, the sign-off's comparison of the RTL with the synthesized netlist
  (``rtl``) proves all but 5 of its 20,369 compare points. The five, the
  ``stage1_hard`` registers of five lanes, rest on 20,000 random cycles. Its
  equivalence check (``equiv``) and the project's own equivalence proof of
  the placed netlist both pass without such a note.
- The ASAP7 technology LEF of the flow's platform has its OVERLAP layer
  commented out, so a chip placer on ASAP7 sees the L outline only with a
  technology LEF that defines it.
- The worst setup paths leave 44 ps on ASAP7 (the projection's rounding
  add) and 0.224 ns on IHP (the projection's table read), so neither kit has
  5% of frequency in hand (run record Sign-off of layout run 5 under the
  final limits).

Not run
-------

- No silicon, and no timing of the block inside a chip: flat timing across
  a hierarchy does not apply to a flat block, and the views were compared
  with the block's own timing only (``check-views``).
- No ATPG and no fault coverage figure for the scan chains. The chains are
  shifted in simulation through every register (``check-scan``).
- The netlists are run from random start states only by the sign-off's own
  simulations, after a four-cycle reset. The two-cycle reset from random
  starts runs on the RTL (``check-random-start``).
- The IHP kit's extra DRC rules are left out by the release sign-off, as it
  does for a block of over 10,000 cells. They passed in the whole sign-off
  of layout run 5. Neither run checked metal density, which is left to the
  chip's fill.
