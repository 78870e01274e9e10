# Layout patch of ECO saturated_hard on bruchsal_met.odb (asap7): a tower of 1023 is hard at
# stage 2 of every lane. Written by eco/saturated_hard/write_patch.tcl from the released database
# and its spare record; do not edit by hand.

# lane 0: cluster c13 (column_history), 14.0 um from the lane's stage 1 registers
take spare_c13_nor2_0 as lane0_pair01
take spare_c13_nor2_1 as lane0_pair23
take spare_c13_and2_0 as lane0_pair45
take spare_c13_maj_0 as lane0_pair67
take spare_c13_aoi21_0 as lane0_pair89_n
take spare_c13_nand2_0 as lane0_low_n
take spare_c13_nand2_1 as lane0_high_n
take spare_c13_or2_0 as lane0_eight_n
take spare_c13_mux_0 as lane0_class_n
move lane0_pair01/A to net of g_lane[0].u_window_lane.stage1_energy[0]$_DFF_P_/QN
move lane0_pair01/B to net of g_lane[0].u_window_lane.stage1_energy[1]$_DFF_P_/QN
move lane0_pair01/Y to new lane0_pair01
move lane0_pair23/A to net of g_lane[0].u_window_lane.stage1_energy[2]$_DFF_P_/QN
move lane0_pair23/B to net of g_lane[0].u_window_lane.stage1_energy[3]$_DFF_P_/QN
move lane0_pair23/Y to new lane0_pair23
move lane0_pair45/A to net of g_lane[0].u_window_lane._0835_/Y
move lane0_pair45/B to net of g_lane[0].u_window_lane._0836_/Y
move lane0_pair45/Y to new lane0_pair45
move lane0_pair67/A to net of g_lane[0].u_window_lane._0837_/Y
move lane0_pair67/B to net of g_lane[0].u_window_lane._0838_/Y
move lane0_pair67/Y to new lane0_pair67
move lane0_pair89_n/A1 to net of g_lane[0].u_window_lane._0839_/Y
move lane0_pair89_n/A2 to net of g_lane[0].u_window_lane._0840_/Y
move lane0_pair89_n/Y to new lane0_pair89_n
move lane0_low_n/A to lane0_pair01
move lane0_low_n/B to lane0_pair23
move lane0_low_n/Y to new lane0_low_n
move lane0_high_n/A to lane0_pair45
move lane0_high_n/B to lane0_pair67
move lane0_high_n/Y to new lane0_high_n
move lane0_eight_n/A to lane0_low_n
move lane0_eight_n/B to lane0_high_n
move lane0_eight_n/Y to new lane0_eight_n
move lane0_class_n/A1 to net of g_lane[0].u_window_lane.stage1_hard$_DFF_P_/QN
move lane0_class_n/A2 to lane0_eight_n
move lane0_class_n/B1 to net of g_lane[0].u_window_lane.stage1_hard$_DFF_P_/QN
move lane0_class_n/B2 to lane0_pair89_n
move lane0_class_n/Y to new lane0_class_n
move rebuffer1042/A to lane0_class_n

# lane 1: cluster c06 (lanes), 10.0 um from the lane's stage 1 registers
take spare_c06_nor2_0 as lane1_pair01
take spare_c06_nor2_1 as lane1_pair23
take spare_c06_and2_0 as lane1_pair45
take spare_c06_maj_0 as lane1_pair67
take spare_c06_aoi21_0 as lane1_pair89_n
take spare_c06_nand2_0 as lane1_low_n
take spare_c06_nand2_1 as lane1_high_n
take spare_c06_or2_0 as lane1_eight_n
take spare_c06_mux_0 as lane1_class_n
move lane1_pair01/A to net of g_lane[1].u_window_lane.stage1_energy[0]$_DFF_P_/QN
move lane1_pair01/B to net of g_lane[1].u_window_lane.stage1_energy[1]$_DFF_P_/QN
move lane1_pair01/Y to new lane1_pair01
move lane1_pair23/A to net of g_lane[1].u_window_lane.stage1_energy[2]$_DFF_P_/QN
move lane1_pair23/B to net of g_lane[1].u_window_lane.stage1_energy[3]$_DFF_P_/QN
move lane1_pair23/Y to new lane1_pair23
move lane1_pair45/A to net of g_lane[1].u_window_lane._0845_/Y
move lane1_pair45/B to net of g_lane[1].u_window_lane._0846_/Y
move lane1_pair45/Y to new lane1_pair45
move lane1_pair67/A to net of g_lane[1].u_window_lane._0847_/Y
move lane1_pair67/B to net of g_lane[1].u_window_lane._0848_/Y
move lane1_pair67/Y to new lane1_pair67
move lane1_pair89_n/A1 to net of g_lane[1].u_window_lane._0849_/Y
move lane1_pair89_n/A2 to net of g_lane[1].u_window_lane._0850_/Y
move lane1_pair89_n/Y to new lane1_pair89_n
move lane1_low_n/A to lane1_pair01
move lane1_low_n/B to lane1_pair23
move lane1_low_n/Y to new lane1_low_n
move lane1_high_n/A to lane1_pair45
move lane1_high_n/B to lane1_pair67
move lane1_high_n/Y to new lane1_high_n
move lane1_eight_n/A to lane1_low_n
move lane1_eight_n/B to lane1_high_n
move lane1_eight_n/Y to new lane1_eight_n
move lane1_class_n/A1 to net of g_lane[1].u_window_lane.stage1_hard$_DFF_P_/QN
move lane1_class_n/A2 to lane1_eight_n
move lane1_class_n/B1 to net of g_lane[1].u_window_lane.stage1_hard$_DFF_P_/QN
move lane1_class_n/B2 to lane1_pair89_n
move lane1_class_n/Y to new lane1_class_n
move rebuffer1043/A to lane1_class_n

# lane 2: cluster c05 (lanes), 25.7 um from the lane's stage 1 registers
take spare_c05_nor2_0 as lane2_pair01
take spare_c05_nor2_1 as lane2_pair23
take spare_c05_and2_0 as lane2_pair45
take spare_c05_maj_0 as lane2_pair67
take spare_c05_aoi21_0 as lane2_pair89_n
take spare_c05_nand2_0 as lane2_low_n
take spare_c05_nand2_1 as lane2_high_n
take spare_c05_or2_0 as lane2_eight_n
take spare_c05_mux_0 as lane2_class_n
move lane2_pair01/A to net of g_lane[2].u_window_lane.stage1_energy[0]$_DFF_P_/QN
move lane2_pair01/B to net of g_lane[2].u_window_lane.stage1_energy[1]$_DFF_P_/QN
move lane2_pair01/Y to new lane2_pair01
move lane2_pair23/A to net of g_lane[2].u_window_lane.stage1_energy[2]$_DFF_P_/QN
move lane2_pair23/B to net of g_lane[2].u_window_lane.stage1_energy[3]$_DFF_P_/QN
move lane2_pair23/Y to new lane2_pair23
move lane2_pair45/A to net of g_lane[2].u_window_lane._0839_/Y
move lane2_pair45/B to net of g_lane[2].u_window_lane._0840_/Y
move lane2_pair45/Y to new lane2_pair45
move lane2_pair67/A to net of g_lane[2].u_window_lane._0841_/Y
move lane2_pair67/B to net of g_lane[2].u_window_lane._0842_/Y
move lane2_pair67/Y to new lane2_pair67
move lane2_pair89_n/A1 to net of g_lane[2].u_window_lane._0843_/Y
move lane2_pair89_n/A2 to net of g_lane[2].u_window_lane._0844_/Y
move lane2_pair89_n/Y to new lane2_pair89_n
move lane2_low_n/A to lane2_pair01
move lane2_low_n/B to lane2_pair23
move lane2_low_n/Y to new lane2_low_n
move lane2_high_n/A to lane2_pair45
move lane2_high_n/B to lane2_pair67
move lane2_high_n/Y to new lane2_high_n
move lane2_eight_n/A to lane2_low_n
move lane2_eight_n/B to lane2_high_n
move lane2_eight_n/Y to new lane2_eight_n
move lane2_class_n/A1 to net of g_lane[2].u_window_lane.stage1_hard$_DFF_P_/QN
move lane2_class_n/A2 to lane2_eight_n
move lane2_class_n/B1 to net of g_lane[2].u_window_lane.stage1_hard$_DFF_P_/QN
move lane2_class_n/B2 to lane2_pair89_n
move lane2_class_n/Y to new lane2_class_n
move rebuffer1044/A to lane2_class_n

# lane 3: cluster c04 (lanes), 12.5 um from the lane's stage 1 registers
take spare_c04_nor2_0 as lane3_pair01
take spare_c04_nor2_1 as lane3_pair23
take spare_c04_and2_0 as lane3_pair45
take spare_c04_maj_0 as lane3_pair67
take spare_c04_aoi21_0 as lane3_pair89_n
take spare_c04_nand2_0 as lane3_low_n
take spare_c04_nand2_1 as lane3_high_n
take spare_c04_or2_0 as lane3_eight_n
take spare_c04_mux_0 as lane3_class_n
move lane3_pair01/A to net of g_lane[3].u_window_lane.stage1_energy[0]$_DFF_P_/QN
move lane3_pair01/B to net of g_lane[3].u_window_lane.stage1_energy[1]$_DFF_P_/QN
move lane3_pair01/Y to new lane3_pair01
move lane3_pair23/A to net of g_lane[3].u_window_lane.stage1_energy[2]$_DFF_P_/QN
move lane3_pair23/B to net of g_lane[3].u_window_lane.stage1_energy[3]$_DFF_P_/QN
move lane3_pair23/Y to new lane3_pair23
move lane3_pair45/A to net of g_lane[3].u_window_lane._0836_/Y
move lane3_pair45/B to net of g_lane[3].u_window_lane._0837_/Y
move lane3_pair45/Y to new lane3_pair45
move lane3_pair67/A to net of g_lane[3].u_window_lane._0838_/Y
move lane3_pair67/B to net of g_lane[3].u_window_lane._0839_/Y
move lane3_pair67/Y to new lane3_pair67
move lane3_pair89_n/A1 to net of g_lane[3].u_window_lane._0840_/Y
move lane3_pair89_n/A2 to net of g_lane[3].u_window_lane._0841_/Y
move lane3_pair89_n/Y to new lane3_pair89_n
move lane3_low_n/A to lane3_pair01
move lane3_low_n/B to lane3_pair23
move lane3_low_n/Y to new lane3_low_n
move lane3_high_n/A to lane3_pair45
move lane3_high_n/B to lane3_pair67
move lane3_high_n/Y to new lane3_high_n
move lane3_eight_n/A to lane3_low_n
move lane3_eight_n/B to lane3_high_n
move lane3_eight_n/Y to new lane3_eight_n
move lane3_class_n/A1 to net of g_lane[3].u_window_lane.stage1_hard$_DFF_P_/QN
move lane3_class_n/A2 to lane3_eight_n
move lane3_class_n/B1 to net of g_lane[3].u_window_lane.stage1_hard$_DFF_P_/QN
move lane3_class_n/B2 to lane3_pair89_n
move lane3_class_n/Y to new lane3_class_n
move rebuffer1045/A to lane3_class_n

# lane 4: cluster c01 (lanes), 9.1 um from the lane's stage 1 registers
take spare_c01_nor2_0 as lane4_pair01
take spare_c01_nor2_1 as lane4_pair23
take spare_c01_and2_0 as lane4_pair45
take spare_c01_maj_0 as lane4_pair67
take spare_c01_aoi21_0 as lane4_pair89_n
take spare_c01_nand2_0 as lane4_low_n
take spare_c01_nand2_1 as lane4_high_n
take spare_c01_or2_0 as lane4_eight_n
take spare_c01_mux_0 as lane4_class_n
move lane4_pair01/A to net of g_lane[4].u_window_lane.stage1_energy[0]$_DFF_P_/QN
move lane4_pair01/B to net of g_lane[4].u_window_lane.stage1_energy[1]$_DFF_P_/QN
move lane4_pair01/Y to new lane4_pair01
move lane4_pair23/A to net of g_lane[4].u_window_lane.stage1_energy[2]$_DFF_P_/QN
move lane4_pair23/B to net of g_lane[4].u_window_lane.stage1_energy[3]$_DFF_P_/QN
move lane4_pair23/Y to new lane4_pair23
move lane4_pair45/A to net of g_lane[4].u_window_lane._0837_/Y
move lane4_pair45/B to net of g_lane[4].u_window_lane._0838_/Y
move lane4_pair45/Y to new lane4_pair45
move lane4_pair67/A to net of g_lane[4].u_window_lane._0839_/Y
move lane4_pair67/B to net of g_lane[4].u_window_lane._0840_/Y
move lane4_pair67/Y to new lane4_pair67
move lane4_pair89_n/A1 to net of g_lane[4].u_window_lane._0841_/Y
move lane4_pair89_n/A2 to net of g_lane[4].u_window_lane._0842_/Y
move lane4_pair89_n/Y to new lane4_pair89_n
move lane4_low_n/A to lane4_pair01
move lane4_low_n/B to lane4_pair23
move lane4_low_n/Y to new lane4_low_n
move lane4_high_n/A to lane4_pair45
move lane4_high_n/B to lane4_pair67
move lane4_high_n/Y to new lane4_high_n
move lane4_eight_n/A to lane4_low_n
move lane4_eight_n/B to lane4_high_n
move lane4_eight_n/Y to new lane4_eight_n
move lane4_class_n/A1 to net of g_lane[4].u_window_lane.stage1_hard$_DFF_P_/QN
move lane4_class_n/A2 to lane4_eight_n
move lane4_class_n/B1 to net of g_lane[4].u_window_lane.stage1_hard$_DFF_P_/QN
move lane4_class_n/B2 to lane4_pair89_n
move lane4_class_n/Y to new lane4_class_n
move g_lane[4].u_window_lane._0843_/A to lane4_class_n

# lane 5: cluster c03 (lanes), 23.0 um from the lane's stage 1 registers
take spare_c03_nor2_0 as lane5_pair01
take spare_c03_nor2_1 as lane5_pair23
take spare_c03_and2_0 as lane5_pair45
take spare_c03_maj_0 as lane5_pair67
take spare_c03_aoi21_0 as lane5_pair89_n
take spare_c03_nand2_0 as lane5_low_n
take spare_c03_nand2_1 as lane5_high_n
take spare_c03_or2_0 as lane5_eight_n
take spare_c03_mux_0 as lane5_class_n
move lane5_pair01/A to net of g_lane[5].u_window_lane.stage1_energy[0]$_DFF_P_/QN
move lane5_pair01/B to net of g_lane[5].u_window_lane.stage1_energy[1]$_DFF_P_/QN
move lane5_pair01/Y to new lane5_pair01
move lane5_pair23/A to net of g_lane[5].u_window_lane.stage1_energy[2]$_DFF_P_/QN
move lane5_pair23/B to net of g_lane[5].u_window_lane.stage1_energy[3]$_DFF_P_/QN
move lane5_pair23/Y to new lane5_pair23
move lane5_pair45/A to net of g_lane[5].u_window_lane._0837_/Y
move lane5_pair45/B to net of g_lane[5].u_window_lane._0838_/Y
move lane5_pair45/Y to new lane5_pair45
move lane5_pair67/A to net of g_lane[5].u_window_lane._0839_/Y
move lane5_pair67/B to net of g_lane[5].u_window_lane._0840_/Y
move lane5_pair67/Y to new lane5_pair67
move lane5_pair89_n/A1 to net of g_lane[5].u_window_lane._0841_/Y
move lane5_pair89_n/A2 to net of g_lane[5].u_window_lane._0842_/Y
move lane5_pair89_n/Y to new lane5_pair89_n
move lane5_low_n/A to lane5_pair01
move lane5_low_n/B to lane5_pair23
move lane5_low_n/Y to new lane5_low_n
move lane5_high_n/A to lane5_pair45
move lane5_high_n/B to lane5_pair67
move lane5_high_n/Y to new lane5_high_n
move lane5_eight_n/A to lane5_low_n
move lane5_eight_n/B to lane5_high_n
move lane5_eight_n/Y to new lane5_eight_n
move lane5_class_n/A1 to net of g_lane[5].u_window_lane.stage1_hard$_DFF_P_/QN
move lane5_class_n/A2 to lane5_eight_n
move lane5_class_n/B1 to net of g_lane[5].u_window_lane.stage1_hard$_DFF_P_/QN
move lane5_class_n/B2 to lane5_pair89_n
move lane5_class_n/Y to new lane5_class_n
move rebuffer1246/A to lane5_class_n

# lane 6: cluster c00 (lanes), 16.9 um from the lane's stage 1 registers
take spare_c00_nor2_0 as lane6_pair01
take spare_c00_nor2_1 as lane6_pair23
take spare_c00_and2_0 as lane6_pair45
take spare_c00_maj_0 as lane6_pair67
take spare_c00_aoi21_0 as lane6_pair89_n
take spare_c00_nand2_0 as lane6_low_n
take spare_c00_nand2_1 as lane6_high_n
take spare_c00_or2_0 as lane6_eight_n
take spare_c00_mux_0 as lane6_class_n
move lane6_pair01/A to net of g_lane[6].u_window_lane.stage1_energy[0]$_DFF_P_/QN
move lane6_pair01/B to net of g_lane[6].u_window_lane.stage1_energy[1]$_DFF_P_/QN
move lane6_pair01/Y to new lane6_pair01
move lane6_pair23/A to net of g_lane[6].u_window_lane.stage1_energy[2]$_DFF_P_/QN
move lane6_pair23/B to net of g_lane[6].u_window_lane.stage1_energy[3]$_DFF_P_/QN
move lane6_pair23/Y to new lane6_pair23
move lane6_pair45/A to net of g_lane[6].u_window_lane._0861_/Y
move lane6_pair45/B to net of g_lane[6].u_window_lane._0862_/Y
move lane6_pair45/Y to new lane6_pair45
move lane6_pair67/A to net of g_lane[6].u_window_lane._0863_/Y
move lane6_pair67/B to net of g_lane[6].u_window_lane._0864_/Y
move lane6_pair67/Y to new lane6_pair67
move lane6_pair89_n/A1 to net of g_lane[6].u_window_lane._0865_/Y
move lane6_pair89_n/A2 to net of g_lane[6].u_window_lane._0866_/Y
move lane6_pair89_n/Y to new lane6_pair89_n
move lane6_low_n/A to lane6_pair01
move lane6_low_n/B to lane6_pair23
move lane6_low_n/Y to new lane6_low_n
move lane6_high_n/A to lane6_pair45
move lane6_high_n/B to lane6_pair67
move lane6_high_n/Y to new lane6_high_n
move lane6_eight_n/A to lane6_low_n
move lane6_eight_n/B to lane6_high_n
move lane6_eight_n/Y to new lane6_eight_n
move lane6_class_n/A1 to net of g_lane[6].u_window_lane.stage1_hard$_DFF_P_/QN
move lane6_class_n/A2 to lane6_eight_n
move lane6_class_n/B1 to net of g_lane[6].u_window_lane.stage1_hard$_DFF_P_/QN
move lane6_class_n/B2 to lane6_pair89_n
move lane6_class_n/Y to new lane6_class_n
move rebuffer1046/A to lane6_class_n

# lane 7: cluster c02 (lanes), 4.0 um from the lane's stage 1 registers
take spare_c02_nor2_0 as lane7_pair01
take spare_c02_nor2_1 as lane7_pair23
take spare_c02_and2_0 as lane7_pair45
take spare_c02_maj_0 as lane7_pair67
take spare_c02_aoi21_0 as lane7_pair89_n
take spare_c02_nand2_0 as lane7_low_n
take spare_c02_nand2_1 as lane7_high_n
take spare_c02_or2_0 as lane7_eight_n
take spare_c02_mux_0 as lane7_class_n
move lane7_pair01/A to net of g_lane[7].u_window_lane.stage1_energy[0]$_DFF_P_/QN
move lane7_pair01/B to net of g_lane[7].u_window_lane.stage1_energy[1]$_DFF_P_/QN
move lane7_pair01/Y to new lane7_pair01
move lane7_pair23/A to net of g_lane[7].u_window_lane.stage1_energy[2]$_DFF_P_/QN
move lane7_pair23/B to net of g_lane[7].u_window_lane.stage1_energy[3]$_DFF_P_/QN
move lane7_pair23/Y to new lane7_pair23
move lane7_pair45/A to net of g_lane[7].u_window_lane._0838_/Y
move lane7_pair45/B to net of g_lane[7].u_window_lane._0839_/Y
move lane7_pair45/Y to new lane7_pair45
move lane7_pair67/A to net of g_lane[7].u_window_lane._0840_/Y
move lane7_pair67/B to net of g_lane[7].u_window_lane._0841_/Y
move lane7_pair67/Y to new lane7_pair67
move lane7_pair89_n/A1 to net of g_lane[7].u_window_lane._0842_/Y
move lane7_pair89_n/A2 to net of g_lane[7].u_window_lane._0843_/Y
move lane7_pair89_n/Y to new lane7_pair89_n
move lane7_low_n/A to lane7_pair01
move lane7_low_n/B to lane7_pair23
move lane7_low_n/Y to new lane7_low_n
move lane7_high_n/A to lane7_pair45
move lane7_high_n/B to lane7_pair67
move lane7_high_n/Y to new lane7_high_n
move lane7_eight_n/A to lane7_low_n
move lane7_eight_n/B to lane7_high_n
move lane7_eight_n/Y to new lane7_eight_n
move lane7_class_n/A1 to net of g_lane[7].u_window_lane.stage1_hard$_DFF_P_/QN
move lane7_class_n/A2 to lane7_eight_n
move lane7_class_n/B1 to net of g_lane[7].u_window_lane.stage1_hard$_DFF_P_/QN
move lane7_class_n/B2 to lane7_pair89_n
move lane7_class_n/Y to new lane7_class_n
move g_lane[7].u_window_lane._0852_/A1 g_lane[7].u_window_lane._0851_/A1 g_lane[7].u_window_lane._0850_/A1 g_lane[7].u_window_lane._0849_/A1 g_lane[7].u_window_lane._0848_/A1 g_lane[7].u_window_lane._0847_/A1 g_lane[7].u_window_lane._0846_/A1 g_lane[7].u_window_lane._0845_/A1 g_lane[7].u_window_lane._0844_/A to lane7_class_n
