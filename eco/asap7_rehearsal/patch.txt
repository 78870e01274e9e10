# Rehearsal on ASAP7: register product[17] of lane 6 and the five gates of its cone, the carry
# into the top bit of the weighted tower, rebuilt from spares with the function unchanged

# spares nearest the old cells
take xor near g_lane[6].u_window_lane._0645_ as top_xor
take nand2 near g_lane[6].u_window_lane._0643_ as carry_nand
take nor2 near g_lane[6].u_window_lane._0639_ as carry_nor
take nand2 near g_lane[6].u_window_lane._0637_ as low_nand
take inv near g_lane[6].u_window_lane._0642_ as high_inv
take reg near g_lane[6].u_window_lane.product[17]$_DFF_P_ as product_register

# spare inputs onto the old cells' input nets
move top_xor/A to g_lane[6].u_window_lane._0165_
move top_xor/B to g_lane[6].u_window_lane._0028_
move carry_nand/A to g_lane[6].u_window_lane._0161_
move carry_nand/B to g_lane[6].u_window_lane._0164_
move carry_nor/A to g_lane[6].u_window_lane._0026_
move carry_nor/B to g_lane[6].u_window_lane._0159_
move low_nand/A to g_lane[6].u_window_lane._0157_
move low_nand/B to g_lane[6].u_window_lane._0152_
move high_inv/A to g_lane[6].u_window_lane._0027_

# register data, leaf clock and scan input
move product_register/D to g_lane[6].u_window_lane._0167_
move product_register/CLK to net of g_lane[6].u_window_lane.product[17]$_DFF_P_/CLK
move product_register/SE to net of g_lane[6].u_window_lane.product[17]$_DFF_P_/SE
move product_register/SI to net of g_lane[6].u_window_lane.product[17]$_DFF_P_/SI

# old cells retire, their inputs on tie-low pins
retire g_lane[6].u_window_lane._0645_ g_lane[6].u_window_lane._0643_ g_lane[6].u_window_lane._0639_
retire g_lane[6].u_window_lane._0637_ g_lane[6].u_window_lane._0642_
retire g_lane[6].u_window_lane.product[17]$_DFF_P_

# spare outputs onto the old output nets, the register's with its scan load
move top_xor/Y to g_lane[6].u_window_lane._0167_
move carry_nand/Y to g_lane[6].u_window_lane._0165_
move carry_nor/Y to g_lane[6].u_window_lane._0161_
move low_nand/Y to g_lane[6].u_window_lane._0159_
move high_inv/Y to g_lane[6].u_window_lane._0164_
move product_register/QN to _0544_

# the new register takes the old one's name
rename instance product_register g_lane[6].u_window_lane.product[17]$_DFF_P_
