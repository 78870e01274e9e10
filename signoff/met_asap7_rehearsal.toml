# Rehearsal ECO on ASAP7: lane 6's product[17] and its cone rebuilt from spares (eco/asap7_rehearsal)
include = "signoff/met_asap7.limits.toml"
design = "designs/met_asap7.json"

[files]
synth = "build/met_asap7/synth/bruchsal_met.v"
def = "build/met_asap7/eco/asap7_rehearsal/bruchsal_met.def"
gds = "build/met_asap7/eco/asap7_rehearsal/bruchsal_met.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/asap7/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/shift.sdc"]

# reset and scan ports in func
[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0.0, 50.0]

# every port in shift, at the func shares
[[timing.port]]
name = ["tower_ready"]
modes = ["shift"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["tower_*", "rst_n", "scan_en"]
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["result_stall"]
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["result_*"]
modes = ["shift"]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_pct = [0.0, 50.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the registers for scan registers after the floorplan and stitches the chains after global placement"

[power]
workload = "test=workload"

# Only metal and vias may change against the released layout.
[frozen]
start = "build/met_asap7/final/bruchsal_met.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "clock_tree is not kept: the spare register that takes over product[17] moves from its low-duty gate's net onto that register's leaf clock net, where the retired register stays clocked"

# Timing targets of release 1.2, which the ECO must keep
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.03

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.00755

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.00755
