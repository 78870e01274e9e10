# Written by eco/wide_rehearsal/write_patch.tcl from bruchsal_met.odb (asap7), its spare record and
# the spare check's report; do not edit by hand.

# input185, 14.60 um from the centre of c07, and the cells it drives, rebuilt from
# the nearest free spares with the function unchanged
take spare_c07_buf_0 as anchor_buf
take spare_c00_buf_0 as load1_buf

# spare inputs onto the old cells' input nets
move anchor_buf/A to tower_data[239]
move load1_buf/A to net185

# old cells retire, their inputs on tie-low pins
retire input185 hold1851

# spare outputs onto the old output nets
move anchor_buf/Y to net185
move load1_buf/Y to net1825
