Derivative rehearsal
====================

This ECO rebuilds one cone of the derivative ``met_asap7_wide`` from spares,
with the function unchanged, at the place where the spares lie farthest from
the logic. The derivative's 32 clusters had carried no ECO before.

The place is the cell that the spare check names first under its farthest
logic cells on the derivative's final layout. On W16 (release 1.7) that is
``input27``, the input buffer of ``result_stall``, at (99.41, 43.34) um on
the east edge just under the notch, 14.69 um from the centre of cluster
c07. The stall has no port register (it drives the clock-gate enables
through buffers alone), so the cone is the buffer and the two gates on its
output net:

.. list-table::
   :header-rows: 1
   :widths: 22 26 24 14 14

   * - Old cell
     - Master
     - Spare
     - Label
     - Distance (um)
   * - ``input27``
     - ``BUFx6f`` (LVT)
     - ``spare_c07_buf_0``
     - ``anchor_buf``
     - 19.2
   * - ``rebuffer1424``
     - ``INVx6`` (LVT)
     - ``spare_c30_inv_0``
     - ``load1_inv``
     - 7.3
   * - ``_3092_``
     - ``NOR2x2`` (LVT)
     - ``spare_c30_nor2_0``
     - ``load2_nor2``
     - 5.8

Distances run from the old cell's centre to the spare's, along x plus y, as
the ECO stage measures them. The other cells round ``input27`` are the
input and hold buffers of the last tower rows, each on the way to its own
port register, so a cone with a register would leave the stall. We kept to
the stall's own net, so the rehearsal is one cone, needs no register and
leaves the clock tree and the scan chains as they were.

The stall is also the block's most sensitive net, and the cone shows what
the far spares cost it. The RVT spares are weaker than the LVT cells they
replace, and ``input27``'s spare sits 19 um away, so the stall's paths to the
clock-gate enables become the block's worst setup paths. The flow's timer
reads the slow corner's worst setup at +42.5 ps against W16's +55.5 ps, and
the sign-off at +43.9 ps against +62.8 ps, which leaves 13.9 ps above the
goal. Hold stays at +12.9 ps in both modes and power at 5.063 mW. The first
run of the rehearsal, on W14, took the same three cells (R2, with +49.9 ps).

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
