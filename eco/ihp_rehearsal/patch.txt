# Rehearsal on IHP: lane 6's classification register stage1_hard and the five gates of its cone
# that end the threshold comparison, rebuilt from spares with the function unchanged

# spares, the xnor of the same cluster by name
take aoi21 near g_lane[6].u_window_lane._1560_ as hard_aoi
take aoi22 near g_lane[6].u_window_lane._1558_ as sign_aoi
take nor2 near g_lane[6].u_window_lane._1559_ as sign_nor
take inv near g_lane[6].u_window_lane._1557_ as threshold_inv
take spare_c04_xnor_0 as bit_xnor
take reg near g_lane[6].u_window_lane.stage1_hard$_DFF_P_ as hard_register

# spare inputs onto the old cells' input nets
move hard_aoi/A1 to g_lane[6].u_window_lane._0776_
move hard_aoi/A2 to g_lane[6].u_window_lane._0779_
move hard_aoi/B1 to g_lane[6].u_window_lane._0780_
move sign_aoi/A1 to g_lane[6].u_window_lane._0778_
move sign_aoi/A2 to g_lane[6].u_window_lane._0777_
move sign_aoi/B1 to g_lane[6].u_window_lane._0773_
move sign_aoi/B2 to g_lane[6].u_window_lane._0772_
move sign_nor/A to g_lane[6].u_window_lane._0778_
move sign_nor/B to g_lane[6].u_window_lane._0777_
move threshold_inv/A to _2424_
move bit_xnor/A to _2423_
move bit_xnor/B to g_lane[6].u_window_lane._0771_

# register data, leaf clock and scan; RESET_B stays on the spare's own tie-high pin
move hard_register/D to g_lane[6].u_window_lane._0781_
move hard_register/CLK to net of g_lane[6].u_window_lane.stage1_hard$_DFF_P_/CLK
move hard_register/SCE to net of g_lane[6].u_window_lane.stage1_hard$_DFF_P_/SCE
move hard_register/SCD to net of g_lane[6].u_window_lane.stage1_hard$_DFF_P_/SCD

# old cells retire, their inputs on tie-low pins
retire g_lane[6].u_window_lane._1560_ g_lane[6].u_window_lane._1558_ g_lane[6].u_window_lane._1559_
retire g_lane[6].u_window_lane._1557_ g_lane[6].u_window_lane._1551_
retire g_lane[6].u_window_lane.stage1_hard$_DFF_P_

# spare outputs onto the old output nets, the register's with its scan load
move hard_aoi/Y to g_lane[6].u_window_lane._0781_
move sign_aoi/Y to g_lane[6].u_window_lane._0779_
move sign_nor/Y to g_lane[6].u_window_lane._0780_
move threshold_inv/Y to g_lane[6].u_window_lane._0778_
move bit_xnor/Y to g_lane[6].u_window_lane._0772_
move hard_register/Q to g_lane[6].u_window_lane.stage1_hard

# the new register takes the old one's name
rename instance hard_register g_lane[6].u_window_lane.stage1_hard$_DFF_P_
