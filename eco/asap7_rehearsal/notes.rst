ASAP7 rehearsal
===============

This ECO rebuilds a working register and part of its cone from spares, with
the function unchanged, so that the stage, the spare clusters and the
sign-off of an ECO are tried on the real layout before a fault needs them.

The register is ``product[17]`` of lane 6, the top bit of the weighted
tower. Five gates of its cone form the carry into that bit:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Old cell
     - Master
     - Spare
     - Label
   * - ``g_lane[6].u_window_lane._0645_``
     - ``XOR2x2``
     - ``spare_c00_xor_0``
     - ``top_xor``
   * - ``g_lane[6].u_window_lane._0643_``
     - ``NAND2x1``
     - ``spare_c00_nand2_0``
     - ``carry_nand``
   * - ``g_lane[6].u_window_lane._0639_``
     - ``NOR2x1``
     - ``spare_c00_nor2_0``
     - ``carry_nor``
   * - ``g_lane[6].u_window_lane._0637_``
     - ``NAND2x1`` (LVT)
     - ``spare_c00_nand2_1``
     - ``low_nand``
   * - ``g_lane[6].u_window_lane._0642_``
     - ``INVx1``
     - ``spare_c00_inv_0``
     - ``high_inv``
   * - ``g_lane[6].u_window_lane.product[17]$_DFF_P_``
     - ``SDFHx1``
     - ``spare_c00_reg_0``
     - ``product_register``

The lane's classification was tried first, but the cone of ``stage1_hard``
is built of ``AO332``, ``OA331``, ``AO32`` and full-adder cells, none of
which a cluster offers. The lanes are also the unit whose clusters lie
farthest apart (125 um between the outermost centres), so the rehearsal
stays in a lane. Every cell of this cone has a spare of its function in
cluster c00, about 2 um from the register, and the patch takes the nearest
free spare of each function.

The new register keeps the old one's name, output net (its functional load
and the scan input of ``product[4]``), leaf clock net, scan enable and scan
input, so chain 0 keeps position 231 and every chain its length. The old
cells' inputs go to the free tie-low pins of c00.

Sign-off uses ``signoff/met_asap7_rehearsal.toml``.
