# Written by eco/wide_rehearsal/write_patch.tcl: cell, master, spare, label, distance from the cell in um
input185                                 BUFx2_ASAP7_75t_R      spare_c07_buf_0        anchor_buf        20.5
hold1851                                 BUFx2_ASAP7_75t_R      spare_c00_buf_0        load1_buf         20.0
