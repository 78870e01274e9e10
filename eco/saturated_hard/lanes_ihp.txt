# lane cluster unit distance_um cells, written by eco/saturated_hard/write_patch.tcl
0 c10 lanes 63.6 10
1 c08 lanes 103.0 10
2 c07 lanes 43.4 10
3 c05 lanes 116.3 10
4 c03 lanes 63.5 10
5 c00 lanes 222.2 10
6 c01 lanes 104.7 10
7 c02 lanes 63.1 10
