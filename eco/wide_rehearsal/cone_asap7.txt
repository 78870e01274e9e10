# Written by eco/wide_rehearsal/write_patch.tcl: cell, master, spare, label, distance from the cell in um
input27                                  BUFx6f_ASAP7_75t_L     spare_c07_buf_0        anchor_buf        19.2
rebuffer1424                             INVx6_ASAP7_75t_L      spare_c30_inv_0        load1_inv          7.3
_3092_                                   NOR2x2_ASAP7_75t_L     spare_c30_nor2_0       load2_nor2         5.8
