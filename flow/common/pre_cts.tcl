# Clock wires as the trunk's layer has them
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
