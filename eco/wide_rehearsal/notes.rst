Derivative rehearsal
====================

This ECO rebuilds one cone of the derivative ``met_asap7_wide`` from spares,
with the function unchanged, at the place where the spares lie farthest from
the logic. The derivative's 32 clusters had carried no ECO before.

The place is the cell that the spare check names first under its farthest
logic cells on the derivative's final layout. On W17 that is ``input185``,
the input buffer of ``tower_data[239]``, at (99.20, 42.93) um on the east
edge just under the notch, 14.60 um from the centre of cluster c07. It
drives two gates of the input unit and the first buffer of a hold chain on
the way to the port register. The gates (an OA222 and an AO32) have no
spare of their function, so the cone is the input buffer and the hold
buffer:

.. list-table::
   :header-rows: 1
   :widths: 22 26 24 14 14

   * - Old cell
     - Master
     - Spare
     - Label
     - Distance (um)
   * - ``input185``
     - ``BUFx2`` (RVT)
     - ``spare_c07_buf_0``
     - ``anchor_buf``
     - 20.5
   * - ``hold1851``
     - ``BUFx2`` (RVT)
     - ``spare_c00_buf_0``
     - ``load1_buf``
     - 20.0

Distances run from the old cell's centre to the spare's, along x plus y, as
the ECO stage measures them. The cone needs no register and leaves the clock
tree and the scan chains as they were.

The spares are BUFx4f cells, stronger than the buffers they replace, and the
input path has its port budget to spare, so the worst setup stays where it
was. The sign-off reads +61.5 ps at the slow corner as on W17, hold +12.5 ps
and power 5.054 mW (run R4, SIGNOFF PASS). Earlier layouts of the derivative
gave other cones: on W16 the result stall's input buffer and two gates (R3,
+43.9 ps), on W14 the same three cells (R2).

Patch
-----

``write_patch.tcl`` writes ``patch_asap7.txt`` and ``cone_asap7.txt`` from
the derivative's final database, its spare record and the spare check's
report (``make eco-patch LEVEL=met_asap7_wide ECO=wide_rehearsal``, which
runs the spare check on that database first). The distances are taken from
the report rather than computed again. The script takes the first cell of
the report's list that a cluster can replace, checks that the report places
it where the database does, and adds the cells on its output nets, nearest
first and at most four, whose master a cluster offers in another drive
strength or threshold voltage. Clock gates, tie cells and cells on clock
nets stay. Each cell takes the nearest free spare of its function. A
register in the cone would keep its name, output net, leaf clock, scan
enable and scan input, as in the ASAP7 rehearsal.

Nets are named as the layout has them, so the patch holds only for the
layout that it was written on. ``make eco`` therefore writes the patch again
into ``build/met_asap7_wide/eco/wide_rehearsal/patch`` and stops when it
differs from the committed one. After a new layout of the derivative, run
``make eco-patch`` again, review the new cone and commit both files.

Sign-off uses ``signoff/met_asap7_wide_rehearsal.toml``.
