# Release 1.3 on ASAP7: a saturated tower is hard at every threshold (eco/saturated_hard), on the
# patched copy of the RTL, testbench, model and cases that make eco-source ECO=saturated_hard builds
# Kept outside the build and CI, since a tower of 1023 below the threshold must take the soft
# weight; make signoff at commit 4ddf2a0 builds and signs off this variant.
include = "signoff/met_asap7.limits.toml"
design = "designs/met_asap7_saturated_hard.json"

[files]
synth = "build/met_asap7/eco_synth/saturated_hard/bruchsal_met.v"
def = "build/met_asap7/eco/saturated_hard/bruchsal_met.def"
gds = "build/met_asap7/eco/saturated_hard/bruchsal_met.gds"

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

# resets under a held stall, from the interface alone
[[extra_bench]]
top = "reset_stall_tb"
files = ["tests/cases/reset_stall_vectors.sv", "tests/reset_stall_tb.sv"]
plusargs = ["+case=read", "+case=read +release=1", "+case=result", "+case=result +release=1"]
timescale = "1ns/1ps"

# design hazards, each caught by the testbench, planted in the patched copy
[[fault]]
patch = "eco/saturated_hard/faults/late_stall.patch"
fails = "bench"

[[fault]]
patch = "eco/saturated_hard/faults/ready_without_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/saturated_hard/faults/stale_lane_bank.patch"
fails = "bench"

[[fault]]
patch = "eco/saturated_hard/faults/next_event_tag.patch"
fails = "bench"

[[fault]]
patch = "eco/saturated_hard/faults/write_in_reset.patch"
fails = "bench"

# The saturation term of stage 2, which the mutants, drawn by expression, may miss
[[fault]]
patch = "eco/saturated_hard/faults/saturation_dropped.patch"
fails = "bench"

[[fault]]
patch = "eco/saturated_hard/faults/saturation_detects_1022.patch"
fails = "bench"

# The reset runs from random start states use the frozen testbench and cases on the copy's RTL.
# Their expected results are the same under the release 1.3 model.
[[fault]]
name = "lost_valid_reset"
build = "sed -i \"/held_valid <= 1'b0;/d\" build/saturated_hard/rtl/stream_input.sv"
command = "make check-random-start LEVEL=met_asap7_saturated_hard CHECK_THREADS=1"
says = "RANDOM START FAIL"

# Only metal and vias may change against the released layout, and the ECO adds no register.
[frozen]
start = "build/met_asap7/final/bruchsal_met.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# Targets of release 1.3: release 1.2's timing goals, and its workload power plus 1%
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
