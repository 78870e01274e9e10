# lane cluster unit distance_um cells, written by eco/saturated_hard/write_patch.tcl
0 c13 column_history 14.0 9
1 c06 lanes 10.0 9
2 c05 lanes 25.7 9
3 c04 lanes 12.5 9
4 c01 lanes 9.1 9
5 c03 lanes 23.0 9
6 c00 lanes 16.9 9
7 c02 lanes 4.0 9
