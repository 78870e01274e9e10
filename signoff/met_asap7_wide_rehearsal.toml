# Rehearsal ECO on the derivative: the cell farthest from a spare cluster and the cells it drives
# rebuilt from spares (eco/wide_rehearsal)
include = "signoff/met_asap7_wide.limits.toml"
design = "designs/met_asap7_wide.json"

[files]
synth = "build/met_asap7_wide/synth/bruchsal_met.v"
def = "build/met_asap7_wide/eco/wide_rehearsal/bruchsal_met.def"
gds = "build/met_asap7_wide/eco/wide_rehearsal/bruchsal_met.gds"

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

# a tower of 1023 whose block sum is below the threshold
[[extra_bench]]
top = "met_tb"
files = ["tb/met_tb.sv"]
plusargs = ["+test=saturated_tower"]
timescale = "1ns/1ps"

# design hazards, each caught by the testbench
[[fault]]
patch = "tests/faults/late_stall.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ready_without_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stale_lane_bank.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/next_event_tag.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/write_in_reset.patch"
fails = "bench"

[[fault]]
name = "lost_valid_reset"
build = "sed -i \"/held_valid <= 1'b0;/d\" rtl/stream_input.sv"
command = "make check-random-start LEVEL=met_asap7_wide CHECK_THREADS=1"
says = "RANDOM START FAIL"

# Only metal and vias may change against the derivative's layout. No register or clock cell
# is rebuilt, so the clock tree is kept too.
[frozen]
start = "build/met_asap7_wide/final/bruchsal_met.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# Goals of the derivative, which the ECO must keep
[[goal]]
figure = "power_mw"
max = 5.12

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.03

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.00755

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.00755
