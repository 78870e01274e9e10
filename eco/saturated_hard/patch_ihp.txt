# Layout patch of ECO saturated_hard on bruchsal_met.odb (ihp): a tower of 1023 is hard at
# stage 2 of every lane. Written by eco/saturated_hard/write_patch.tcl from the released database
# and its spare record; do not edit by hand.

# lane 0: cluster c10 (lanes), 63.6 um from the lane's stage 1 registers
take spare_c10_nand2_0 as lane0_pair01_n
take spare_c10_nand2_1 as lane0_pair23_n
take spare_c10_aoi22_0 as lane0_pair45_n
take spare_c10_oai21_0 as lane0_pair67_n
take spare_c10_and2_0 as lane0_pair89
take spare_c10_nor2_0 as lane0_low
take spare_c10_nor2_1 as lane0_high
take spare_c10_mux_0 as lane0_eight
take spare_c10_aoi21_0 as lane0_class_n
take spare_c10_inv_0 as lane0_class
move lane0_pair01_n/A to net of g_lane[0].u_window_lane.stage1_energy[0]$_DFF_P_/Q
move lane0_pair01_n/B to net of g_lane[0].u_window_lane.stage1_energy[1]$_DFF_P_/Q
move lane0_pair01_n/Y to new lane0_pair01_n
move lane0_pair23_n/A to net of g_lane[0].u_window_lane.stage1_energy[2]$_DFF_P_/Q
move lane0_pair23_n/B to net of g_lane[0].u_window_lane.stage1_energy[3]$_DFF_P_/Q
move lane0_pair23_n/Y to new lane0_pair23_n
move lane0_pair45_n/A1 to net of g_lane[0].u_window_lane.stage1_energy[4]$_DFF_P_/Q
move lane0_pair45_n/A2 to net of g_lane[0].u_window_lane.stage1_energy[5]$_DFF_P_/Q
move lane0_pair45_n/Y to new lane0_pair45_n
move lane0_pair67_n/A1 to net of g_lane[0].u_window_lane.stage1_energy[6]$_DFF_P_/Q
move lane0_pair67_n/B1 to net of g_lane[0].u_window_lane.stage1_energy[7]$_DFF_P_/Q
move lane0_pair67_n/Y to new lane0_pair67_n
move lane0_pair89/A to net of g_lane[0].u_window_lane.stage1_energy[8]$_DFF_P_/Q
move lane0_pair89/B to net of g_lane[0].u_window_lane.stage1_energy[9]$_DFF_P_/Q
move lane0_pair89/X to new lane0_pair89
move lane0_low/A to lane0_pair01_n
move lane0_low/B to lane0_pair23_n
move lane0_low/Y to new lane0_low
move lane0_high/A to lane0_pair45_n
move lane0_high/B to lane0_pair67_n
move lane0_high/Y to new lane0_high
move lane0_eight/A1 to lane0_low
move lane0_eight/S to lane0_high
move lane0_eight/X to new lane0_eight
move lane0_class_n/A1 to lane0_eight
move lane0_class_n/A2 to lane0_pair89
move lane0_class_n/B1 to net of g_lane[0].u_window_lane.stage1_hard$_DFF_P_/Q
move lane0_class_n/Y to new lane0_class_n
move lane0_class/A to lane0_class_n
move lane0_class/Y to new lane0_class
move fanout12051/A to lane0_class

# lane 1: cluster c08 (lanes), 103.0 um from the lane's stage 1 registers
take spare_c08_nand2_0 as lane1_pair01_n
take spare_c08_nand2_1 as lane1_pair23_n
take spare_c08_aoi22_0 as lane1_pair45_n
take spare_c08_oai21_0 as lane1_pair67_n
take spare_c08_and2_0 as lane1_pair89
take spare_c08_nor2_0 as lane1_low
take spare_c08_nor2_1 as lane1_high
take spare_c08_mux_0 as lane1_eight
take spare_c08_aoi21_0 as lane1_class_n
take spare_c08_inv_0 as lane1_class
move lane1_pair01_n/A to net of g_lane[1].u_window_lane.stage1_energy[0]$_DFF_P_/Q
move lane1_pair01_n/B to net of g_lane[1].u_window_lane.stage1_energy[1]$_DFF_P_/Q
move lane1_pair01_n/Y to new lane1_pair01_n
move lane1_pair23_n/A to net of g_lane[1].u_window_lane.stage1_energy[2]$_DFF_P_/Q
move lane1_pair23_n/B to net of g_lane[1].u_window_lane.stage1_energy[3]$_DFF_P_/Q
move lane1_pair23_n/Y to new lane1_pair23_n
move lane1_pair45_n/A1 to net of g_lane[1].u_window_lane.stage1_energy[4]$_DFF_P_/Q
move lane1_pair45_n/A2 to net of g_lane[1].u_window_lane.stage1_energy[5]$_DFF_P_/Q
move lane1_pair45_n/Y to new lane1_pair45_n
move lane1_pair67_n/A1 to net of g_lane[1].u_window_lane.stage1_energy[6]$_DFF_P_/Q
move lane1_pair67_n/B1 to net of g_lane[1].u_window_lane.stage1_energy[7]$_DFF_P_/Q
move lane1_pair67_n/Y to new lane1_pair67_n
move lane1_pair89/A to net of g_lane[1].u_window_lane.stage1_energy[8]$_DFF_P_/Q
move lane1_pair89/B to net of g_lane[1].u_window_lane.stage1_energy[9]$_DFF_P_/Q
move lane1_pair89/X to new lane1_pair89
move lane1_low/A to lane1_pair01_n
move lane1_low/B to lane1_pair23_n
move lane1_low/Y to new lane1_low
move lane1_high/A to lane1_pair45_n
move lane1_high/B to lane1_pair67_n
move lane1_high/Y to new lane1_high
move lane1_eight/A1 to lane1_low
move lane1_eight/S to lane1_high
move lane1_eight/X to new lane1_eight
move lane1_class_n/A1 to lane1_eight
move lane1_class_n/A2 to lane1_pair89
move lane1_class_n/B1 to net of g_lane[1].u_window_lane.stage1_hard$_DFF_P_/Q
move lane1_class_n/Y to new lane1_class_n
move lane1_class/A to lane1_class_n
move lane1_class/Y to new lane1_class
move fanout12053/A to lane1_class

# lane 2: cluster c07 (lanes), 43.4 um from the lane's stage 1 registers
take spare_c07_nand2_0 as lane2_pair01_n
take spare_c07_nand2_1 as lane2_pair23_n
take spare_c07_aoi22_0 as lane2_pair45_n
take spare_c07_oai21_0 as lane2_pair67_n
take spare_c07_and2_0 as lane2_pair89
take spare_c07_nor2_0 as lane2_low
take spare_c07_nor2_1 as lane2_high
take spare_c07_mux_0 as lane2_eight
take spare_c07_aoi21_0 as lane2_class_n
take spare_c07_inv_0 as lane2_class
move lane2_pair01_n/A to net of g_lane[2].u_window_lane.stage1_energy[0]$_DFF_P_/Q
move lane2_pair01_n/B to net of g_lane[2].u_window_lane.stage1_energy[1]$_DFF_P_/Q
move lane2_pair01_n/Y to new lane2_pair01_n
move lane2_pair23_n/A to net of g_lane[2].u_window_lane.stage1_energy[2]$_DFF_P_/Q
move lane2_pair23_n/B to net of g_lane[2].u_window_lane.stage1_energy[3]$_DFF_P_/Q
move lane2_pair23_n/Y to new lane2_pair23_n
move lane2_pair45_n/A1 to net of g_lane[2].u_window_lane.stage1_energy[4]$_DFF_P_/Q
move lane2_pair45_n/A2 to net of g_lane[2].u_window_lane.stage1_energy[5]$_DFF_P_/Q
move lane2_pair45_n/Y to new lane2_pair45_n
move lane2_pair67_n/A1 to net of g_lane[2].u_window_lane.stage1_energy[6]$_DFF_P_/Q
move lane2_pair67_n/B1 to net of g_lane[2].u_window_lane.stage1_energy[7]$_DFF_P_/Q
move lane2_pair67_n/Y to new lane2_pair67_n
move lane2_pair89/A to net of g_lane[2].u_window_lane.stage1_energy[8]$_DFF_P_/Q
move lane2_pair89/B to net of g_lane[2].u_window_lane.stage1_energy[9]$_DFF_P_/Q
move lane2_pair89/X to new lane2_pair89
move lane2_low/A to lane2_pair01_n
move lane2_low/B to lane2_pair23_n
move lane2_low/Y to new lane2_low
move lane2_high/A to lane2_pair45_n
move lane2_high/B to lane2_pair67_n
move lane2_high/Y to new lane2_high
move lane2_eight/A1 to lane2_low
move lane2_eight/S to lane2_high
move lane2_eight/X to new lane2_eight
move lane2_class_n/A1 to lane2_eight
move lane2_class_n/A2 to lane2_pair89
move lane2_class_n/B1 to net of g_lane[2].u_window_lane.stage1_hard$_DFF_P_/Q
move lane2_class_n/Y to new lane2_class_n
move lane2_class/A to lane2_class_n
move lane2_class/Y to new lane2_class
move rebuffer7837/A g_lane[2].u_window_lane._1340_/A1 g_lane[2].u_window_lane._1338_/B2 g_lane[2].u_window_lane._1336_/B2 g_lane[2].u_window_lane._1330_/A1 to lane2_class

# lane 3: cluster c05 (lanes), 116.3 um from the lane's stage 1 registers
take spare_c05_nand2_0 as lane3_pair01_n
take spare_c05_nand2_1 as lane3_pair23_n
take spare_c05_aoi22_0 as lane3_pair45_n
take spare_c05_oai21_0 as lane3_pair67_n
take spare_c05_and2_0 as lane3_pair89
take spare_c05_nor2_0 as lane3_low
take spare_c05_nor2_1 as lane3_high
take spare_c05_mux_0 as lane3_eight
take spare_c05_aoi21_0 as lane3_class_n
take spare_c05_inv_0 as lane3_class
move lane3_pair01_n/A to net of g_lane[3].u_window_lane.stage1_energy[0]$_DFF_P_/Q
move lane3_pair01_n/B to net of g_lane[3].u_window_lane.stage1_energy[1]$_DFF_P_/Q
move lane3_pair01_n/Y to new lane3_pair01_n
move lane3_pair23_n/A to net of g_lane[3].u_window_lane.stage1_energy[2]$_DFF_P_/Q
move lane3_pair23_n/B to net of g_lane[3].u_window_lane.stage1_energy[3]$_DFF_P_/Q
move lane3_pair23_n/Y to new lane3_pair23_n
move lane3_pair45_n/A1 to net of g_lane[3].u_window_lane.stage1_energy[4]$_DFF_P_/Q
move lane3_pair45_n/A2 to net of g_lane[3].u_window_lane.stage1_energy[5]$_DFF_P_/Q
move lane3_pair45_n/Y to new lane3_pair45_n
move lane3_pair67_n/A1 to net of g_lane[3].u_window_lane.stage1_energy[6]$_DFF_P_/Q
move lane3_pair67_n/B1 to net of g_lane[3].u_window_lane.stage1_energy[7]$_DFF_P_/Q
move lane3_pair67_n/Y to new lane3_pair67_n
move lane3_pair89/A to net of g_lane[3].u_window_lane.stage1_energy[8]$_DFF_P_/Q
move lane3_pair89/B to net of g_lane[3].u_window_lane.stage1_energy[9]$_DFF_P_/Q
move lane3_pair89/X to new lane3_pair89
move lane3_low/A to lane3_pair01_n
move lane3_low/B to lane3_pair23_n
move lane3_low/Y to new lane3_low
move lane3_high/A to lane3_pair45_n
move lane3_high/B to lane3_pair67_n
move lane3_high/Y to new lane3_high
move lane3_eight/A1 to lane3_low
move lane3_eight/S to lane3_high
move lane3_eight/X to new lane3_eight
move lane3_class_n/A1 to lane3_eight
move lane3_class_n/A2 to lane3_pair89
move lane3_class_n/B1 to net of g_lane[3].u_window_lane.stage1_hard$_DFF_P_/Q
move lane3_class_n/Y to new lane3_class_n
move lane3_class/A to lane3_class_n
move lane3_class/Y to new lane3_class
move fanout12058/A to lane3_class

# lane 4: cluster c03 (lanes), 63.5 um from the lane's stage 1 registers
take spare_c03_nand2_0 as lane4_pair01_n
take spare_c03_nand2_1 as lane4_pair23_n
take spare_c03_aoi22_0 as lane4_pair45_n
take spare_c03_oai21_0 as lane4_pair67_n
take spare_c03_and2_0 as lane4_pair89
take spare_c03_nor2_0 as lane4_low
take spare_c03_nor2_1 as lane4_high
take spare_c03_mux_0 as lane4_eight
take spare_c03_aoi21_0 as lane4_class_n
take spare_c03_inv_0 as lane4_class
move lane4_pair01_n/A to net of g_lane[4].u_window_lane.stage1_energy[0]$_DFF_P_/Q
move lane4_pair01_n/B to net of g_lane[4].u_window_lane.stage1_energy[1]$_DFF_P_/Q
move lane4_pair01_n/Y to new lane4_pair01_n
move lane4_pair23_n/A to net of g_lane[4].u_window_lane.stage1_energy[2]$_DFF_P_/Q
move lane4_pair23_n/B to net of g_lane[4].u_window_lane.stage1_energy[3]$_DFF_P_/Q
move lane4_pair23_n/Y to new lane4_pair23_n
move lane4_pair45_n/A1 to net of g_lane[4].u_window_lane.stage1_energy[4]$_DFF_P_/Q
move lane4_pair45_n/A2 to net of g_lane[4].u_window_lane.stage1_energy[5]$_DFF_P_/Q
move lane4_pair45_n/Y to new lane4_pair45_n
move lane4_pair67_n/A1 to net of g_lane[4].u_window_lane.stage1_energy[6]$_DFF_P_/Q
move lane4_pair67_n/B1 to net of g_lane[4].u_window_lane.stage1_energy[7]$_DFF_P_/Q
move lane4_pair67_n/Y to new lane4_pair67_n
move lane4_pair89/A to net of g_lane[4].u_window_lane.stage1_energy[8]$_DFF_P_/Q
move lane4_pair89/B to net of g_lane[4].u_window_lane.stage1_energy[9]$_DFF_P_/Q
move lane4_pair89/X to new lane4_pair89
move lane4_low/A to lane4_pair01_n
move lane4_low/B to lane4_pair23_n
move lane4_low/Y to new lane4_low
move lane4_high/A to lane4_pair45_n
move lane4_high/B to lane4_pair67_n
move lane4_high/Y to new lane4_high
move lane4_eight/A1 to lane4_low
move lane4_eight/S to lane4_high
move lane4_eight/X to new lane4_eight
move lane4_class_n/A1 to lane4_eight
move lane4_class_n/A2 to lane4_pair89
move lane4_class_n/B1 to net of g_lane[4].u_window_lane.stage1_hard$_DFF_P_/Q
move lane4_class_n/Y to new lane4_class_n
move lane4_class/A to lane4_class_n
move lane4_class/Y to new lane4_class
move g_lane[4].u_window_lane._1327_/A1 g_lane[4].u_window_lane._1310_/A g_lane[4].u_window_lane._1324_/B2 g_lane[4].u_window_lane._1312_/B2 g_lane[4].u_window_lane.stage2_hard$_DFF_P_/D to lane4_class

# lane 5: cluster c00 (lanes), 222.2 um from the lane's stage 1 registers
take spare_c00_nand2_0 as lane5_pair01_n
take spare_c00_nand2_1 as lane5_pair23_n
take spare_c00_aoi22_0 as lane5_pair45_n
take spare_c00_oai21_0 as lane5_pair67_n
take spare_c00_and2_0 as lane5_pair89
take spare_c00_nor2_0 as lane5_low
take spare_c00_nor2_1 as lane5_high
take spare_c00_mux_0 as lane5_eight
take spare_c00_aoi21_0 as lane5_class_n
take spare_c00_inv_0 as lane5_class
move lane5_pair01_n/A to net of g_lane[5].u_window_lane.stage1_energy[0]$_DFF_P_/Q
move lane5_pair01_n/B to net of g_lane[5].u_window_lane.stage1_energy[1]$_DFF_P_/Q
move lane5_pair01_n/Y to new lane5_pair01_n
move lane5_pair23_n/A to net of g_lane[5].u_window_lane.stage1_energy[2]$_DFF_P_/Q
move lane5_pair23_n/B to net of g_lane[5].u_window_lane.stage1_energy[3]$_DFF_P_/Q
move lane5_pair23_n/Y to new lane5_pair23_n
move lane5_pair45_n/A1 to net of g_lane[5].u_window_lane.stage1_energy[4]$_DFF_P_/Q
move lane5_pair45_n/A2 to net of g_lane[5].u_window_lane.stage1_energy[5]$_DFF_P_/Q
move lane5_pair45_n/Y to new lane5_pair45_n
move lane5_pair67_n/A1 to net of g_lane[5].u_window_lane.stage1_energy[6]$_DFF_P_/Q
move lane5_pair67_n/B1 to net of g_lane[5].u_window_lane.stage1_energy[7]$_DFF_P_/Q
move lane5_pair67_n/Y to new lane5_pair67_n
move lane5_pair89/A to net of g_lane[5].u_window_lane.stage1_energy[8]$_DFF_P_/Q
move lane5_pair89/B to net of g_lane[5].u_window_lane.stage1_energy[9]$_DFF_P_/Q
move lane5_pair89/X to new lane5_pair89
move lane5_low/A to lane5_pair01_n
move lane5_low/B to lane5_pair23_n
move lane5_low/Y to new lane5_low
move lane5_high/A to lane5_pair45_n
move lane5_high/B to lane5_pair67_n
move lane5_high/Y to new lane5_high
move lane5_eight/A1 to lane5_low
move lane5_eight/S to lane5_high
move lane5_eight/X to new lane5_eight
move lane5_class_n/A1 to lane5_eight
move lane5_class_n/A2 to lane5_pair89
move lane5_class_n/B1 to net of g_lane[5].u_window_lane.stage1_hard$_DFF_P_/Q
move lane5_class_n/Y to new lane5_class_n
move lane5_class/A to lane5_class_n
move lane5_class/Y to new lane5_class
move g_lane[5].u_window_lane._1283_/B2 g_lane[5].u_window_lane._1281_/A g_lane[5].u_window_lane._1296_/A1 g_lane[5].u_window_lane._1292_/A1 g_lane[5].u_window_lane._1288_/B1 g_lane[5].u_window_lane._1286_/B1 rebuffer7883/A to lane5_class

# lane 6: cluster c01 (lanes), 104.7 um from the lane's stage 1 registers
take spare_c01_nand2_0 as lane6_pair01_n
take spare_c01_nand2_1 as lane6_pair23_n
take spare_c01_aoi22_0 as lane6_pair45_n
take spare_c01_oai21_0 as lane6_pair67_n
take spare_c01_and2_0 as lane6_pair89
take spare_c01_nor2_0 as lane6_low
take spare_c01_nor2_1 as lane6_high
take spare_c01_mux_0 as lane6_eight
take spare_c01_aoi21_0 as lane6_class_n
take spare_c01_inv_0 as lane6_class
move lane6_pair01_n/A to net of g_lane[6].u_window_lane.stage1_energy[0]$_DFF_P_/Q
move lane6_pair01_n/B to net of g_lane[6].u_window_lane.stage1_energy[1]$_DFF_P_/Q
move lane6_pair01_n/Y to new lane6_pair01_n
move lane6_pair23_n/A to net of g_lane[6].u_window_lane.stage1_energy[2]$_DFF_P_/Q
move lane6_pair23_n/B to net of g_lane[6].u_window_lane.stage1_energy[3]$_DFF_P_/Q
move lane6_pair23_n/Y to new lane6_pair23_n
move lane6_pair45_n/A1 to net of g_lane[6].u_window_lane.stage1_energy[4]$_DFF_P_/Q
move lane6_pair45_n/A2 to net of g_lane[6].u_window_lane.stage1_energy[5]$_DFF_P_/Q
move lane6_pair45_n/Y to new lane6_pair45_n
move lane6_pair67_n/A1 to net of g_lane[6].u_window_lane.stage1_energy[6]$_DFF_P_/Q
move lane6_pair67_n/B1 to net of g_lane[6].u_window_lane.stage1_energy[7]$_DFF_P_/Q
move lane6_pair67_n/Y to new lane6_pair67_n
move lane6_pair89/A to net of g_lane[6].u_window_lane.stage1_energy[8]$_DFF_P_/Q
move lane6_pair89/B to net of g_lane[6].u_window_lane.stage1_energy[9]$_DFF_P_/Q
move lane6_pair89/X to new lane6_pair89
move lane6_low/A to lane6_pair01_n
move lane6_low/B to lane6_pair23_n
move lane6_low/Y to new lane6_low
move lane6_high/A to lane6_pair45_n
move lane6_high/B to lane6_pair67_n
move lane6_high/Y to new lane6_high
move lane6_eight/A1 to lane6_low
move lane6_eight/S to lane6_high
move lane6_eight/X to new lane6_eight
move lane6_class_n/A1 to lane6_eight
move lane6_class_n/A2 to lane6_pair89
move lane6_class_n/B1 to net of g_lane[6].u_window_lane.stage1_hard$_DFF_P_/Q
move lane6_class_n/Y to new lane6_class_n
move lane6_class/A to lane6_class_n
move lane6_class/Y to new lane6_class
move fanout12070/A to lane6_class

# lane 7: cluster c02 (lanes), 63.1 um from the lane's stage 1 registers
take spare_c02_nand2_0 as lane7_pair01_n
take spare_c02_nand2_1 as lane7_pair23_n
take spare_c02_aoi22_0 as lane7_pair45_n
take spare_c02_oai21_0 as lane7_pair67_n
take spare_c02_and2_0 as lane7_pair89
take spare_c02_nor2_0 as lane7_low
take spare_c02_nor2_1 as lane7_high
take spare_c02_mux_0 as lane7_eight
take spare_c02_aoi21_0 as lane7_class_n
take spare_c02_inv_0 as lane7_class
move lane7_pair01_n/A to net of g_lane[7].u_window_lane.stage1_energy[0]$_DFF_P_/Q
move lane7_pair01_n/B to net of g_lane[7].u_window_lane.stage1_energy[1]$_DFF_P_/Q
move lane7_pair01_n/Y to new lane7_pair01_n
move lane7_pair23_n/A to net of g_lane[7].u_window_lane.stage1_energy[2]$_DFF_P_/Q
move lane7_pair23_n/B to net of g_lane[7].u_window_lane.stage1_energy[3]$_DFF_P_/Q
move lane7_pair23_n/Y to new lane7_pair23_n
move lane7_pair45_n/A1 to net of g_lane[7].u_window_lane.stage1_energy[4]$_DFF_P_/Q
move lane7_pair45_n/A2 to net of g_lane[7].u_window_lane.stage1_energy[5]$_DFF_P_/Q
move lane7_pair45_n/Y to new lane7_pair45_n
move lane7_pair67_n/A1 to net of g_lane[7].u_window_lane.stage1_energy[6]$_DFF_P_/Q
move lane7_pair67_n/B1 to net of g_lane[7].u_window_lane.stage1_energy[7]$_DFF_P_/Q
move lane7_pair67_n/Y to new lane7_pair67_n
move lane7_pair89/A to net of g_lane[7].u_window_lane.stage1_energy[8]$_DFF_P_/Q
move lane7_pair89/B to net of g_lane[7].u_window_lane.stage1_energy[9]$_DFF_P_/Q
move lane7_pair89/X to new lane7_pair89
move lane7_low/A to lane7_pair01_n
move lane7_low/B to lane7_pair23_n
move lane7_low/Y to new lane7_low
move lane7_high/A to lane7_pair45_n
move lane7_high/B to lane7_pair67_n
move lane7_high/Y to new lane7_high
move lane7_eight/A1 to lane7_low
move lane7_eight/S to lane7_high
move lane7_eight/X to new lane7_eight
move lane7_class_n/A1 to lane7_eight
move lane7_class_n/A2 to lane7_pair89
move lane7_class_n/B1 to net of g_lane[7].u_window_lane.stage1_hard$_DFF_P_/Q
move lane7_class_n/Y to new lane7_class_n
move lane7_class/A to lane7_class_n
move lane7_class/Y to new lane7_class
move g_lane[7].u_window_lane._1271_/B2 g_lane[7].u_window_lane._1270_/A g_lane[7].u_window_lane._1282_/B2 g_lane[7].u_window_lane._1278_/B2 to lane7_class
