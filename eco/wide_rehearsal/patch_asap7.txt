# Written by eco/wide_rehearsal/write_patch.tcl from bruchsal_met.odb (asap7), its spare record and
# the spare check's report; do not edit by hand.

# input27, 14.69 um from the centre of c07, and the cells it drives, rebuilt from
# the nearest free spares with the function unchanged
take spare_c07_buf_0 as anchor_buf
take spare_c30_inv_0 as load1_inv
take spare_c30_nor2_0 as load2_nor2

# spare inputs onto the old cells' input nets
move anchor_buf/A to result_stall
move load1_inv/A to net27
move load2_nor2/A to _2627_
move load2_nor2/B to net27

# old cells retire, their inputs on tie-low pins
retire input27 rebuffer1424 _3092_

# spare outputs onto the old output nets
move anchor_buf/Y to net27
move load1_inv/Y to net1424
move load2_nor2/Y to _2628_
