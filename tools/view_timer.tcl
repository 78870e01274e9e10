# Router timer settings for the timing views

# The router's timer takes the inputs of a gate that carry one signal as switching together,
# which OpenSTA and the sign-off timer do not. With that default the ASAP7 views came out up to
# 14 ps pessimistic against the layout's own timing, so the views time them one by one.
set_joint_inputs 0
