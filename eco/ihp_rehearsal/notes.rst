IHP rehearsal
=============

This ECO rebuilds lane 6's classification register and five gates of its
cone from spares, with the function unchanged, as the ASAP7 rehearsal does
for a product bit. The register is ``stage1_hard``, which is set when the
block sum reaches the threshold, and the five gates end the comparison of
the sum's top bits with the threshold's bits 12 and 13.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Old cell
     - Master
     - Spare
     - Label
   * - ``g_lane[6].u_window_lane._1560_``
     - ``sg13g2_a21oi_1``
     - ``spare_c04_aoi21_0``
     - ``hard_aoi``
   * - ``g_lane[6].u_window_lane._1558_``
     - ``sg13g2_a22oi_1``
     - ``spare_c04_aoi22_0``
     - ``sign_aoi``
   * - ``g_lane[6].u_window_lane._1559_``
     - ``sg13g2_nor2_1``
     - ``spare_c04_nor2_1``
     - ``sign_nor``
   * - ``g_lane[6].u_window_lane._1557_``
     - ``sg13g2_inv_1``
     - ``spare_c04_inv_0``
     - ``threshold_inv``
   * - ``g_lane[6].u_window_lane._1551_``
     - ``sg13g2_xnor2_1``
     - ``spare_c04_xnor_0``
     - ``bit_xnor``
   * - ``g_lane[6].u_window_lane.stage1_hard$_DFF_P_``
     - ``sg13g2_sdfrbpq_1``
     - ``spare_c04_reg_0``
     - ``hard_register``

Cluster c04 lies about 90 um from the register. The nearest free ``xnor``
is in c27, which is as far, so the patch names ``spare_c04_xnor_0`` to keep
the cone in one cluster. The spare register keeps ``RESET_B`` on its own
tie-high pin, as the old one had it tied high. It takes the old register's
name, output net, leaf clock net, scan enable and scan input, so chain 12
keeps position 237.

Sign-off uses ``signoff/met_ihp_rehearsal.toml``.
