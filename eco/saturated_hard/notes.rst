Saturated towers always hard
============================

From release 1.3 a tower whose ET field is 1023 takes its row's hard weight
at every threshold, and its ET counts in ``hard_et`` (specification, section
Saturated towers). This ECO makes that change on release 1.2's base layers
in both products, with new metal and via masks alone.

RTL
---

``rtl.patch`` changes stage 2 of ``window_lane``. A tower whose stage 1 ET
is 1023 joins ``stage1_hard`` at the weight select and at ``stage2_hard``'s
input. ``stage1_hard`` and its sum-sign cone keep their function, and no
register is added or renamed, so the equivalence checks pair the same
registers as in release 1.2.

The other patches give the change's tests. ``model.patch`` adds the rule to
the reference model and its unit tests. ``tb.patch`` makes the copy's
testbench read the copy's cases and name each expected result's event.
``cases.patch`` adds 51 saturated events to the generator's ``directed``
run and holds every case file as the patched generator writes it. Only
expected results change in the other runs, so the workload's activity is
release 1.2's. ``make eco-source ECO=saturated_hard`` applies them all to a
copy in ``build/saturated_hard``, and the tracked files stay as they are.

Layout
------

Each lane gets a detect of 1023 on its ten ``stage1_energy`` registers and
a join with ``stage1_hard``, built from the spares of one cluster. The new
class drives every functional load that ``stage1_hard``'s output had, and
the scan input of the next register stays on the register itself, so the
chains are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Kit
     - Detect
     - Join
   * - ASAP7
     - Five pairs (two ``nor2`` on QN, ``and2``, ``maj`` with its tied
       input and ``aoi21`` on the inverters ahead of ``stage2_energy``),
       two ``nand2`` and an ``or2``
     - ``AO22x1`` gives the soft class from ``stage1_hard``'s QN, onto the
       net of the old QN loads. 9 cells.
   * - IHP
     - Five pairs (two ``nand2``, ``a22oi`` and ``o21ai`` with tied inputs,
       ``and2``), two ``nor2`` and the ``mux2`` as an AND
     - ``a21oi`` with ``stage1_hard`` and the cluster's ``inv_4``, which
       drives the old loads. 10 cells.

The patches ``patch_asap7.txt`` and ``patch_ihp.txt`` are written by
``write_patch.tcl`` from the released database and spare record (``make
eco-patch LEVEL=... ECO=saturated_hard``). It gives every lane a lane
cluster of its own, pairs taken in order of distance and then swapped while
that shortens the sum. ASAP7 has 7 lane clusters for 8 lanes, so one lane
takes the nearest column-history cluster. The chosen clusters are in
``lanes_asap7.txt`` and ``lanes_ihp.txt``:

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Lane
     - ASAP7 cluster
     - Unit
     - Distance
     - IHP cluster
     - Unit
     - Distance
   * - 0
     - c13
     - column history
     - 14.0 um
     - c10
     - lanes
     - 63.6 um
   * - 1
     - c06
     - lanes
     - 10.0 um
     - c08
     - lanes
     - 103.0 um
   * - 2
     - c05
     - lanes
     - 25.7 um
     - c07
     - lanes
     - 43.4 um
   * - 3
     - c04
     - lanes
     - 12.5 um
     - c05
     - lanes
     - 116.3 um
   * - 4
     - c01
     - lanes
     - 9.1 um
     - c03
     - lanes
     - 63.5 um
   * - 5
     - c03
     - lanes
     - 23.0 um
     - c00
     - lanes
     - 222.2 um
   * - 6
     - c00
     - lanes
     - 16.9 um
     - c01
     - lanes
     - 104.7 um
   * - 7
     - c02
     - lanes
     - 4.0 um
     - c02
     - lanes
     - 63.1 um

The distance runs from the centre of the lane's stage 1 registers to the
cluster's centre, along x plus y.

No detour needs the cluster's buffer. Before the ECO, stage 2 of every
lane had at least 538 ps of setup slack on ASAP7 and 2.55 ns on IHP (the
stage's endpoint report), far above the goal plus a detour and the new
gates (about 80 ps and 0.6 to 0.7 ns). ``endpoints.txt`` lists stage 2 of
each lane, so that ``make eco`` times them before and after.

Sign-off uses ``signoff/met_asap7_saturated_hard.toml`` and
``signoff/met_ihp_saturated_hard.toml``, and the record is the run record
Saturated towers as a metal-only ECO.
